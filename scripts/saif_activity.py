#!/usr/bin/env python3
"""List the activity of each cell pin under a scope of a SAIF file: pin, transitions per ns, duty."""
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    sys.exit(f"saif activity: FAIL {message}")


def timing_name(name):
    """A SAIF identifier as the timer names it: only brackets stay escaped."""
    return re.sub(r"\\([^\[\]])", r"\1", name)


def main():
    saif, scope, output = sys.argv[1:]
    text = open(saif).read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        fail(f"{saif} has no TIMESCALE or DURATION")
    duration_ns = int(duration.group(1)) * int(scale.group(1)) * UNITS[scale.group(2)]
    if duration_ns <= 0:
        fail(f"{saif} spans no time")

    # Instances nest by parentheses; pin and net records are one line each.
    path = []
    depth = 0
    opened = []
    commands = 0
    target = scope.split("/")
    with open(output, "w") as handle:
        for line in text.splitlines():
            stripped = line.strip()
            record = re.match(r"\((\S+)\s+\(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)", stripped)
            if record:
                if path[:len(target)] == target and len(path) == len(target) + 1:
                    pin = f"{timing_name(path[-1])}/{timing_name(record.group(1))}"
                    density = int(record.group(5)) / duration_ns
                    duty = int(record.group(3)) / int(duration.group(1))
                    handle.write(f"{pin} {density:.9g} {duty:.6f}\n")
                    commands += 1
                continue
            instance = re.match(r"\(INSTANCE\s+(\S+)", stripped)
            if instance:
                path.append(instance.group(1))
                opened.append(depth)
            depth += stripped.count("(") - stripped.count(")")
            while opened and depth <= opened[-1]:
                opened.pop()
                path.pop()
    if commands == 0:
        fail(f"{saif} has no pin under {scope}")
    print(f"saif activity: {commands} pins over {duration_ns:.0f} ns")


if __name__ == "__main__":
    main()
