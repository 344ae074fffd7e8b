#!/usr/bin/env python3
"""Picture of the clock gates of a routed DEF: each gate, the flip-flops behind it, and the free flip-flops."""
import argparse
import collections
import re
import sys

from PIL import Image, ImageDraw

BUFFERS = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_")
GATES = re.compile(r"sg13g2_s?lgcp_")
FLOPS = re.compile(r"sg13g2_s?dfrbp")


def fail(message):
    sys.exit(f"gate picture: FAIL {message}")


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block, re.M):
        components[name] = (master, float(x) / unit, float(y) / unit)
    nets = collections.defaultdict(list)
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for body in re.findall(r"^\s*- (.*?);", block, re.M | re.S):
        head = body.split("\n")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0].split("+ USE")[0])
        nets[head.split()[0]] = [pin for pin in pins if pin[0] != "PIN"]
    return die, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("picture")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their outlines")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    die, components, nets = read_def(args.layout)
    sizes = {}
    for lef in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", open(lef).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    pins_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[instance].append((pin, net))
    output_pins = {"X", "Y", "GCLK", "Q"}
    driven = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin not in output_pins:
                driven[net].append(instance)
    gates = [name for name, (master, _, _) in components.items() if GATES.match(master)]
    if not gates:
        fail(f"no clock gate in {args.layout}")
    gated = {}
    for gate in gates:
        pending = [net for pin, net in pins_of[gate] if pin == "GCLK"]
        while pending:
            for instance in driven[pending.pop()]:
                master = components[instance][0]
                if BUFFERS.match(master):
                    pending += [net for pin, net in pins_of[instance] if pin in output_pins]
                elif FLOPS.match(master):
                    gated[instance] = gate
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    image = Image.new("RGB", (args.width, height), "white")
    draw = ImageDraw.Draw(image)
    point = lambda x, y: (x * scale, height - y * scale)
    draw.rectangle([point(die[0], die[3]), point(die[2], die[1])], outline="#000000")
    for name, (master, x, y) in components.items():
        if master.startswith("RM_"):
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
            size_x, size_y = sizes[master]
            draw.rectangle([point(x, y + size_y), point(x + size_x, y)], outline="#606060", width=2)
    for name, (master, x, y) in components.items():
        if FLOPS.match(master):
            px, py = point(x, y)
            draw.rectangle([px, py - 1, px + 1, py], fill="#4a90d9" if name in gated else "#b0b0b0")
    for gate in gates:
        x, y = point(*components[gate][1:])
        draw.rectangle([x - 2, y - 2, x + 2, y + 2], fill="#d0021b")
    image.save(args.picture)
    print(f"gate picture: {len(gates)} gates, {len(gated)} flip-flops behind them, "
          f"{sum(1 for m, _, _ in components.values() if FLOPS.match(m)) - len(gated)} free, {args.picture}")


if __name__ == "__main__":
    main()
