#!/usr/bin/env python3
"""Write simulation models of the kit's cells for a netlist run, without delays."""
import argparse
import os
import re
import subprocess
import sys
import tempfile


def fail(message):
    sys.exit(f"cell models: FAIL {message}")


def cells_without_function(liberty):
    """Cells with an output pin that Liberty defines only through a state table."""
    text = open(liberty).read()
    found = []
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        if "statetable" not in body:
            continue
        pins = re.split(r"\n\s*pin\s*\(", body)[1:]
        for pin in pins:
            if re.search(r"direction\s*:\s*\"?output", pin) and not re.search(r"(?<!_)\bfunction\s*:", pin):
                found.append(name)
                break
    return found


def kit_module(verilog, name):
    text = open(verilog).read()
    match = re.search(rf"^module {name}\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"the kit's Verilog models have no module {name}")
    return match.group(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--verilog", required=True, help="the kit's Verilog models of the standard cells")
    parser.add_argument("--primitives", required=True, help="the user primitives that those models use")
    parser.add_argument("output")
    args = parser.parse_args()

    # FUNCTIONS FROM LIBERTY
    with tempfile.TemporaryDirectory() as work:
        script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in args.liberty)
        from_liberty = os.path.join(work, "liberty.v")
        result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {from_liberty}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(from_liberty):
            fail(f"yosys could not read the Liberty files: {result.stderr.strip()[-500:]}")
        models = open(from_liberty).read()

    # STATE-TABLE CELLS FROM THE KIT'S VERILOG
    replaced = []
    for lib in args.liberty:
        for name in cells_without_function(lib):
            pattern = rf"^module \\?{name}\s*\(.*?^endmodule\n"
            # Yosys leaves such a cell out, or writes it with its outputs undriven.
            models = re.sub(pattern, "", models, flags=re.S | re.M)
            models += "\n" + kit_module(args.verilog, name) + "\n"
            replaced.append(name)
    primitives = open(args.primitives).read()
    used = set(re.findall(r"^\s*(\w+)\s+\(", "\n".join(kit_module(args.verilog, name) for name in replaced), re.M))
    for name in sorted(used):
        match = re.search(rf"^primitive {name}\s*\(.*?^endprimitive", primitives, re.S | re.M)
        if match:
            models += "\n" + match.group(0) + "\n"
    with open(args.output, "w") as handle:
        handle.write(models)
    print(f"cell models: {len(replaced)} cells from the kit's Verilog models ({' '.join(replaced) or 'none'})")


if __name__ == "__main__":
    main()
