#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

from PIL import Image, ImageDraw, ImageFont

COLOURS = {"Metal1": "#d0021b", "Metal2": "#1f5fd0", "Metal3": "#f5a623", "Metal4": "#2e9e44", "Metal5": "#9013fe"}
OTHER_COLOUR = "#000000"
ROTATED = {"W", "E", "FW", "FE"}


def fail(message):
    sys.exit(f"congestion picture: FAIL {message}")


def read_text(path, what):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"can't read the {what} {path}: {error}")


# CONGESTION REPORT

KIND = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"srcs:(.*)$")
COUNTS = re.compile(r"(?:comment|congestion information): capacity:(-?\d+) usage:(-?\d+) (?:congestion|overflow):(-?\d+)$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BOX = re.compile(rf"bbox = \(\s*{NUMBER},\s*{NUMBER}\s*\) - \(\s*{NUMBER},\s*{NUMBER}\s*\) on Layer (\S+)$")


def read_report(path):
    lines = read_text(path, "congestion report").split("\n")
    entries = []
    number = 0

    def next_line(pattern, field):
        nonlocal number
        while number < len(lines) and not lines[number].strip():
            number += 1
        if number == len(lines):
            fail(f"{path}: entry ends before its {field} line")
        match = pattern.match(lines[number].strip())
        if not match:
            fail(f"{path}:{number + 1}: expected the {field} line, found '{lines[number].strip()}'")
        number += 1
        return match

    while True:
        while number < len(lines) and not lines[number].strip():
            number += 1
        if number == len(lines):
            break
        first = number + 1
        kind = next_line(KIND, "violation type").group(1)
        nets = next_line(SOURCES, "srcs").group(1).split()
        capacity, usage, overflow = (int(value) for value in next_line(COUNTS, "capacity").groups())
        box = next_line(BOX, "bbox")
        if overflow <= 0:
            fail(f"{path}:{first}: entry without overflow ({overflow})")
        entries.append({"kind": kind, "nets": nets, "capacity": capacity, "usage": usage, "overflow": overflow,
                        "box": [float(value) for value in box.groups()[:4]], "layer": box.group(5), "line": first})
    return entries


# LAYOUT

def read_lef(paths):
    masters, directions = {}, {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            if size and kind:
                masters[name] = (kind.group(1), float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1\b", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
                if direction:
                    directions[name] = direction.group(1)
    return masters, directions


def read_def(path):
    text = read_text(path, "DEF")
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (unit and die and block):
        fail(f"{path} has no UNITS, rectangular DIEAREA or COMPONENTS")
    unit = int(unit.group(1))
    die = [int(value) / unit for value in die.groups()]
    tracks = {}
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks[(layer, axis)] = int(step) / unit
    components = []
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block.group(1), re.M):
        components.append((name.replace("\\", ""), master, int(x) / unit, int(y) / unit, orientation))
    return unit, die, tracks, components


def outlines(components, masters):
    macros, pads = [], []
    for name, master, x, y, orientation in components:
        if master not in masters:
            continue
        kind, width, height = masters[master]
        if orientation in ROTATED:
            width, height = height, width
        box = (x, y, x + width, y + height)
        if kind == "BLOCK":
            macros.append((name, box))
        elif kind.startswith("PAD") and kind != "PAD SPACER":
            pads.append(box)
    return macros, pads


# LAYERS FROM THE GUIDES

def read_guides(path, unit, gcell):
    step = round(gcell * unit)
    usage = collections.Counter()
    net = None
    for number, line in enumerate(read_text(path, "guide file").split("\n"), 1):
        fields = line.split()
        if not fields or fields in (["("], [")"]):
            continue
        if len(fields) == 1:
            net = fields[0]
            crossed = set()
            continue
        if len(fields) != 5 or net is None:
            fail(f"{path}:{number}: can't read '{line.strip()}'")
        try:
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
        except ValueError:
            fail(f"{path}:{number}: can't read '{line.strip()}'")
        layer = fields[4]

        # A guide longer than one gcell crosses the edges between its gcells.
        keys = []
        if x1 - x0 > step and y1 - y0 == step:
            keys = [(layer, "Horizontal", x, y0) for x in range(x0, x1 - step, step)]
        elif y1 - y0 > step and x1 - x0 == step:
            keys = [(layer, "Vertical", x0, y) for y in range(y0, y1 - step, step)]
        for key in keys:
            if key not in crossed:
                crossed.add(key)
                usage[key] += 1
    return usage


def assign_layers(entries, usage, unit, gcell, tracks, directions, shares):
    # The report names no layer, so each edge goes to the layer that its guides fill most, against the tracks that
    # the router counts there (the gcell's tracks times the layer's share).
    counted = {}
    for layer, direction in directions.items():
        axis = "Y" if direction == "HORIZONTAL" else "X"
        if (layer, axis) in tracks:
            counted[layer] = max(1, math.floor(gcell / tracks[(layer, axis)] * shares.get(layer, 1.0) + 1e-9))
    for entry in entries:
        if entry["layer"] != "-":
            continue
        direction = entry["kind"].upper()
        x0, y0 = (round(value * unit) for value in entry["box"][:2])
        loads = {layer: usage.get((layer, entry["kind"], x0, y0), 0) / capacity
                 for layer, capacity in counted.items() if directions[layer] == direction}
        if not loads or max(loads.values()) == 0:
            fail(f"line {entry['line']}: no guide crosses the {entry['kind'].lower()} edge at "
                 f"({entry['box'][0]}, {entry['box'][1]}), so the guides are not those of the report")
        entry["layer"] = max(loads, key=loads.get)


# PICTURE

def draw_edges(draw, entries, point, scale, least):
    for entry in sorted(entries, key=lambda item: item["overflow"]):
        x0, y0, x1, y1 = entry["box"]
        size = x1 - x0
        middle_y = (y0 + y1) / 2
        middle_x = (x0 + x1) / 2
        length = max(size, least / scale)
        if entry["kind"] == "Horizontal":
            ends = [point(x1 - length / 2, middle_y), point(x1 + length / 2, middle_y)]
        else:
            ends = [point(middle_x, y1 - length / 2), point(middle_x, y1 + length / 2)]
        width = max(2, round(min(size * scale * 0.8, 2 + 2 * entry["overflow"])))
        draw.line(ends, fill=COLOURS.get(entry["layer"], OTHER_COLOUR), width=width)


def draw_panel(size, window, die, macros, pads, entries, gcell, font, least):
    image = Image.new("RGB", size, "white")
    draw = ImageDraw.Draw(image)
    scale = size[0] / (window[2] - window[0])

    def point(x, y):
        return ((x - window[0]) * scale, size[1] - (y - window[1]) * scale)

    # Gcell lines where they are far enough apart to be read.
    if entries and gcell * scale >= 12:
        for x in range(math.ceil(window[0] / gcell), math.floor(window[2] / gcell) + 1):
            draw.line([point(x * gcell, window[1]), point(x * gcell, window[3])], fill="#e0e0e0")
        for y in range(math.ceil(window[1] / gcell), math.floor(window[3] / gcell) + 1):
            draw.line([point(window[0], y * gcell), point(window[2], y * gcell)], fill="#e0e0e0")
    draw.rectangle([point(die[0], die[3]), point(die[2], die[1])], outline="#000000", width=2)
    for box in pads:
        draw.rectangle([point(box[0], box[3]), point(box[2], box[1])], fill="#d8d8d8", outline="#a0a0a0")
    for name, box in macros:
        draw.rectangle([point(box[0], box[3]), point(box[2], box[1])], fill="#f2f2f2", outline="#505050", width=2)
        label = ".".join(part for part in name.split(".") if part not in {"u_core", "u_pair", "u_macro"})
        left, top = point(max(box[0], window[0]), min(box[3], window[3]))
        right, bottom = point(min(box[2], window[2]), max(box[1], window[1]))
        if right - left > draw.textlength(label, font=font) + 8 and bottom - top > font.size + 6:
            draw.text((left + 4, top + 3), label, fill="#505050", font=font)

    draw_edges(draw, entries, point, scale, least)
    return image, point


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("layout", help="DEF with the die, macros and pads")
    parser.add_argument("picture")
    parser.add_argument("--lef", action="append", default=[], help="technology, pad and macro LEF")
    parser.add_argument("--guides", help="route guides of the same run, for a report that names no layer")
    parser.add_argument("--share", action="append", default=[], metavar="LAYER=FRACTION",
                        help="share of a layer's tracks that the router counts (1 unless given)")
    parser.add_argument("--inset", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um drawn again, magnified, beside the die")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    shares = {}
    for item in args.share:
        layer, _, value = item.partition("=")
        try:
            shares[layer] = float(value)
        except ValueError:
            fail(f"--share {item} is not LAYER=FRACTION")

    entries = read_report(args.report)
    masters, directions = read_lef(args.lef)
    unit, die, tracks, components = read_def(args.layout)
    macros, pads = outlines(components, masters)
    if not macros:
        fail(f"no macro of {args.layout} has an outline in the LEF given")

    # LAYER OF EACH EDGE
    gcells = {round(entry["box"][2] - entry["box"][0], 4) for entry in entries}
    gcells |= {round(entry["box"][3] - entry["box"][1], 4) for entry in entries}
    if len(gcells) > 1:
        fail(f"entries are not all one gcell square: sizes {sorted(gcells)} um")
    gcell = gcells.pop() if gcells else 0
    if any(entry["layer"] == "-" for entry in entries):
        if not args.guides:
            fail(f"{args.report} names no layer, so --guides is needed")
        if not directions:
            fail("no LEF gives the routing layers' directions")
        usage = read_guides(args.guides, unit, gcell)
        assign_layers(entries, usage, unit, gcell, tracks, directions, shares)

    # PANELS
    font = ImageFont.load_default(size=max(11, args.width // 90))
    die_height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    legend_height = 3 * font.size
    inset_width = 0
    if args.inset:
        window = args.inset
        if window[2] <= window[0] or window[3] <= window[1]:
            fail("--inset needs X0 < X1 and Y0 < Y1")
        inset_width = min(round(die_height * (window[2] - window[0]) / (window[3] - window[1])), args.width // 2)
    gap = 20 if inset_width else 0
    image = Image.new("RGB", (args.width + gap + inset_width, die_height + legend_height), "white")
    least = 10
    panel, point = draw_panel((args.width, die_height), die, die, macros, pads, entries, gcell, font, least)
    image.paste(panel, (0, 0))
    if args.inset:
        inset_height = round(inset_width * (window[3] - window[1]) / (window[2] - window[0]))
        left = args.width + gap
        top = (die_height - inset_height) // 2
        panel, _ = draw_panel((inset_width, inset_height), window, die, macros, pads, entries, gcell, font, least)
        image.paste(panel, (left, top))
        draw = ImageDraw.Draw(image)
        draw.rectangle([left, top, left + inset_width - 1, top + inset_height - 1], outline="#000000")
        draw.rectangle([point(window[0], window[3]), point(window[2], window[1])], outline="#000000")
        draw.line([point(window[2], (window[1] + window[3]) / 2), (left, top + inset_height / 2)], fill="#808080")
        caption = f"x {window[0]:g} to {window[2]:g} um, y {window[1]:g} to {window[3]:g} um"
        draw.text((left, top + inset_height + 4), caption, fill="#000000", font=font)

    # LEGEND
    draw = ImageDraw.Draw(image)
    tracks_of = collections.Counter()
    places_of = collections.Counter()
    for entry in entries:
        tracks_of[entry["layer"]] += entry["overflow"]
        places_of[entry["layer"]] += 1
    x = 10
    y = die_height + font.size
    for layer in sorted(tracks_of):
        colour = COLOURS.get(layer, OTHER_COLOUR)
        draw.line([(x, y + font.size // 2), (x + 24, y + font.size // 2)], fill=colour, width=6)
        text = f"{layer}: {tracks_of[layer]} tracks on {places_of[layer]} edges"
        draw.text((x + 30, y), text, fill="#000000", font=font)
        x += 30 + draw.textlength(text, font=font) + 24
    image.save(args.picture, optimize=True)
    summary = ", ".join(f"{layer} {tracks_of[layer]}" for layer in sorted(tracks_of))
    print(f"congestion picture: {len(entries)} edges, {sum(tracks_of.values())} tracks ({summary}), {args.picture}")


if __name__ == "__main__":
    main()
