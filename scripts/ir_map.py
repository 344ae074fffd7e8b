import argparse
import csv
import math
import os
import re
import sys

import numpy as np

try:
    from PIL import Image, ImageDraw, ImageFont
except ImportError:
    sys.exit("ir_map: needs Pillow in this Python (python -m pip install pillow)")

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
VIRIDIS = ["#440154", "#482878", "#3e4989", "#31688e", "#26828e", "#1f9e89", "#35b779", "#6ece58", "#b5de2b", "#fde725"]


class InputError(Exception):
    pass


# SIGN-OFF RESULTS

def read_supply(ir_dir, given):
    if given is not None:
        return given
    log = os.path.join(ir_dir, "VDD.log")
    if not os.path.isfile(log):
        raise InputError("%s is missing, so the supply is unknown (give --supply)" % log)
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", open(log).read(), re.M)
    if not match:
        raise InputError("%s has no supply voltage line (give --supply)" % log)
    return float(match.group(1))


def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    names, points = [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None:
            raise InputError("%s is empty" % path)
        if header != COLUMNS:
            raise InputError("%s: unexpected header %s" % (path, ",".join(header)))
        for row in rows:
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                point = (float(row[3]), float(row[4]), float(row[5]))
            except ValueError:
                raise InputError("%s:%d: cannot parse '%s'" % (path, rows.line_num, ",".join(row)))
            names.append(row[0])
            points.append(point)
    if not points:
        raise InputError("%s has a header and no nodes" % path)
    return names, np.array(points)


# LAYOUT

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("%s is missing" % path)
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def place_box(box, x, y, orient):
    x1, y1, x2, y2 = box
    if orient in ("E", "W", "FE", "FW"):
        x1, y1, x2, y2 = -y2, x1, -y1, x2
    if orient in ("S", "FN"):
        x1, x2 = -x2, -x1
    if orient in ("S", "FS"):
        y1, y2 = -y2, -y1
    return (x + x1, y + y1, x + x2, y + y2)


def read_def(path, sizes, rails):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    die, rows, srams, pads = None, [], [], {rail: [] for rail in rails}
    scale = 1000.0
    section, pin_net, pin_box = None, None, None
    component = re.compile(r"^\s*- (\S+) (RM_IHPSG13_\S+) .*\( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) / scale for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x / scale, y / scale, (x + count * step) / scale))
            elif line.startswith(("COMPONENTS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and "RM_IHPSG13_" in line:
                match = component.match(line)
                if not match or match.group(2) not in sizes:
                    raise InputError("%s: no LEF size for SRAM line '%s'" % (path, line.strip()))
                width, height = sizes[match.group(2)]
                x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                srams.append((match.group(1), (x, y, x + width, y + height)))
            elif section == "PINS":
                words = line.split()
                if words[:1] == ["-"]:
                    pin_net = words[words.index("NET") + 1] if "NET" in words else None
                elif words[:2] == ["+", "LAYER"]:
                    pin_box = [float(n) / scale for n in re.findall(r"-?\d+", line)[-4:]]
                elif words[1:2] in (["FIXED"], ["PLACED"]) and pin_net in pads and pin_box:
                    pads[pin_net].append(place_box(pin_box, float(words[3]) / scale, float(words[4]) / scale, words[6]))
    if die is None or not rows:
        raise InputError("%s has no DIEAREA or no ROWs" % path)
    row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1]) if len(rows) > 1 else 0
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    return die, core, srams, pads


# HOT SPOTS

def hot_spots(names, points, drop, bin_size, count):
    keys = np.floor(points[:, :2] / bin_size).astype(int)
    worst = {}
    for index in np.argsort(-drop):
        key = tuple(keys[index])
        if key not in worst:
            worst[key] = index
            if len(worst) == count:
                break
    spots = []
    for key, index in worst.items():
        near = np.hypot(points[:, 0] - points[index, 0], points[:, 1] - points[index, 1])
        cells = [names[other].replace("\\", "") for other in np.argsort(near)[:200]]
        cells = [cell for cell in cells if not cell.startswith(("FILLER", "TAP", "DECAP", "IO_FILL"))]
        instances = cells[:1] + [cell for cell in cells if "." in cell][:1]
        instances = sorted(set(instances), key=instances.index)
        spots.append((key, index, instances))
    return spots


# PICTURE

def sram_label(name):
    path = name.replace("\\", "").split(".u_macro")[0]
    for old, new in (("u_core.", ""), (".u_pair", ""), ("g_pair", "pair"), ("u_", "")):
        path = path.replace(old, new)
    return path


def colour(values):
    anchors = np.array([[int(c[i:i + 2], 16) for i in (1, 3, 5)] for c in VIRIDIS], dtype=float)
    position = np.clip(values, 0, 1) * (len(anchors) - 1)
    low = np.minimum(np.floor(position).astype(int), len(anchors) - 2)
    part = (position - low)[..., None]
    return (anchors[low] * (1 - part) + anchors[low + 1] * part).astype(np.uint8)


def nice_step(span, target):
    raw = span / target
    power = 10 ** math.floor(math.log10(raw))
    return next(power * m for m in (1, 2, 5, 10) if power * m >= raw)


def draw_map(path, rail, supply, points, drop, die, core, srams, pads, spots, unit, bin_size):
    font = ImageFont.load_default(size=18)
    small = ImageFont.load_default(size=14)
    left, right, top, bottom = 90, 190, 60, 95
    plot_width = 1200
    scale = plot_width / (die[2] - die[0])
    plot_height = int(round((die[3] - die[1]) * scale))
    image = Image.new("RGB", (left + plot_width + right, top + plot_height + bottom), "white")
    pen = ImageDraw.Draw(image)

    def to_pixel(x, y):
        return left + (x - die[0]) * scale, top + plot_height - (y - die[1]) * scale

    def rectangle(box, **style):
        x1, y1 = to_pixel(box[0], box[3])
        x2, y2 = to_pixel(box[2], box[1])
        pen.rectangle((x1, y1, x2, y2), **style)

    # Nodes are written in rising order of drop, so the worst node of a bin is written last and keeps the bin.
    values = drop * 1000 if unit == "mV" else drop / supply * 100
    columns = int(math.ceil((die[2] - die[0]) / bin_size))
    lines = int(math.ceil((die[3] - die[1]) / bin_size))
    grid = np.full((lines, columns), np.nan)
    column = np.clip(((points[:, 0] - die[0]) / bin_size).astype(int), 0, columns - 1)
    line = np.clip(((points[:, 1] - die[1]) / bin_size).astype(int), 0, lines - 1)
    order = np.argsort(values)
    grid[line[order], column[order]] = values[order]
    top_value = 1.0
    if values.max() > 0:
        top_value = math.ceil(values.max() / nice_step(values.max(), 5)) * nice_step(values.max(), 5)
    pixels = colour(np.nan_to_num(grid / top_value))
    pixels[np.isnan(grid)] = (255, 255, 255)
    heat = Image.fromarray(pixels[::-1]).resize((plot_width, plot_height), Image.NEAREST)
    image.paste(heat, (left, top))

    # outlines, pads and worst node
    rectangle(die, outline="black", width=2)
    rectangle(core, outline="#777777", width=1)
    for name, box in srams:
        rectangle(box, outline="black", width=2)
        x, y = to_pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        pen.text((x, y), sram_label(name), fill="black", font=small, anchor="mm")
    for box in pads:
        rectangle(box, outline="red", width=3)
    worst = spots[0][1]
    x, y = to_pixel(points[worst, 0], points[worst, 1])
    pen.ellipse((x - 9, y - 9, x + 9, y + 9), outline="red", width=3)
    pen.line((x - 14, y, x + 14, y), fill="red", width=2)
    pen.line((x, y - 14, x, y + 14), fill="red", width=2)
    taken = [(x, y)]
    for rank, (key, index, instances) in enumerate(spots[1:], 2):
        x, y = to_pixel(points[index, 0], points[index, 1])
        if min(math.hypot(x - a, y - b) for a, b in taken) > 22:
            pen.text((x, y), str(rank), fill="white", font=small, anchor="mm", stroke_width=2, stroke_fill="black")
            taken.append((x, y))

    # axes in um
    step = nice_step(die[2] - die[0], 10)
    for value in np.arange(0, die[2] + 1e-6, step):
        px, py = to_pixel(value, die[1])
        pen.line((px, py, px, py + 6), fill="black", width=1)
        pen.text((px, py + 9), "%g" % value, fill="black", font=small, anchor="mt")
    for value in np.arange(0, die[3] + 1e-6, step):
        px, py = to_pixel(die[0], value)
        pen.line((px - 6, py, px, py), fill="black", width=1)
        pen.text((px - 9, py), "%g" % value, fill="black", font=small, anchor="rm")
    pen.text((left + plot_width / 2, top + plot_height + 40), "x (um)", fill="black", font=font, anchor="mt")
    label = Image.new("L", (80, 24), 0)
    ImageDraw.Draw(label).text((40, 12), "y (um)", fill=255, font=font, anchor="mm")
    label = label.rotate(90, expand=True)
    image.paste(Image.new("RGB", label.size, "black"), (12, int(top + plot_height / 2 - 40)), label)
    title = "%s static IR drop, %.2f V supply: worst %.2f mV (%.2f %%)" % (
        rail, supply, drop.max() * 1000, drop.max() / supply * 100)
    pen.text((left, 20), title, fill="black", font=font)

    # colour bar
    bar_left, bar_width = left + plot_width + 40, 24
    ramp = colour(np.linspace(1, 0, plot_height))[:, None, :].repeat(bar_width, axis=1)
    image.paste(Image.fromarray(ramp), (bar_left, top))
    pen.rectangle((bar_left, top, bar_left + bar_width, top + plot_height), outline="black")
    bar_step = nice_step(top_value, 5)
    for value in np.arange(0, top_value + 1e-9, bar_step):
        py = top + plot_height - value / top_value * plot_height
        pen.line((bar_left + bar_width, py, bar_left + bar_width + 6, py), fill="black")
        pen.text((bar_left + bar_width + 9, py), "%g" % round(value, 6), fill="black", font=small, anchor="lm")
    pen.text((bar_left, top - 10), "drop (%s)" % unit, fill="black", font=small, anchor="ls")
    legend = "black: SRAM   red square: %s pad   red circle: worst node (%.0f, %.0f)   " \
        "numbers: next hot spots   white: no node in its %g um bin" % (
            rail, points[worst, 0], points[worst, 1], bin_size)
    pen.text((left + plot_width, top + plot_height + 70), legend, fill="black", font=small, anchor="rt")
    image.save(path)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("layout")
    parser.add_argument("out_dir")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--rail", action="append", default=[])
    parser.add_argument("--supply", type=float)
    parser.add_argument("--unit", choices=["mV", "%"], default="mV")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--spot-bin", type=float, default=50.0)
    args = parser.parse_args()
    rails = args.rail or ["VDD", "VSS"]
    ir_dir = os.path.join(args.signoff_out, "ir")

    try:
        supply = read_supply(ir_dir, args.supply)
        results = {}
        for rail in rails:
            names, points = read_voltages(os.path.join(ir_dir, "%s.voltage.csv" % rail))
            nominal = 0.0 if rail.upper().startswith(("VSS", "GND")) else supply
            results[rail] = (names, points[:, :2], np.abs(nominal - points[:, 2]))
        die, core, srams, pads = read_def(args.layout, read_lef_sizes(args.lef), rails)
        missing = [rail for rail in rails if not pads[rail]]
        if missing:
            raise InputError("%s has no pad pin on %s" % (args.layout, " ".join(missing)))
    except InputError as error:
        sys.exit("ir_map: %s" % error)

    os.makedirs(args.out_dir, exist_ok=True)
    for rail in rails:
        names, points, drop = results[rail]
        spots = hot_spots(names, points, drop, args.spot_bin, 10)
        picture = os.path.join(args.out_dir, "ir_%s.png" % rail.lower())
        draw_map(picture, rail, supply, points, drop, die, core, srams, pads[rail], spots, args.unit, args.bin)

        print("%s: worst drop %.2f mV (%.2f %% of %.2f V), %d nodes, %s" % (
            rail, drop.max() * 1000, drop.max() / supply * 100, supply, len(drop), picture))
        print("  %-4s %-15s %-8s %-6s %s" % ("rank", "x, y (um)", "mV", "%", "instances"))
        for rank, (key, index, instances) in enumerate(spots, 1):
            print("  %-4d %-15s %-8.2f %-6.3f %s" % (
                rank, "%.0f, %.0f" % tuple(points[index]), drop[index] * 1000, drop[index] / supply * 100,
                " ".join(instances)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
