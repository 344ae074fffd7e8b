"""Puts the start's Activ and GatPoly fill back into the ECO's filled GDS.

The fill script keeps its front-end fill 1.5 um from every instance in the top cell, the via cells of the routing
included, so new vias would move Activ and GatPoly fill, which a metal-only change must keep.
"""
import sys

import klayout.db as db

start_path, eco_path, target_path = sys.argv[1:4]
front_end_fill = [(1, 22), (5, 22)]


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"eco fill: {len(tops)} top cells in {path}")
    return layout, tops[0]


start, start_top = load(start_path)
eco, eco_top = load(eco_path)
if start.dbu != eco.dbu:
    sys.exit("eco fill: the two layouts have different units")
for layer, datatype in front_end_fill:
    source = start.find_layer(layer, datatype)
    if source is None or start_top.shapes(source).is_empty():
        sys.exit(f"eco fill: no {layer}/{datatype} fill in {start_path}")
    target = eco.layer(layer, datatype)
    removed = eco_top.shapes(target).size()
    eco_top.shapes(target).clear()
    eco_top.shapes(target).insert(start_top.shapes(source))
    print(f"eco fill: {layer}/{datatype}, {removed} shapes replaced by the start's {eco_top.shapes(target).size()}")
eco.write(target_path)
