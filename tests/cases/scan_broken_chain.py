#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def set_scan_data(text, flop, net):
    """Reconnect SCD of one flop in the netlist text."""
    # An escaped name ends at white space, so it needs one before the closing parenthesis.
    net = net + " " if net.startswith("\\") else net
    name = re.escape(flop) + (r"\s" if flop.startswith("\\") else r"\b")
    pattern = re.compile(r"(\bsg13g2_sdfrbpq?_\d+\s+" + name + r"\s*\((?:[^;]*?))\.SCD\((\\\S+\s|[^()]*?)\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + ".SCD(" + net + ")", text, count=1)
    if count != 1:
        sys.exit(f"broken chain: can't find SCD of {flop}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the netlist with one scan connection broken.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["swap", "skip"],
                        help="swap: chains 3 and 4 trade tails half way; skip: chain 6 bypasses its 500th flop")
    args = parser.parse_args()

    cells = scan_chains.read_netlist(args.netlist)
    drivers = scan_chains.index_drivers(cells)
    enable = scan_chains.enable_nets(cells)
    chains = {chain: scan_chains.trace(cells, drivers, chain, enable)[0] for chain in (3, 4, 6)}
    scan_data = {flop: cells[flop][1]["SCD"] for flops in chains.values() for flop in flops}
    text = open(args.netlist).read()

    # FAULTS
    # The swap leaves both chains at their length, and only the data that comes out shows it.
    if args.fault == "swap":
        first, second = chains[3][500], chains[4][500]
        text = set_scan_data(text, first, scan_data[second])
        text = set_scan_data(text, second, scan_data[first])
        print(f"broken chain: SCD of {first} (chain 3) and {second} (chain 4) swapped")
    else:
        skipped, next_flop = chains[6][499], chains[6][500]
        text = set_scan_data(text, next_flop, scan_data[skipped])
        print(f"broken chain: chain 6 bypasses {skipped}")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
