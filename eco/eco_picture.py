import re

import klayout.db as db
import klayout.lay as lay

# run as: klayout -zz -r eco/eco_picture.py -rd before=GDS -rd after=GDS -rd def=DEF -rd lefs="LEF ..." -rd image=PNG
routing = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0)}
cuts = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0)}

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

# taken spares and the registers that the ECO taps, from the ECO's DEF
text = open(globals()["def"]).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
taken = {line.split()[0] for line in open("eco/spares_taken.txt") if line.strip() and not line.startswith("#")}
labels = {
    r"u_best\.best_sad\\\[(1[2-5])\\\]": "best_sad[{}]",
    r"u_best\.block_done\$": "block_done",
    r"u_best\.result_vector\\\[([0-7])\\\]": "conf[{}]",
}
marked = []
for name, master, x, y, orient in placement.findall(components):
    label = None
    if name in taken:
        label = name.split("_")[-1]
    for pattern, form in labels.items():
        match = re.match(pattern, name)
        if match:
            label = form.format(*match.groups())
    if label and master in sizes:
        width, height = sizes[master]
        x, y = int(x) / scale, int(y) / scale
        marked.append((label, name in taken, db.DBox(x, y, x + width, y + height)))

# the window around the marked cells, in microns
frame = db.DBox()
for label, spare, box in marked:
    frame += box
frame = frame.enlarged(1.5, 1.5)


def region(layout, number):
    index = layout.find_layer(*number)
    window = frame.to_itype(layout.dbu)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec_touching(index, window)) & db.Region(window)


before_layout = db.Layout()
before_layout.read(before)
after_layout = db.Layout()
after_layout.read(after)

picture = db.Layout()
picture.dbu = after_layout.dbu
top = picture.create_cell("eco")
wiring = picture.layer(1, 0)
added = picture.layer(2, 0)
removed = picture.layer(3, 0)
cell_layer = picture.layer(4, 0)
spare_layer = picture.layer(5, 0)
label_layer = picture.layer(6, 0)
for layers in (routing, cuts):
    for number in layers.values():
        old = region(before_layout, number)
        new = region(after_layout, number)
        top.shapes(wiring).insert(new & old)
        top.shapes(added).insert(new - old)
        top.shapes(removed).insert(old - new)
for label, spare, box in marked:
    top.shapes(spare_layer if spare else cell_layer).insert(box)
    top.shapes(label_layer).insert(db.DText(label, box.center().x, box.top + 0.06))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "0.3")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)


def style(layer, fill, frame, dither, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


style(wiring, "#d8d8d8", "#b0b0b0", 0)
style(cell_layer, "#e8a33d", "#a06010", 1, 2)
style(spare_layer, "#c2185b", "#c2185b", 1, 2)
style(removed, "#2e86de", "#2e86de", 0)
style(added, "#e74c3c", "#b03020", 0)
node = lay.LayerPropertiesNode()
node.source = f"{picture.get_info(label_layer).layer}/0@1"
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(frame)
view.save_image(image, 900, int(900 * frame.height() / frame.width()))
