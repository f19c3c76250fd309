# ==================================================================
# stream.py  final DEF to GDS with the cells' layouts
# ==================================================================

import re
import sys

import pya

# Variables given by -rd: tech, lefs, def_file, gds_files, top, out_file,
# allow_empty and pin_metal (1 to draw pin shapes as metal too).
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# The cells read from LEF are emptied and refilled from the GDS files,
# which match them by name. Vias stay as the DEF reader drew them. A
# partition's GDS brings the kit's cells again, and these replace the
# first copies rather than add to them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, gds_options)

# ------------------------------------------------------------------
# Partition pins
# ------------------------------------------------------------------

# The DEF reader puts port shapes on the pin datatype alone. A partition
# draws them on the metal datatype as well, so that the wires of the
# level above land on metal.
if pin_metal == "1":
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, 0)
        top_cell.shapes(target).insert(top_cell.shapes(source))

# ------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed and allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: error, {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error, {cell.name} is not placed")
        errors += 1

# No time stamp, so that the same layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out_file, options)
print(f"stream: wrote {out_file}, {result.cells()} cells")
sys.exit(1 if errors else 0)
