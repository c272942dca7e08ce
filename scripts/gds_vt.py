import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds: FAIL, {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: gds_vt.py GDS")
path = sys.argv[1]

layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    fail(f"cannot read {path}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    fail(f"{path} has {len(tops)} top cells ({', '.join(tops[:5])})")
top = layout.top_cell()

# every cell of the file counts, placed or not
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
cells = {name: [] for name in flavours.values()}
for cell in layout.each_cell():
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell.name)
    if match:
        cells[flavours[match.group(1)]].append(cell)

# placements of each flavour in the whole hierarchy under the top
flavour_of = {cell.cell_index(): flavour for flavour, members in cells.items() for cell in members}
placed = dict.fromkeys(cells, 0)
instances = db.RecursiveInstanceIterator(layout, top)
while not instances.at_end():
    flavour = flavour_of.get(instances.inst_cell().cell_index())
    if flavour:
        placed[flavour] += 1
    instances.next()
for flavour, members in cells.items():
    print(f"gds: {flavour:5s} {len(members):4d} cells, {placed[flavour]:7d} placements")

if not any(cells[flavour] for flavour in ("RVT", "LVT", "SLVT", "SRAM")):
    fail(f"{path} holds no standard cell")
if cells["SLVT"]:
    names = sorted(cell.name for cell in cells["SLVT"])
    fail(f"{len(names)} SLVT cells in {path}: {', '.join(names[:10])}")
print(f"gds: PASS, no SLVT cell in {path} (top {top.name})")
