"""Writes a copy of a SPEF file with every capacitance multiplied by one factor.

Ground and coupling capacitances in each *CAP section and each net's total on its *D_NET line are scaled; resistances
and everything else are copied as they are. It stands in for capacitance that the extraction leaves out (the metal
fill, which is in the GDS only), so that timing can be read with more load than the layout's own extraction gives.

Usage: spef_scale.py IN OUT FACTOR
"""
import sys


def fail(message):
    sys.exit("spef scale: FAIL %s" % message)


def scaled(token, factor, where):
    try:
        value = float(token)
    except ValueError:
        fail("%s: '%s' is no capacitance" % (where, token))
    return "%.6g" % (value * factor)


def main():
    if len(sys.argv) != 4:
        fail("usage: spef_scale.py IN OUT FACTOR")
    source, target, factor_text = sys.argv[1:]
    try:
        factor = float(factor_text)
    except ValueError:
        fail("factor '%s' is no number" % factor_text)
    if factor <= 0:
        fail("factor %s is not positive" % factor_text)
    try:
        lines = open(source).read().split("\n")
    except OSError as error:
        fail("can't read %s: %s" % (source, error))

    out = []
    section = None
    nets = caps = 0
    unit = False
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (source, number)
        words = line.split()
        if words and words[0].startswith("*"):
            keyword = words[0]
            if keyword == "*C_UNIT":
                unit = True
            elif keyword == "*R_NET" or keyword == "*R_PNET" or keyword == "*D_PNET":
                fail("%s: %s is not read by this script" % (where, keyword))
            elif keyword == "*D_NET":
                if len(words) != 3:
                    fail("%s: cannot parse '%s'" % (where, line))
                words[2] = scaled(words[2], factor, where)
                line = " ".join(words)
                nets += 1
                section = None
            elif keyword == "*CAP":
                section = "cap"
            elif keyword in ("*RES", "*CONN", "*INDUC", "*END"):
                section = None
        elif section == "cap" and words:
            if len(words) not in (3, 4):
                fail("%s: cannot parse the capacitance '%s'" % (where, line))
            words[-1] = scaled(words[-1], factor, where)
            line = " ".join(words)
            caps += 1
        out.append(line)
    if not unit:
        fail("%s has no *C_UNIT" % source)
    if not nets or not caps:
        fail("%s holds %d nets and %d capacitances" % (source, nets, caps))
    with open(target, "w") as stream:
        stream.write("\n".join(out))
    print("spef scale: %d nets, %d capacitances times %s in %s" % (nets, caps, factor_text, target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
