import re

import klayout.db as db
import klayout.lay as lay

units = {
    "u_match_array": ("columns", "#4a90d9"),
    "u_best": ("best", "#e8a33d"),
    "u_search_ctrl": ("search", "#9b59b6"),
    "u_pix_in": ("pixel in", "#2ecc71"),
    "u_median": ("median", "#e74c3c"),
    "u_solver": ("solver", "#f1c40f"),
    "u_vtx_out": ("vtx out", "#1abc9c"),
    "u_apb_regs": ("APB", "#bdc3c7"),
    "u_core_regs": ("APB", "#bdc3c7"),
}
memories = {
    "u_window_mem": "win",
    "u_block_mem": "blk",
    "u_vec_buf": "vec",
    "u_term_mem": "term",
    "u_state_mem": "state",
}

# cell sizes
sizes = {}
for path in lefs.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# placement, pins and M7 straps from the DEF
text = open(globals()["def"]).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pins = text[text.index("\nPINS"):text.index("END PINS")]
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("lme")
outline = layout.layer(1, 0)
cells = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
pin_layer = layout.layer(4, 0)
strap_layer = layout.layer(5, 0)
label_layer = layout.layer(6, 0)
spare_layer = layout.layer(7, 0)
register_layers = {}
frame = 400
for box in (db.Box(die[0], die[1], die[2], die[1] + frame), db.Box(die[0], die[3] - frame, die[2], die[3]),
            db.Box(die[0], die[1], die[0] + frame, die[3]), db.Box(die[2] - frame, die[1], die[2], die[3])):
    top.shapes(outline).insert(box)

placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
centres = {}
for name, master, x, y, orient in placement.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    box = db.Box(x, y, x + round(width * scale), y + round(height * scale))
    unit = name.split(".")[0]
    if name.startswith("spare_"):
        top.shapes(spare_layer).insert(box)
    elif unit in memories and master.startswith("fake"):
        top.shapes(macro_layer).insert(box)
        top.shapes(label_layer).insert(db.Text(memories[unit], box.center().x, box.center().y))
    elif unit in units and re.match(r"(SDF|DFF|ASYNC_DFF)", master):
        label = units[unit][0]
        if label not in register_layers:
            register_layers[label] = layout.layer(10 + len(register_layers), 0)
        top.shapes(register_layers[label]).insert(box)
        centres.setdefault(label, []).append(box.center())
    elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
        top.shapes(cells).insert(box)

for label, points in centres.items():
    x = sum(point.x for point in points) // len(points)
    y = sum(point.y for point in points) // len(points)
    top.shapes(label_layer).insert(db.Text(label, x, y))

pin = re.compile(r"- (\S+) \+ NET .*?LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.S)
for name, layer, x0, y0, x1, y1, x, y in pin.findall(pins):
    if layer in ("M8", "M9"):
        continue
    x, y = int(x), int(y)
    # markers grown to be seen at the picture's scale
    top.shapes(pin_layer).insert(db.Box(x - 250, y - 700, x + 250, y + 700))

strap = re.compile(r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
for width, x0, y0, x1, y1 in strap.findall(special):
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    half = int(width) // 2
    top.shapes(strap_layer).insert(db.Box(int(x0) - half, int(y0), int(x1) + half, int(y1)))

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "4")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)


def style(layer, fill, frame, dither, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


style(cells, "#d0d0d0", "#d0d0d0", 0)
for label, layer in register_layers.items():
    colour = next(colour for name, colour in units.values() if name == label)
    style(layer, colour, colour, 0)
style(macro_layer, "#9a9a9a", "#202020", 0, 2)
style(spare_layer, "#c2185b", "#c2185b", 0, 3)
style(strap_layer, "#c0392b", "#c0392b", 0)
style(pin_layer, "#000000", "#000000", 0)
style(outline, "#000000", "#000000", 0)
node = lay.LayerPropertiesNode()
node.source = f"{layout.get_info(label_layer).layer}/0@1"
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(db.DBox(-4, -4, die[2] / scale + 4, die[3] / scale + 4))
view.save_image(image, 1200, 620)
