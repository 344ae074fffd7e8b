#!/usr/bin/env python3
import argparse
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a SPEF file with the ground capacitance of one net, "
                                     "or of every net for '*', scaled.")
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("net", help="as the netlist names it")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    with open(args.spef) as source:
        lines = source.read().split("\n")

    # NAME MAP
    index = None
    for line in lines:
        match = re.match(r"^(\*\d+)\s+(\S+)$", line)
        if match and unescape(match.group(2)) == args.net:
            index = match.group(1)
            break
        if line.startswith("*D_NET"):
            break
    key = index or args.net

    # THE NET
    scaled = 0
    added = 0.0
    head = None
    section = ""
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            fields = line.split()
            if args.net == "*" or fields[1] == key or unescape(fields[1]) == args.net:
                head = number
                added = 0.0
            continue
        if head is None:
            continue
        if line.startswith("*END"):
            fields = lines[head].split()
            lines[head] = f"*D_NET {fields[1]} {float(fields[2]) + added:g}"
            if args.net != "*":
                break
            head = None
            continue
        if line.startswith("*"):
            section = line.split()[0]
            continue
        fields = line.split()
        # Only ground capacitors, which have one node, are scaled.
        if section == "*CAP" and len(fields) == 3:
            value = float(fields[2])
            lines[number] = f"{fields[0]} {fields[1]} {value * args.factor:g}"
            added += value * (args.factor - 1)
            scaled += 1

    if not scaled:
        sys.exit(f"heavy net: no ground capacitance of {args.net} in {args.spef}")
    with open(args.output, "w") as target:
        target.write("\n".join(lines))
    print(f"heavy net: {scaled} capacitors of {args.net} scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
