#!/usr/bin/env python3
"""Register banks of the clk domain that share one load condition, their enable duty and their power."""
import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys

FLIP_FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce"}
MIN_BANK = 8


def fail(message):
    sys.exit(f"enable banks: FAIL {message}")


def elaborate(design, work):
    """Elaborate the RTL flat, with memories as registers and enables folded into the flip-flops."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    spec = json.load(open(design))
    macros = sorted({re.sub(r"_(typ|slow|fast)_.*", "", name) for name in os.listdir(f"{kit}/sg13g2_sram/lib")
                     if name.endswith("_typ_1p20V_25C.lib")})
    libraries = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                 f"{kit}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    libraries += [f"{kit}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in macros]
    script = [f"read_liberty -lib {lib}" for lib in libraries]
    script += [f"read_slang {' '.join(spec['files'])} --top {spec['top']}",
               f"hierarchy -top {spec['top']}", "proc", "memory", "flatten", "opt_expr", "opt_clean", "opt_dff", "opt_clean", "bwmuxmap",
               f"write_json {work}/elaborated.json", f"write_verilog -noattr -norename {work}/elaborated.v"]
    os.makedirs(work, exist_ok=True)
    with open(f"{work}/elaborate.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/elaborate.log", f"{work}/elaborate.ys"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the RTL did not elaborate ({work}/elaborate.log)")


def net_names(module):
    """Every name of each bit, public names first and the deepest of them first."""
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((net["hide_name"], -name.count("."), len(name), name, index, len(net["bits"])))
    return {bit: [entry[3:] for entry in sorted(entries)] for bit, entries in names.items()}


def reference(names, bit):
    name, index, width = names[bit][0]
    escaped = "\\" + name + " "
    return f"atrato_tb.dut.{escaped}" + (f"[{index}]" if width > 1 else "")


def register_bits(names, bit):
    """The register bit under each of its public names, as synthesis names flip-flops after one of them."""
    return [f"{name}[{index}]" if width > 1 else name for name, index, width in names[bit] if not name.startswith("$")]


def banks(work):
    """Group the flip-flops of the busiest clock by their load condition."""
    module = json.load(open(f"{work}/elaborated.json"))["modules"]
    top = [name for name, body in module.items() if body.get("attributes", {}).get("top")]
    module = module[top[0]] if top else next(iter(module.values()))
    names = net_names(module)
    groups = collections.defaultdict(list)
    clocks = collections.Counter()
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind not in FLIP_FLOPS:
            continue
        parameters = cell["parameters"]
        connections = cell["connections"]
        polarity = lambda key: int(parameters.get(key, "1"), 2) & 1
        clock = connections["CLK"][0]
        terms = []
        if "EN" in connections:
            terms.append((connections["EN"][0], polarity("EN_POLARITY")))
        if "SRST" in connections and kind != "$sdffce":
            terms.append((connections["SRST"][0], polarity("SRST_POLARITY")))
        if kind == "$sdff":
            terms = []
        for bit in connections["Q"]:
            if not isinstance(bit, int) or bit not in names:
                fail(f"a flip-flop of type {kind} has an unnamed output")
            groups[(clock, tuple(sorted(terms)))].append(register_bits(names, bit) or [names[bit][0][0]])
            clocks[clock] += 1
    if not clocks:
        fail("the elaborated design has no flip-flops")
    clock = clocks.most_common(1)[0][0]
    result = []
    # Flip-flops with no load condition are listed by the module instance that holds them.
    for key in [key for key in groups if key[0] == clock and not key[1]]:
        for aliases in groups.pop(key):
            groups[(clock, (), base(aliases[0]).rsplit(".", 1)[0])].append(aliases)
    for key, bits in sorted(groups.items(), key=lambda item: (-len(item[1]), item[1][0])):
        bank_clock, terms = key[:2]
        if bank_clock != clock:
            continue
        registers = sorted({re.sub(r"\[\d+\]$", "", aliases[0]) for aliases in bits})
        unit = os.path.commonprefix([register.split(".")[:-1] for register in registers])
        result.append({"unit": ".".join(unit) or "(top)", "registers": registers, "bits": sorted(bits),
                       "flip_flops": len(bits), "enabled": bool(terms),
                       "terms": [{"net": reference(names, bit), "active": value} for bit, value in terms]})
    return {"clock": reference(names, clock), "banks": result}


def write_probe(table, path):
    """A second top module that counts, at each falling clock edge in the window, the banks that may load."""
    enabled = [bank for bank in table["banks"] if bank["enabled"] and bank["flip_flops"] >= MIN_BANK]
    lines = ["`timescale 1ns / 1ps", "", "module atrato_enable_probe;", "",
             "    real from_ns = -1.0;", "    real to_ns = -1.0;", "    longint cycles = 0;",
             f"    longint loads [{len(enabled)}];", "",
             "    initial begin",
             "        void'($value$plusargs(\"duty_from_ns=%f\", from_ns));",
             "        void'($value$plusargs(\"duty_to_ns=%f\", to_ns));",
             "        foreach (loads[index]) loads[index] = 0;",
             "    end", "",
             f"    always @(negedge {table['clock']}) begin",
             "        if ($realtime >= from_ns && $realtime < to_ns) begin",
             "            cycles = cycles + 1;"]
    for index, bank in enumerate(enabled):
        condition = " || ".join(f"({term['net']} === 1'b{term['active']})" for term in bank["terms"])
        lines.append(f"            if ({condition}) loads[{index}] = loads[{index}] + 1;")
    lines += ["        end", "    end", "",
              "    final begin",
              "        $display(\"DUTY cycles %0d\", cycles);",
              "        foreach (loads[index]) $display(\"DUTY bank %0d %0d\", index, loads[index]);",
              "    end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return enabled


def read_duty(log):
    cycles = None
    loads = {}
    for line in open(log):
        words = line.split()
        if words[:2] == ["DUTY", "cycles"]:
            cycles = int(words[2])
        elif words[:2] == ["DUTY", "bank"]:
            loads[int(words[2])] = int(words[3])
    if not cycles:
        fail(f"no clk cycle was counted in the window ({log})")
    return cycles, loads


def read_power(path):
    """Power of each flip-flop instance of a power_window.tcl report, by the register bit that it holds."""
    power = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or not re.search(r"\$_[A-Z0-9_]+_$", words[4]):
                continue
            bit = re.sub(r"\$_[A-Z0-9_]+_$", "", words[4].replace("\\", ""))
            power[bit] = float(words[3])
    if not power:
        fail(f"no flip-flop instance in {path}")
    return power


def base(bit):
    return re.sub(r"(\[\d+\])+$", "", bit)


def register_of(aliases, bases):
    """The register, under the first of its names that the netlist has, of a bit not found by name."""
    return next((base(alias) for alias in aliases if base(alias) in bases), base(aliases[0]))


def claims(data, power):
    """The instances found by name, and the count of bits of each register that were not."""
    claimed = {}
    bases = {base(bit) for bit in power}
    for bank in data["banks"]:
        for aliases in bank["bits"]:
            match = next((alias for alias in aliases if alias in power), None)
            if match:
                claimed[match] = True
            else:
                key = ("unmatched", register_of(aliases, bases))
                claimed[key] = claimed.get(key, 0) + 1
    return claimed, bases


def bank_power(bank, power, claimed, bases):
    """Bits found by name, then the rest of each register shared out among its unmatched bits."""
    total = 0.0
    found = 0
    missing = collections.Counter()
    for aliases in bank["bits"]:
        match = next((alias for alias in aliases if alias in power), None)
        if match:
            total += power[match]
            found += 1
        else:
            missing[register_of(aliases, bases)] += 1
    for register, count in missing.items():
        pool = [value for bit, value in power.items() if base(bit) == register and bit not in claimed]
        unmatched = claimed.get(("unmatched", register), 0)
        if pool and unmatched:
            total += sum(pool) * count / unmatched
            found += count
    return total, found


def table(arguments):
    data = json.load(open(arguments.banks))
    enabled = [bank for bank in data["banks"] if bank["enabled"] and bank["flip_flops"] >= MIN_BANK]
    windows = []
    for name, log, power in zip(arguments.window, arguments.duty, arguments.power):
        windows.append((name, *read_duty(log), read_power(power)))
    rows = []
    for name, cycles, loads, power in windows:
        claimed, bases = claims(data, power)
        for index, bank in enumerate(enabled):
            if index not in loads:
                fail(f"bank {index} has no count in the {name} window")
            if len(rows) <= index:
                rows.append({"unit": bank["unit"], "registers": bank["registers"], "flip_flops": bank["flip_flops"]})
            total, found = bank_power(bank, power, claimed, bases)
            rows[index][f"{name}_duty"] = loads[index] / cycles
            rows[index][f"{name}_mw"] = total * 1e3
            rows[index]["placed"] = found
    plain = []
    for bank in data["banks"]:
        if bank["enabled"]:
            continue
        row = {"unit": bank["unit"], "registers": bank["registers"], "flip_flops": bank["flip_flops"]}
        for name, cycles, loads, power in windows:
            claimed, bases = claims(data, power)
            total, found = bank_power(bank, power, claimed, bases)
            row[f"{name}_duty"] = 1.0
            row[f"{name}_mw"] = total * 1e3
            row["placed"] = found
        plain.append(row)
    small = [bank for bank in data["banks"] if bank["enabled"] and bank["flip_flops"] < MIN_BANK]
    summary = {"clock": data["clock"], "windows": [{"name": name, "cycles": cycles} for name, cycles, *_ in windows],
               "banks": rows, "free": plain, "small_banks": len(small),
               "small_bank_flip_flops": sum(bank["flip_flops"] for bank in small)}
    with open(arguments.output, "w") as handle:
        json.dump(summary, handle, indent=1)
    names = [name for name, *_ in windows]
    with open(re.sub(r"\.json$", "", arguments.output) + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["load", "unit", "registers", "flip_flops", "placed"]
                        + [f"{name}_duty" for name in names] + [f"{name}_mw" for name in names])
        for kind, entries in (("condition", rows), ("every cycle", plain)):
            for row in entries:
                short = [register.split(".")[-1] for register in row["registers"]]
                label = " ".join(short[:3]) + (f" and {len(short) - 3} more" if len(short) > 3 else "")
                writer.writerow([kind, row["unit"], label, row["flip_flops"], row["placed"]]
                                + [f"{row[f'{name}_duty']:.4f}" for name in names]
                                + [f"{row[f'{name}_mw']:.3f}" for name in names])
    print(f"enable banks: {len(rows)} banks of {MIN_BANK} or more flip-flops, "
          f"{sum(row['flip_flops'] for row in rows)} flip-flops, {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe")
    probe.add_argument("design")
    probe.add_argument("work")
    merge = commands.add_parser("table")
    merge.add_argument("banks")
    merge.add_argument("output")
    merge.add_argument("--window", action="append", required=True)
    merge.add_argument("--duty", action="append", required=True)
    merge.add_argument("--power", action="append", required=True)
    arguments = parser.parse_args()
    if arguments.command == "probe":
        elaborate(arguments.design, arguments.work)
        data = banks(arguments.work)
        with open(f"{arguments.work}/banks.json", "w") as handle:
            json.dump(data, handle, indent=1)
        enabled = write_probe(data, f"{arguments.work}/atrato_enable_probe.sv")
        print(f"enable banks: {len(enabled)} banks with a load condition and {MIN_BANK} or more flip-flops, "
              f"{sum(bank['flip_flops'] for bank in data['banks'])} flip-flops on the busiest clock")
    else:
        table(arguments)


if __name__ == "__main__":
    main()
