#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "p2c"}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|clkbuf|dlygate\w*|inv|clkinv)_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class Fail(Exception):
    pass


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Fail(f"can't read {path}: {error}")
    module = re.search(r"^module\s+\w+.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Fail(f"no module in {path}")
    cells = {}
    for cell, name, body in INSTANCE.findall(module.group(1)):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.strip()] = (cell, pins)
    if not cells:
        raise Fail(f"no instances in {path}")
    return cells


def index_drivers(cells):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    raise Fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    return drivers


def pad_net(cells, port, pin):
    found = [pins.get(pin) for cell, pins in cells.values() if pins.get("pad") == port]
    if len(found) != 1 or not found[0]:
        raise Fail(f"{len(found)} pads with {pin} on port {port}")
    return found[0]


def driver(cells, drivers, net):
    if net not in drivers:
        raise Fail(f"net {net} has no driver")
    name, pin = drivers[net]
    return name, cells[name][0], cells[name][1]


def inverts(cell):
    return "inv" in cell


def trace(cells, drivers, chain, scan_enable):
    """Walk from the scan output pad back to the scan input pad; return flops, lockup latches, buffers, inversion."""
    scan_in = pad_net(cells, f"smp_data[{chain}]", "p2c")
    net = pad_net(cells, f"res_data[{chain}]", "c2p")
    inverted = False

    # PAD TO MUX
    while True:
        name, cell, pins = driver(cells, drivers, net)
        if MUX.match(cell):
            break
        if not PASS_THROUGH.match(cell):
            raise Fail(f"chain {chain}: res_data[{chain}] is driven through {cell} {name}, not the scan mux")
        inverted ^= inverts(cell)
        net = pins["A"]
    net = pins["A1"]

    # FLOPS
    flops, lockups, buffers = [], 0, 0
    seen = set()
    while net != scan_in:
        if net in seen:
            raise Fail(f"chain {chain}: loop at net {net}")
        seen.add(net)
        name, cell, pins = driver(cells, drivers, net)
        if SCAN_FLOP.match(cell):
            flops.append(name)
            if scan_enable.get(pins.get("SCE")) is not False:
                raise Fail(f"chain {chain}: SCE of {name} is on {pins.get('SCE')}, not the scan enable")
            net = pins.get("SCD")
            if not net:
                raise Fail(f"chain {chain}: SCD of {name} is open")
        elif LOCKUP.match(cell):
            lockups += 1
            net = pins["D"]
        elif PASS_THROUGH.match(cell):
            buffers += 1
            inverted ^= inverts(cell)
            net = pins["A"]
        else:
            raise Fail(f"chain {chain}: scan path runs through {cell} {name} at net {net}")
    if not flops:
        raise Fail(f"chain {chain}: no flops between smp_data[{chain}] and res_data[{chain}]")
    return flops[::-1], lockups, buffers, inverted


def enable_nets(cells):
    """Every net that carries scan_en through buffers and inverters, and whether it is inverted."""
    loads = {}
    for cell, pins in cells.values():
        if PASS_THROUGH.match(cell) and pins.get("A"):
            loads.setdefault(pins["A"], []).append((cell, pins))
    start = pad_net(cells, "scan_en", "p2c")
    nets = {start: False}
    queue = [start]
    while queue:
        net = queue.pop()
        for cell, pins in loads.get(net, []):
            output = pins.get("Y" if inverts(cell) else "X")
            if output and output not in nets:
                nets[output] = nets[net] ^ inverts(cell)
                queue.append(output)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from smp_data[k] to res_data[k].")
    parser.add_argument("netlist")
    parser.add_argument("--lengths", help="write the chain lengths here as simulator plusargs, one a line")
    args = parser.parse_args()

    try:
        cells = read_netlist(args.netlist)
        drivers = index_drivers(cells)
        scan_enable = enable_nets(cells)
        chains = [trace(cells, drivers, chain, scan_enable) for chain in range(CHAINS)]
    except Fail as error:
        sys.exit(f"scan chains: FAIL {error}")

    flops = [flop for chain in chains for flop in chain[0]]
    chained = set(flops)
    if len(chained) != len(flops):
        sys.exit("scan chains: FAIL a flop sits in two chains")
    unchained = [name for name, (cell, pins) in cells.items() if SCAN_FLOP.match(cell) and name not in chained]
    if unchained:
        sys.exit(f"scan chains: FAIL {len(unchained)} scan flops in no chain, {unchained[0]} first")

    for chain, (members, lockups, buffers, inverted) in enumerate(chains):
        print(f"scan chain {chain}: {len(members)} flops, {lockups} lockup latches, {buffers} buffers"
              + (", inverted" if inverted else ""))
    print(f"scan chains: {len(flops)} flops in {CHAINS} chains")
    if args.lengths:
        with open(args.lengths, "w") as out:
            for chain, (members, lockups, buffers, inverted) in enumerate(chains):
                out.write(f"+chain_length_{chain}={len(members)}\n")
                if inverted:
                    out.write(f"+chain_inverted_{chain}\n")


if __name__ == "__main__":
    main()
