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
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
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
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] in CLOCK_GATES:
            connections = cell["connections"]
            gates[connections["GCLK"][0]] = {"gate": name, "clock": connections["CLK"][0],
                                             "enable": connections["GATE"][0], "bits": []}
    for cell in module["cells"].values():
        if cell["type"] == "$mem_v2":
            width = int(cell["parameters"]["WIDTH"], 2)
            abits = int(cell["parameters"]["ABITS"], 2)
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            enables = cell["parameters"]["RD_CLK_ENABLE"][::-1]
            for port, clock in enumerate(cell["connections"]["RD_CLK"]):
                if enables[port] != "1":
                    continue
                for index in range(width):
                    name = f"{memory}$read{port}[{index}]"
                    if clock in gates:
                        gates[clock]["bits"].append([name])
                    else:
                        groups[(clock, ("mem",), memory)].append([name])
            for port, clock in enumerate(cell["connections"]["WR_CLK"]):
                address = cell["connections"]["WR_ADDR"][port * abits:(port + 1) * abits]
                entry = int("".join(str(b) for b in reversed(address)), 2) if all(b in ("0", "1") for b in address) else port
                for index in range(width):
                    if clock in gates:
                        gates[clock]["bits"].append([f"{memory}[{entry}][{index}]"])
                    else:
                        groups[(clock, ("mem",), memory)].append([f"{memory}[{entry}][{index}]"])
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
            if clock in gates:
                gates[clock]["bits"].append(register_bits(names, bit) or [names[bit][0][0]])
                continue
            groups[(clock, tuple(sorted(terms)))].append(register_bits(names, bit) or [names[bit][0][0]])
            clocks[clock] += 1
    if not clocks:
        fail("the elaborated design has no flip-flops")
    # With clock gates, the busiest clock is the one that feeds them.
    gate_clocks = {gate["clock"] for gate in gates.values()}
    if len(gate_clocks) > 1:
        fail("the clock gates are fed from more than one clock")
    clock = gate_clocks.pop() if gate_clocks else clocks.most_common(1)[0][0]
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
    gated = []
    for gate in sorted(gates.values(), key=lambda gate: gate["gate"]):
        if not gate["bits"]:
            fail(f"the clock gate {gate['gate']} drives no flip-flop")
        registers = sorted({re.sub(r"\[\d+\]$", "", aliases[0]) for aliases in gate["bits"]})
        gated.append({"gate": gate["gate"], "unit": gate["gate"].rsplit(".", 2)[0], "registers": registers,
                      "bits": sorted(gate["bits"]), "flip_flops": len(gate["bits"]), "enabled": True,
                      "terms": [{"net": reference(names, gate["enable"]), "active": 1}]})
    return {"clock": reference(names, clock), "banks": result, "gates": gated}


def write_probe(table, path):
    """A second top module that counts, at each falling clock edge in the window, the banks that may load."""
    enabled = table.get("gates", []) + [bank for bank in table["banks"] if bank["enabled"] and bank["flip_flops"] >= MIN_BANK]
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
    for bank in data.get("gates", []) + data["banks"]:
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


def read_instances(path):
    """Power of every instance of a power_window.tcl report, by its name."""
    power = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                try:
                    power[words[4].replace("\\", "")] = float(words[3])
                except ValueError:
                    continue
    return power


def clock_subtrees(netlist, gates):
    """Each clock gate's instances in the netlist: itself, the buffers and inverters of its branch, and the clock
    pins' cells that the branch reaches."""
    text = open(netlist).read()
    loads = collections.defaultdict(list)
    drives = {}
    kinds = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for kind, name, body in pattern.findall(text):
        name = name.lstrip("\\")
        kinds[name] = kind
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", body):
            net = net.lstrip("\\")
            if pin in ("X", "Y", "GCLK", "Q", "Q_N", "p2c"):
                drives[(name, pin)] = net
            else:
                loads[net].append((name, pin))
    if not kinds:
        fail(f"no cell instance in {netlist}")
    subtrees = {}
    for gate in gates:
        if kinds.get(gate) is None:
            fail(f"the clock gate {gate} is not in {netlist}")
        members = [gate]
        sinks = 0
        pending = [drives.get((gate, "GCLK"))]
        while pending:
            net = pending.pop()
            for name, pin in loads.get(net, []):
                kind = kinds[name]
                if re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", kind):
                    members.append(name)
                    pending.append(drives.get((name, "X"), drives.get((name, "Y"))))
                else:
                    members.append(name)
                    sinks += 1
        subtrees[gate] = (members, sinks)
    return subtrees


