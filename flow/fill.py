import multiprocessing
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"fill: {len(tops)} top cells in {source}")
top = tops[0]
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# SEAL RING
# Its shapes go into the top cell itself, because no device layer of the fill may lie inside a cell's outline.
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("sealring"):
        seal_cell = instance.cell
        instance.flatten()
        seal_cell.prune_cell()
inside_seal = shapes(39, 0).merged().holes()
if inside_seal.is_empty():
    sys.exit("fill: no seal ring (EdgeSeal) in the layout")

# OUTLINES
outlines = db.Region()
blocks = db.Region()
for instance in top.each_inst():
    box = instance.bbox()
    outlines.insert(box)
    if instance.cell.name.startswith("bondpad"):
        blocks.insert(box)
outlines.merge()
blocks.merge()


die = top.bbox()


def fill(region, layers, patterns):
    """Fills the region with the footprints of each pattern that fit, the next pattern taking what is left."""
    placed = 0
    for sizes, pitch in patterns:
        # A footprint fits where its centre lies in the region shrunk by half a footprint. Centres are found by
        # a boolean with small markers on the grid, since a test of each footprint against the region's one
        # large polygon takes hours.
        step = um(pitch)
        half = step // 2
        centres = region.sized(-half)
        markers = db.Region()
        for x in range(die.left + half, die.right - half, step):
            for y in range(die.bottom + half, die.top - half, step):
                markers.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
        footprints = db.Region()
        footprints.merged_semantics = False
        for marker in (markers & centres).each():
            centre = marker.bbox().center()
            x = die.left + half + (centre.x - die.left - half + step // 2) // step * step
            y = die.bottom + half + (centre.y - die.bottom - half + step // 2) // step * step
            footprints.insert(db.Box(x - half, y - half, x - half + step, y - half + step))
        for (layer, datatype), size in zip(layers, sizes):
            top.shapes(layout.layer(layer, datatype)).insert(footprints.sized(-um((pitch - size) / 2)))
        placed += footprints.count()
        region = region - footprints
    return placed


# ACTIV AND GATPOLY
# Fill lies 1.5 um clear of every cell outline and of the seal ring's own devices, which covers the spacings of
# AFil.c to AFil.i and GFil.d to GFil.f. Each GatPoly square sits inside an Activ square with 0.2 um to spare.
device_layers = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
devices = db.Region()
for layer, datatype in device_layers:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        devices += db.Region(top.shapes(index))
front_end = inside_seal.sized(-um(2.0)) - outlines.sized(um(1.5)) - devices.sized(um(1.5)) \
    - shapes(1, 23).sized(um(1.5)) - shapes(5, 23).sized(um(1.5))
squares = fill(front_end, [(1, 22), (5, 22)], [((4.6, 4.2), 5.6), ((1.6, 1.2), 2.6)])
print(f"fill: Activ and GatPoly, {squares} squares", flush=True)

# METALS
# Fill keeps 0.45 um from the layer's own metal and pins (MFil.c asks for 0.42 um) and 1 um from TRANS, and stays
# off the bond pads. It also goes over the SRAMs and the pad ring, because the ring is nearly half the die.
grid = um(0.005)
half_space = um(0.21)
keep_off = um(0.45) - half_space
longest = um(5.0) + 2 * half_space
shortest = um(1.0) + 2 * half_space
square = um(3.6) + 2 * half_space
square_pitch = um(5.0)
tile = um(100.0)
workers = 4

# Each 100 um tile is filled up to 40 % and no further. Filling every channel took Metal4 and Metal5 to 66 %,
# over the global maximum of 60 %.
tile_density = 0.40

metal_layers = {  # GDS layer, routed vertically
    "Metal1": (8, False),
    "Metal2": (10, True),
    "Metal3": (30, False),
    "Metal4": (50, True),
    "Metal5": (67, False),
}
allowed = inside_seal.sized(-um(2.0)) - blocks.sized(um(1.0)) - shapes(26, 0).sized(um(1.0)) \
    - shapes(160, 0).sized(um(1.0))
allowed.merge()
square_cell = layout.create_cell("fill_square")
scratch = layout.create_cell("fill_scratch")
turn = db.ICplxTrans(1.0, 90, False, 0, 0)


# Rectangles of the region, cut by lines in one direction only. Cutting across the routing direction first keeps
# each channel between two routes in one piece.
def rectangles(region, vertical_cuts):
    if vertical_cuts:
        return region.transformed(turn).decompose_trapezoids_to_region(db.Polygon.TD_simple) \
            .transformed(turn.inverted())
    return region.decompose_trapezoids_to_region(db.Polygon.TD_simple)


def split(low, high):
    count = -(-(high - low) // longest)
    step = (high - low) // count // grid * grid
    return [(low + k * step, low + (k + 1) * step) for k in range(count)]


def fill_tile(job):
    layer, vertical, x, y = job
    window = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
    near = window.enlarged(um(2.0), um(2.0))
    drawn = db.Region()
    pins = db.Region()
    for region, datatype in ((drawn, 0), (pins, 2)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, near))
    blocked = (drawn + pins).sized(keep_off)
    index = layout.find_layer(layer, 23)
    if index is not None:
        blocked += db.Region(top.begin_shapes_rec_touching(index, near)).sized(um(1.0) - half_space)
    free = (allowed & db.Region(window)) - blocked
    boxes = []

    # squares in the open
    left = db.Region()
    untouched = db.Region()
    scratch.fill_region(free, square_cell.cell_index(), db.Box(0, 0, square, square),
                        db.Vector(square_pitch, 0), db.Vector(0, square_pitch), db.Point(die.left, die.bottom),
                        left, db.Vector(0, 0), untouched)
    left += untouched
    for instance in scratch.each_inst():
        for placement in instance.cell_inst.each_trans():
            corner = placement.disp
            boxes.append((corner.x, corner.y, corner.x + square, corner.y + square))
    scratch.clear_insts()

    # bars in the channels
    # A bar is its rectangle shrunk by half the fill space on every side, so bars of different rectangles stay
    # 0.42 um apart. The trapezoids at chamfered corners get none.
    for vertical_cuts in (not vertical, vertical):
        used = db.Region()
        for piece in rectangles(left, vertical_cuts).each():
            box = piece.bbox()
            if not piece.is_box() or box.width() < shortest or box.height() < shortest:
                continue
            used.insert(box)
            for x1, x2 in split(box.left, box.right):
                for y1, y2 in split(box.bottom, box.top):
                    boxes.append((x1, y1, x2, y2))
        left -= used
    boxes = [(x1 + half_space, y1 + half_space, x2 - half_space, y2 - half_space) for x1, y1, x2, y2 in boxes]

    # thin out to the target
    wanted = tile_density * window.area() - (drawn & db.Region(window)).area()
    offered = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)
    if offered <= wanted:
        return boxes
    share = max(wanted, 0) / offered
    credit = 0.0
    kept = []
    for box in boxes:
        area = (box[2] - box[0]) * (box[3] - box[1])
        credit += share * area
        if credit >= area / 2:
            kept.append(box)
            credit -= area
    return kept


for name, (layer, vertical) in metal_layers.items():
    jobs = [(layer, vertical, x, y) for x in range(die.left, die.right, tile) for y in range(die.bottom, die.top, tile)]
    # The workers are forked so that they share the layout read above.
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        results = pool.map(fill_tile, jobs, chunksize=4)
    target_shapes = top.shapes(layout.layer(layer, 22))
    placed = 0
    for boxes in results:
        for box in boxes:
            target_shapes.insert(db.Box(*box))
        placed += len(boxes)
    print(f"fill: {name}, {placed} pieces", flush=True)

square_cell.delete()
scratch.delete()
layout.write(target)
print(f"fill: wrote {target}")
