# GDS stream and merge
#
# Run as: klayout -zz -r flow/scripts/stream.py -rd def_path=DEF -rd out=GDS
#   -rd top=NAME -rd lefs="LEF ..." -rd gds="GDS ..." -rd allow_empty=REGEX

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the platform's layer map and every LEF given
# The LEF list is set here because the technology file names its LEF
# relative to the DEF's folder, which would drop the vias of a DEF
# streamed from elsewhere.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
print(f"stream: read {def_path} as {top}")

# Empty the cells that came from LEF, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
# A block's GDS carries the kit cells too, so a cell read twice is
# replaced rather than doubled.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split():
    layout.read(path, merge)
    print(f"stream: merged {path}")

# Draw the supply pins of macros without layout
# The macro grids land their M4 vias on these pins. Without them each
# via's M4 enclosure stands alone in the GDS, 0.096 um high and narrower
# than the pin, which breaks M4.W.3 wherever the macro is not read as a
# black box, as in the top. Signal pins stay out, since their 0.024 um
# squares would break M4.W.5.
allowed = re.compile(allow_empty) if allow_empty else None
supplies = re.compile(r"^(VDD|VSS)$")
pin_options = technology.load_layout_options
pin_options.lefdef_config.lef_files = []
pin_options.lefdef_config.pin_property_name = "pin"
abstracts = {}
for lef in lefs.split():
    abstract = pya.Layout()
    abstract.read(lef, pin_options)
    for cell in abstract.each_cell():
        if allowed and allowed.match(cell.name):
            abstracts[cell.name] = (abstract, cell)
pins = []
for instance in top_cell.each_inst():
    master = instance.cell
    if master.name not in abstracts or not master.is_empty():
        continue
    abstract, cell = abstracts[master.name]
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        if not info.name.endswith(".PIN"):
            continue
        for shape in cell.shapes(index).each():
            if shape.is_box() and supplies.match(str(shape.property("pin"))):
                pins.append((layout.layer(info.layer, 0), shape.dbox.transformed(instance.dcplx_trans)))

# Cut each pin back from the wire ends beside it
# The abstract's signal pins share rows with the supply pins, and the
# router ends a wire on a signal pin 0.024 um short of a supply pin. A
# real macro keeps that gap inside its own layout; drawn in full, the
# supply pin would break the 0.040 um end spacing (M4.S.2) there.
pin_spacing = 0.048
trimmed = 0
for layer, box in pins:
    left, right = box.left, box.right
    probe = pya.DBox(box.left - pin_spacing, box.bottom, box.right + pin_spacing, box.top)
    found = top_cell.begin_shapes_rec_touching(layer, probe)
    while not found.at_end():
        other = found.shape().dbbox().transformed(found.dtrans())
        found.next()
        if other.top <= box.bottom or other.bottom >= box.top:
            continue
        if other.right <= box.left and box.left - other.right < pin_spacing:
            left = max(left, other.right + pin_spacing)
        if other.left >= box.right and other.left - box.right < pin_spacing:
            right = min(right, other.left - pin_spacing)
    if (left, right) != (box.left, box.right):
        trimmed += 1
    if right > left:
        top_cell.shapes(layer).insert(pya.DBox(left, box.bottom, right, box.top))
print(f"stream: drew {len(pins)} supply pin shapes of macros without layout, {trimmed} cut back from wire ends")

# Keep the design's own tree only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Check for cells without layout
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout, as allowed")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR {cell.name} is not used")
        errors += 1

result.write(out)
print(f"stream: wrote {out} with {errors} errors")
sys.exit(1 if errors else 0)