def table(arguments):
    data = json.load(open(arguments.banks))
    gates = data.get("gates", [])
    enabled = gates + [bank for bank in data["banks"] if bank["enabled"] and bank["flip_flops"] >= MIN_BANK]
    if gates and not arguments.netlist:
        fail("the design has clock gates, so the table needs the netlist (--netlist)")
    subtrees = clock_subtrees(arguments.netlist, [gate["gate"] for gate in gates]) if gates else {}
    windows = []
    for name, log, power in zip(arguments.window, arguments.duty, arguments.power):
        windows.append((name, *read_duty(log), read_power(power), read_instances(power)))
    rows = []
    for name, cycles, loads, power, instances in windows:
        claimed, bases = claims(data, power)
        for index, bank in enumerate(enabled):
            if index not in loads:
                fail(f"bank {index} has no count in the {name} window")
            if len(rows) <= index:
                rows.append({"unit": bank["unit"], "registers": bank["registers"], "flip_flops": bank["flip_flops"]})
                if "gate" in bank:
                    rows[index]["gate"] = bank["gate"]
            total, found = bank_power(bank, power, claimed, bases)
            if "gate" in bank:
                # The gate's whole branch in the netlist: the gate, its clock buffers and the cells it clocks.
                members, sinks = subtrees[bank["gate"]]
                missing = [member for member in members if member not in instances]
                if missing:
                    fail(f"{len(missing)} cells of the branch of {bank['gate']} have no power in the {name} window, "
                         f"such as {missing[0]}")
                total = sum(instances[member] for member in members)
                found = sinks
            rows[index][f"{name}_duty"] = loads[index] / cycles
            rows[index][f"{name}_mw"] = total * 1e3
            rows[index]["placed"] = found
    plain = []
    for bank in data["banks"]:
        if bank["enabled"]:
            continue
        row = {"unit": bank["unit"], "registers": bank["registers"], "flip_flops": bank["flip_flops"]}
        for name, cycles, loads, power, instances in windows:
            claimed, bases = claims(data, power)
            total, found = bank_power(bank, power, claimed, bases)
            row[f"{name}_duty"] = 1.0
            row[f"{name}_mw"] = total * 1e3
            row["placed"] = found
        plain.append(row)
    small = [bank for bank in data["banks"] if bank["enabled"] and bank["flip_flops"] < MIN_BANK]
    behind_gates = sum(gate["flip_flops"] for gate in gates)
    everything = behind_gates + sum(bank["flip_flops"] for bank in data["banks"])
    summary = {"clock": data["clock"], "windows": [{"name": name, "cycles": cycles} for name, cycles, *_ in windows],
               "banks": rows, "free": plain, "small_banks": len(small),
               "small_bank_flip_flops": sum(bank["flip_flops"] for bank in small),
               "gates": len(gates), "flip_flops": everything, "gated_flip_flops": behind_gates}
    with open(arguments.output, "w") as handle:
        json.dump(summary, handle, indent=1)
    names = [name for name, *_ in windows]
    with open(re.sub(r"\.json$", "", arguments.output) + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["load", "unit", "registers", "flip_flops", "placed"]
                        + [f"{name}_duty" for name in names] + [f"{name}_mw" for name in names])
        gated = [row for row in rows if "gate" in row]
        conditions = [row for row in rows if "gate" not in row]
        for kind, entries in (("gate", gated), ("condition", conditions), ("every cycle", plain)):
            for row in entries:
                short = [register.split(".")[-1] for register in row["registers"]]
                label = " ".join(short[:3]) + (f" and {len(short) - 3} more" if len(short) > 3 else "")
                if "gate" in row:
                    label = row["gate"].split(".")[-2] + ": " + label
                writer.writerow([kind, row["unit"], label, row["flip_flops"], row["placed"]]
                                + [f"{row[f'{name}_duty']:.4f}" for name in names]
                                + [f"{row[f'{name}_mw']:.3f}" for name in names])
    if gates:
        print(f"enable banks: {len(gates)} clock gates drive {behind_gates} of {everything} flip-flops "
              f"({100 * behind_gates / everything:.1f} %)")
    print(f"enable banks: {len(rows) - len(gates)} banks of {MIN_BANK} or more flip-flops on the free clock, "
          f"{sum(row['flip_flops'] for row in rows if 'gate' not in row)} flip-flops, {arguments.output}")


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
    merge.add_argument("--netlist", help="the routed netlist, for the branch of each clock gate")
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
