"""Names the masks whose shapes differ between the start's GDS and the ECO's, and fails where one may not change."""
import sys

import klayout.db as db

start_path, eco_path = sys.argv[1:3]
allowed = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"}
masks = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2",
    (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5",
    (125, 0): "TopVia1", (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2",
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"eco masks: {len(tops)} top cells in {path}")
    return layout, tops[0]


start, start_top = load(start_path)
eco, eco_top = load(eco_path)
store = db.DeepShapeStore()
store.threads = 8
changed = []
for (layer, datatype), name in masks.items():
    # drawn shapes and the fill of the same mask (datatype 22) are one mask
    regions = []
    for layout, top in ((start, start_top), (eco, eco_top)):
        region = db.Region()
        for purpose in (datatype, 22):
            index = layout.find_layer(layer, purpose)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index), store)
        regions.append(region)
    if regions[0].is_empty():
        sys.exit(f"eco masks: no {name} shapes in {start_path}")
    difference = regions[0] ^ regions[1]
    area = difference.area() * start.dbu * start.dbu
    print(f"{name:10s} {'changed' if area else 'same':8s} {area:10.2f} um2")
    if area:
        changed.append(name)

outside = [name for name in changed if name not in allowed]
print(f"eco masks: changed {', '.join(changed) or 'none'}")
if outside:
    sys.exit(f"eco masks: FAIL, {', '.join(outside)} may not change")
