#!/usr/bin/env python3
"""Sum the power of one window by class, and hold the virus window to the sign-off figure."""
import argparse
import json
import sys

CLASSES = ["flip_flops", "clock_buffers", "macros", "logic", "pads"]


def fail(message):
    sys.exit(f"power summary: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of scripts/power_window.tcl")
    parser.add_argument("--window", required=True, help="the window file of the activity run")
    parser.add_argument("--signoff", help="a sign-off report.json whose power_mw this window must give")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percent")
    arguments = parser.parse_args()

    classes = {}
    with open(f"{arguments.folder}/classes.tsv") as handle:
        for line in handle:
            name, cell, kind = line.rstrip("\n").split("\t")
            classes[name.replace("\\", "")] = kind
    totals = dict.fromkeys(CLASSES, 0.0)
    macros = {}
    counted = 0
    with open(f"{arguments.folder}/instances.rpt") as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                continue
            try:
                total = float(words[3])
            except ValueError:
                continue
            name = words[4].replace("\\", "")
            if name not in classes:
                fail(f"{name} has power but no class")
            totals[classes[name]] += total * 1e3
            if classes[name] == "macros":
                macros[name] = total * 1e3
            counted += 1
    if counted != len(classes):
        fail(f"{counted} instances have power, {len(classes)} have a class")
    window = dict(line.split(maxsplit=1) for line in open(arguments.window).read().splitlines())
    power = sum(totals.values())
    summary = {"run": window["run"], "from_ns": int(window["from_ns"]), "to_ns": int(window["to_ns"]),
               "power_mw": power, "classes_mw": totals, "macros_mw": dict(sorted(macros.items()))}
    print(f"power: {power:.3f} mW, '{window['run']}' from {window['from_ns']} to {window['to_ns']} ns")
    for kind in CLASSES:
        print(f"  {kind:14} {totals[kind]:9.3f} mW {100 * totals[kind] / power:5.1f} %")
    if not macros:
        fail("no macro instance has power")
    for name, value in sorted(macros.items()):
        print(f"    {name:52} {value:7.3f} mW")
    if arguments.signoff:
        report = json.load(open(arguments.signoff))
        reference = report["figures"].get("power_mw")
        if not reference:
            fail(f"{arguments.signoff} gives no power_mw")
        difference = 100 * (power - reference) / reference
        summary["signoff_power_mw"] = reference
        summary["signoff_workload_ns"] = report["figures"].get("workload_ns")
        summary["difference_percent"] = difference
        print(f"  sign-off       {reference:9.3f} mW, difference {difference:+.2f} % (limit {arguments.tolerance} %)")
        if abs(difference) > arguments.tolerance:
            fail(f"{power:.3f} mW differs from sign-off's {reference:.3f} mW by {difference:+.2f} %")
    with open(f"{arguments.folder}/summary.json", "w") as handle:
        json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
