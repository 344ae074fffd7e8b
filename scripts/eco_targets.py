"""Holds the ECO's sign-off figures to its own targets against the start's run."""
import argparse
import csv
import json
import re
import sys

MODES = ("func", "mbist", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def fail(message):
    sys.exit(f"eco targets: FAIL {message}")


def figures(path):
    try:
        return json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"can't read the figures of {path}: {error}")


def figure(table, name, path):
    if name not in table or not isinstance(table[name], (int, float)):
        fail(f"{path} has no figure {name}")
    return float(table[name])


def worst_drop(folder, rail):
    log = open(f"{folder}/{rail}.log").read()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
    if not supply:
        fail(f"{folder}/{rail}.log has no supply voltage")
    with open(f"{folder}/{rail}.voltage.csv") as stream:
        volts = [float(row["Voltage"]) for row in csv.DictReader(stream)]
    if not volts:
        fail(f"{folder}/{rail}.voltage.csv is empty")
    nominal = float(supply.group(1))
    return 1000.0 * max(abs(nominal - value) for value in volts)


def skew(log):
    match = re.search(r"^clock skew: clk at slow_1p08V_125C, (\d+) sinks, .* skew (\S+) ns", open(log).read(), re.M)
    if not match:
        fail(f"{log} has no skew at slow")
    return int(match.group(1)), float(match.group(2))


parser = argparse.ArgumentParser()
parser.add_argument("start", help="sign-off folder of the start")
parser.add_argument("eco", help="sign-off folder of the ECO")
parser.add_argument("--skew-log", required=True, help="the ECO's skew log at slow")
parser.add_argument("--setup-margin", type=float, default=0.02)
parser.add_argument("--drop-margin", type=float, default=0.05)
parser.add_argument("--skew-limit", type=float, default=0.35)
args = parser.parse_args()

start = figures(f"{args.start}/report.json")
eco = figures(f"{args.eco}/report.json")
rows = []
for mode in MODES:
    name = f"setup_slack_{mode}_slow_1p08V_125C_ns"
    before, after = figure(start, name, args.start), figure(eco, name, args.eco)
    rows.append((f"setup at slow, {mode}", f"at least {before - args.setup_margin:+.3f} ns", f"{after:+.3f} ns",
                 after >= before - args.setup_margin))
for corner in CORNERS:
    worst = min(figure(eco, f"hold_slack_{mode}_{corner}_ns", args.eco) for mode in MODES)
    rows.append((f"hold at {corner}", "at least 0", f"{worst:+.3f} ns", worst >= 0))
sinks, slow_skew = skew(args.skew_log)
rows.append(("skew at slow", f"at most {args.skew_limit:.2f} ns", f"{slow_skew:.3f} ns ({sinks} sinks)",
             slow_skew <= args.skew_limit))
for rail in ("VDD", "VSS"):
    before, after = worst_drop(f"{args.start}/ir", rail), worst_drop(f"{args.eco}/ir", rail)
    rows.append((f"{rail} drop", f"{before:.3f} mV within {args.drop_margin} mV", f"{after:.3f} mV",
                 abs(after - before) <= args.drop_margin))

for target, limit, measured, met in rows:
    print(f"eco target: {target:24s} {limit:28s} {measured:24s} {'met' if met else 'MISSED'}")
missed = [row[0] for row in rows if not row[3]]
if missed:
    fail("missed: " + ", ".join(missed))
print("eco targets: PASS")
