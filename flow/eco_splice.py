"""Takes the wiring of the changed nets from the scratch routing into the edited DEF, and writes the ECO's DEF."""
import re
import sys

edited_path, routed_path, target_path = sys.argv[1:4]


def nets_section(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("eco splice: no NETS section")
    return start.end(), end.start()


def entries(body):
    """Net name -> (connections, whole entry), one entry per net from '- NAME' to its closing ';'."""
    found = {}
    for match in re.finditer(r"^    - (\S+)(.*?;)\n", body, re.M | re.S):
        name, rest = match.groups()
        connections = rest.split("+")[0].split()
        found[name] = (connections, match.group(0))
    return found


edited = open(edited_path).read()
routed = open(routed_path).read()
edited_start, edited_end = nets_section(edited)
routed_start, routed_end = nets_section(routed)
edited_nets = entries(edited[edited_start:edited_end])
routed_nets = entries(routed[routed_start:routed_end])
if len(edited_nets) != len(routed_nets):
    sys.exit(f"eco splice: {len(edited_nets)} nets in the edited DEF, {len(routed_nets)} in the routed one")

spliced = {}
for name, (connections, entry) in routed_nets.items():
    if "+ ROUTED" not in entry:
        continue
    if name not in edited_nets:
        sys.exit(f"eco splice: routed net {name} is not in the edited DEF")
    if edited_nets[name][0] != connections:
        sys.exit(f"eco splice: net {name} joins other pins in the routed DEF")
    if "+ ROUTED" in edited_nets[name][1]:
        sys.exit(f"eco splice: net {name} is routed in both DEFs")
    spliced[name] = entry

# Every net of the edited DEF with two pins or more must be wired, by the start or by the scratch routing.
for name, (connections, entry) in edited_nets.items():
    pins = connections.count("(")
    if pins >= 2 and "+ ROUTED" not in entry and name not in spliced:
        sys.exit(f"eco splice: net {name} with {pins} pins has no wiring")

body = edited[edited_start:edited_end]
for name, entry in spliced.items():
    body = body.replace(edited_nets[name][1], entry, 1)
with open(target_path, "w") as stream:
    stream.write(edited[:edited_start] + body + edited[edited_end:])
print(f"eco splice: wiring of {len(spliced)} nets taken from the scratch routing")
