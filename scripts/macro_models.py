#!/usr/bin/env python3
"""List the simulation models that a sign-off configuration names for each macro of a netlist."""
import re
import sys
import tomllib

netlist, config = sys.argv[1:]
with open(config, "rb") as handle:
    models = {macro["name"]: macro.get("model", []) for macro in tomllib.load(handle).get("macro", [])}
used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M))
used -= {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "if", "else", "end", "begin",
         "case", "casez", "endcase", "for", "localparam", "parameter", "function", "task"}
missing = [name for name in sorted(used) if not name.startswith("sg13g2_") and not models.get(name)]
if missing:
    sys.exit("no model for " + ", ".join(missing))
for name in sorted(used):
    for model in models.get(name, []):
        print(model)
