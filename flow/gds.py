# ============================================================================
# gds.py : stream the final DEF with the kit's cell layouts
# ============================================================================
# klayout -zz -r flow/gds.py -rd def=FILE -rd out=FILE.gds -rd top=NAME
#         -rd lyt=FILE.lyt -rd lefs=A.lef,B.lef -rd gds=A.gds,B.gds
#         -rd allow_empty=REGEX

import re
import sys

import pya

# The kit's technology file names its LEF relative to the DEF's folder, and
# a DEF streamed from elsewhere then loses its vias with only a warning. The
# LEFs are given here by full path instead.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are emptied and filled again from the kit's GDS. Via
# cells made from the LEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split(","):
    layout.read(name)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(layout.cell(top))

# Only the macros without a layout in the kit may stay empty.
allowed = re.compile(allow_empty)
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print("empty macro kept: %s" % cell.name)
        else:
            print("ERROR cell without layout: %s" % cell.name)
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print("ERROR orphan cell: %s" % cell.name)
        errors += 1

if errors:
    sys.exit(1)
final.write(out)
print("GDS %s written, %d cells" % (out, final.cells()))
