# Layout picture of a routed block from its GDS, for the README
#
# klayout -zz -r picture_layout.py -rd gds=6_final.gds -rd lefs="a.lef b.lef" -rd png=layout.png [-rd width=900]

import re

import pya

width = int(globals().get("width", 900))

# GDS layers of the ASAP7 map
BOUNDARY = (100, 0)
M7 = (70, 0)
PIN_LAYERS = [(40, 251), (50, 251)]
DIEAREA = (235, 0)

PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

COLORS = {
    "fill": "#f0f0ec",
    "cells": "#b7c5d5",
    "macros": "#f0b25a",
    "macro_frames": "#7a4a12",
    "VSS": "#1f5fa8",
    "VDD": "#c0392b",
    "plates": "#f0b25a",
    "labels": "#3b2407",
    "pins": "#1e7a3c",
    "outline": "#303030",
    "legend": "#202020",
}

view = pya.LayoutView()
view.create_layout(False)
layout = view.active_cellview().layout()

# Drawn layers only
options = pya.LoadLayoutOptions()
layer_map = pya.LayerMap()
for number, spec in enumerate([BOUNDARY, M7, DIEAREA] + PIN_LAYERS):
    layer_map.map(pya.LayerInfo(*spec), number)
options.layer_map = layer_map
options.create_other_layers = False
layout.read(gds, options)

top = layout.top_cell()
um = round(1 / layout.dbu)
die = next(top.shapes(layout.find_layer(pya.LayerInfo(*DIEAREA))).each()).bbox()


def picture_layer(name):
    return layout.layer(pya.LayerInfo(name))


# Texts start at (x, y) and are centred on y across their run.
# The stroke font draws one pixel wide, which fades at this scale, so each
# text goes in four times a quarter micron apart to make it bold. KLayout
# also marks every text origin with a dot, which a small box in the colour
# beneath covers.
def add_text(layer, cover, string, x, y, size, rotation=0):
    step = 0.25 * um
    for dx, dy in [(0, 0), (step, 0), (0, step), (step, step)]:
        text = pya.Text(string, pya.Trans(rotation, False, round(x + dx), round(y + dy)))
        text.size = round(size)
        text.valign = 1
        top.shapes(layer).insert(text)
    dot = pya.Box(round(x - 0.15 * um), round(y - 0.15 * um), round(x + 0.4 * um), round(y + 0.4 * um))
    top.shapes(cover).insert(dot)


# Logic cells and fill
# Filler, decap and tap cells move to a layer of their own, so the logic
# stands out from the fill that closes every row.
boundary = layout.find_layer(pya.LayerInfo(*BOUNDARY))
cells = picture_layer("cells")
fill = picture_layer("fill")
for cell in layout.each_cell():
    if not cell.shapes(boundary).is_empty():
        cell.move(boundary, fill if PHYSICAL_CELLS.match(cell.name) else cells)

# Macros
# The SRAM cells are empty in the GDS, so their outlines come from the LEF.
outlines = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        outlines[name] = pya.Box(0, 0, round(float(size.group(1)) * um), round(float(size.group(2)) * um))

macros = picture_layer("macros")
placed = []
for instance in top.each_inst():
    if instance.cell.name in outlines:
        box = outlines[instance.cell.name].transformed(instance.trans)
        top.shapes(macros).insert(box)
        placed.append((instance.cell.name, instance.property(1) or instance.cell.name, box))
if not placed:
    raise RuntimeError("no macro of " + lefs + " is placed in " + gds)

# Macro labels
# Every SRAM instance is named u_macro inside the block that owns it, so the
# label is the owner's name (u_bank_a_noise), or the whole path where those
# names repeat. The short name keeps the type legible on the narrow 256x32
# macros. Labels run along the macros, one size for every macro of a master.
# Character advance of the stroke font, in text heights
ADVANCE = 0.9
labels = picture_layer("labels")
plates = picture_layer("plates")
label_dots = picture_layer("label_dots")

names = {name: name.split("/")[-2] if "/" in name else name for master, name, box in placed}
if len(set(names.values())) < len(names):
    names = {name: name for name in names}

sizes = {}
for master, name, box in placed:
    size = min(0.85 * box.height() / (ADVANCE * len(names[name])), 0.6 * box.width())
    sizes[master] = min(size, sizes.get(master, size))

for master, name, box in placed:
    size = sizes[master]
    centre = box.center()
    length = ADVANCE * size * len(names[name])
    add_text(labels, label_dots, names[name], centre.x, centre.y - length / 2, size, rotation=1)
    plate = pya.Box(0, 0, round(1.6 * size), round(length + ADVANCE * size))
    top.shapes(plates).insert(plate.moved(centre - plate.center()))

