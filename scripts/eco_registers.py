"""Lists the registers of the reference netlist that the netlist of the start lacks, by register name."""
import re
import sys

REGISTER = re.compile(r"^\s*sg13g2_\w+\s+\\?(\S+?)\$_\w+\s", re.M)


def registers(path):
    return set(REGISTER.findall(open(path).read()))


start, reference = (registers(path) for path in sys.argv[1:3])
if not start or not reference:
    sys.exit("eco registers: no registers found")
for name in sorted(reference - start):
    print(name)
removed = sorted(start - reference)
if removed:
    sys.exit(f"eco registers: the reference netlist lacks {', '.join(removed)}")
