# Layout picture

import os
import re

import pya

# Collect the LEFs
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [
    os.path.join(platform, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_128x64.lef",
        "fakeregfile_32x46.lef",
    )
]
lef_files += [os.path.abspath(lef) for lef in globals().get("lefs", "").split()]
picture_width = int(globals().get("width", "800"))

# Find the logic cell and block masters
# Fillers, decaps and taps are left out, so that the cell shading follows
# the placement density.
cell_masters = set()
block_masters = set()
for lef in lef_files:
    with open(lef) as stream:
        text = stream.read()
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*CLASS\s+([^;]*);", match.group(2), re.M)
        kind = kind.group(1).split() if kind else []
        if kind[:1] == ["BLOCK"]:
            block_masters.add(match.group(1))
        elif kind[:1] == ["CORE"] and not {"SPACER", "WELLTAP"} & set(kind):
            cell_masters.add(match.group(1))

# Read the placement only
# Routing, pins and the LEF geometry are skipped, so that every cell is
# reduced to its outline. The masters are taken from LEF explicitly,
# because the default mode leaves them as empty ghost cells without an
# outline.
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
config.instance_property_name = "name"
for option in (
    "produce_routing",
    "produce_special_routing",
    "produce_via_geometry",
    "produce_pins",
    "produce_lef_pins",
    "produce_obstructions",
    "produce_blockages",
    "produce_placement_blockages",
    "produce_labels",
    "produce_lef_labels",
    "produce_fills",
    "produce_regions",
):
    setattr(config, option, False)
options = pya.LoadLayoutOptions()
options.lefdef_config = config
design = pya.Layout()
design.read(def_path, options)
top = max(design.top_cells(), key=lambda cell: cell.child_instances())
print(f"picture: read {def_path}")

# Draw the die, cells, blocks and labels
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)
die_layer = picture.layer(1, 0, "die")
cell_layer = picture.layer(2, 0, "cells")
label_layer = picture.layer(10, 0, "labels")
master_layers = {}
die = top.dbbox()
blocks = []
cells = 0
for instance in top.each_inst():
    box = instance.dbbox()
    master = instance.cell.name
    if master in block_masters:
        if master not in master_layers:
            master_layers[master] = picture.layer(20 + len(master_layers), 0, master)
        name = str(instance.property("name") or master).replace("\\", "")
        blocks.append((name, master, box))
        canvas.shapes(master_layers[master]).insert(box)
    elif master in cell_masters:
        canvas.shapes(cell_layer).insert(box)
        cells += 1
canvas.shapes(die_layer).insert(die)
print(f"picture: {cells} cells, {len(blocks)} blocks of {', '.join(sorted(master_layers))}")

# Drop a suffix every block name shares
parts = [name.split(".") for name, _, _ in blocks]
if len(blocks) > 1 and all(len(path) > 1 and path[-1] == parts[0][-1] for path in parts):
    blocks = [(name.rsplit(".", 1)[0], master, box) for name, master, box in blocks]

# Place each label on its block
# A label too long to lie across its block is turned upright when the
# block is tall and narrow, anchored at the block end nearest the die edge
# so that it runs on into the core, and is otherwise set beside the block.
# Upright text needs the stroke font, so the label size is in microns.
frame = die.enlarged(die.width() * 0.02, die.width() * 0.02)
scale = picture_width / frame.width()
text_size = 8 / scale
character = 0.85 * text_size
for name, master, box in blocks:
    length = len(name) * character
    center = box.center()
    if length < box.width() - 2 * character:
        text = pya.DText(name, pya.DTrans(center.x, center.y))
        text.halign = pya.HAlign.HAlignCenter
    elif box.height() > 2 * box.width():
        if center.y > die.center().y:
            text = pya.DText(name, pya.DTrans(pya.DTrans.R90, pya.DVector(center.x, box.top - character)))
            text.halign = pya.HAlign.HAlignRight
        else:
            text = pya.DText(name, pya.DTrans(pya.DTrans.R90, pya.DVector(center.x, box.bottom + character)))
            text.halign = pya.HAlign.HAlignLeft
    elif center.x < die.center().x:
        text = pya.DText(name, pya.DTrans(box.right + character, center.y))
        text.halign = pya.HAlign.HAlignLeft
    else:
        text = pya.DText(name, pya.DTrans(box.left - character, center.y))
        text.halign = pya.HAlign.HAlignRight
    text.valign = pya.VAlign.VAlignCenter
    text.size = text_size
    canvas.shapes(label_layer).insert(text)

# Set up the view
view = pya.LayoutView()
view.show_layout(picture, False)
for key, value in (
    ("background-color", "#ffffff"),
    ("grid-visible", "false"),
    ("text-font", "2"),
    ("apply-text-trans", "true"),
):
    view.set_config(key, value)

# Colour the layers from the bottom up
colors = ["#f2c18d", "#a9c8ea", "#b5dcae", "#dcc0e6", "#f0b0b0"]
styles = [(cell_layer, "#dcdcdc", "#dcdcdc", 0, 0), (die_layer, "#505050", "#ffffff", 1, 1)]
for index, master in enumerate(sorted(master_layers)):
    styles.append((master_layers[master], "#303030", colors[index % len(colors)], 0, 2))
styles.append((label_layer, "#000000", "#000000", 0, 1))
view.clear_layers()
for layer, outline, fill, pattern, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.frame_color = int(outline[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Write the picture
picture_height = round(picture_width * frame.height() / frame.width())
view.save_image_with_options(png, picture_width, picture_height, 0, 3, 0, frame, False)
print(f"picture: wrote {png} ({picture_width} x {picture_height})")