# M7 power straps
for net in ("VDD", "VSS"):
    straps = picture_layer(net)
    for shape in top.shapes(layout.find_layer(pya.LayerInfo(*M7))).each():
        if shape.property(1) == net and shape.is_path():
            top.shapes(straps).insert(shape.polygon)

# Pin ticks
# The pins are under 0.1 um long, far below one pixel, so each gets a tick
# outside the edge that it sits on.
pins = picture_layer("pins")
tick = 4 * um
half = round(0.12 * um)
for spec in PIN_LAYERS:
    for shape in top.shapes(layout.find_layer(pya.LayerInfo(*spec))).each():
        box = shape.bbox()
        x, y = box.center().x, box.center().y
        if box.left <= die.left:
            marker = pya.Box(die.left - tick, y - half, die.left, y + half)
        elif box.right >= die.right:
            marker = pya.Box(die.right, y - half, die.right + tick, y + half)
        elif box.bottom <= die.bottom:
            marker = pya.Box(x - half, die.bottom - tick, x + half, die.bottom)
        else:
            marker = pya.Box(x - half, die.top, x + half, die.top + tick)
        top.shapes(pins).insert(marker)

outline = picture_layer("outline")
top.shapes(outline).insert(die)

# Legend and scale bar
margin = 8 * um
swatch = 4 * um
type_size = 3.6 * um
legend = picture_layer("legend")
legend_dots = picture_layer("legend_dots")
rows = [
    [("cells", "standard cells"), ("fill", "filler, decap and tap cells"), ("macros", "SRAM macro")],
    [("VDD", "M7 VDD strap"), ("VSS", "M7 VSS strap"), ("pins", "signal pin (M4, M5)")],
]
row_pitch = 2.2 * type_size
for number, row in enumerate(rows):
    x = die.left
    y = die.bottom - margin - swatch / 2 - number * row_pitch
    for layer_name, caption in row:
        box = pya.Box(0, 0, swatch, swatch)
        top.shapes(picture_layer(layer_name)).insert(box.moved(round(x), round(y - swatch / 2)))
        add_text(legend, legend_dots, caption, x + swatch + 1.5 * um, y, type_size)
        x += swatch + 1.5 * um + ADVANCE * type_size * len(caption) + 6 * um

bar = 50 * um
scale = "50 um"
top.shapes(legend).insert(pya.Box(die.right - bar, round(y - 0.4 * um), die.right, round(y + 0.4 * um)))
x = die.right - bar / 2 - ADVANCE * type_size * len(scale) / 2
add_text(legend, legend_dots, scale, x, y - 0.8 * type_size - 1 * um, type_size)
bottom = y - row_pitch

# View
view.active_cellview().cell_name = top.name
view.max_hier_levels = 8
for key, value in {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "ghost-cells-visible": "false",
    "text-visible": "true",
    "apply-text-trans": "true",
    "text-font": "2",
}.items():
    view.set_config(key, value)

# Layers are drawn in the order listed here, the last on top
view.clear_layers()
for name, fill_color, frame_color in [
    ("fill", COLORS["fill"], COLORS["fill"]),
    ("cells", COLORS["cells"], COLORS["cells"]),
    ("macros", COLORS["macros"], COLORS["macro_frames"]),
    ("VSS", COLORS["VSS"], COLORS["VSS"]),
    ("VDD", COLORS["VDD"], COLORS["VDD"]),
    ("plates", COLORS["plates"], COLORS["plates"]),
    ("labels", None, COLORS["labels"]),
    ("label_dots", COLORS["plates"], COLORS["plates"]),
    ("pins", COLORS["pins"], COLORS["pins"]),
    ("outline", None, COLORS["outline"]),
    ("legend", COLORS["legend"], COLORS["legend"]),
    ("legend_dots", "#ffffff", "#ffffff"),
]:
    properties = pya.LayerPropertiesNode()
    properties.source = name
    properties.dither_pattern = 0 if fill_color else 1
    properties.fill_color = int((fill_color or frame_color)[1:], 16)
    properties.frame_color = int(frame_color[1:], 16)
    view.insert_layer(view.end_layers(), properties)

area = pya.Box(die.left - margin, round(bottom), die.right + margin, die.top + margin).to_dtype(layout.dbu)
height = round(width * area.height() / area.width())
view.save_image_with_options(png, width, height, 0, 3, 0, area, False)
