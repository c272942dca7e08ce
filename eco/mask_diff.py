import sys

import klayout.db as db

# masks compared between two GDS files, named by the kit's layer numbers
names = {
    1: "well", 2: "fin", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect", 13: "Pselect", 16: "LIG",
    17: "LISD", 18: "V0", 19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 88: "SDT",
    97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT", 3: "P_SUB", 235: "Die Area",
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


before = load(sys.argv[1])
after = load(sys.argv[2])
allowed = sys.argv[3].split(",")
store = db.DeepShapeStore()
layers = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

changed = []
for number, datatype in sorted(layers):
    regions = []
    for layout in (before, after):
        index = layout.find_layer(number, datatype)
        top = layout.top_cell()
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    name = f"{names.get(number, number)} {number}/{datatype}"
    if difference.is_empty():
        print(f"masks: {name:22s} unchanged")
        continue
    changed.append(names.get(number, str(number)))
    box = difference.bbox()
    unit = after.dbu
    print(f"masks: {name:22s} CHANGED, {difference.count()} shapes, {difference.area() * unit * unit:.4f} um2 "
          f"in ({box.left * unit:.3f} {box.bottom * unit:.3f}) to ({box.right * unit:.3f} {box.top * unit:.3f})")
outside = sorted(set(changed) - set(allowed))
print(f"masks: {len(changed)} layers changed: {' '.join(changed)}")
if outside:
    print(f"masks: FAIL, changed outside {' '.join(allowed)}: {' '.join(outside)}")
    sys.exit(1)
print(f"masks: PASS, only {' '.join(allowed)} may change")
