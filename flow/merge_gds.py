# ============================================================================
#  merge_gds.py
#  Final DEF streamed to GDS with the cells' layouts
# ============================================================================

# Run in KLayout: klayout -zz -r flow/merge_gds.py -rd def_file=F -rd gds_file=F
# -rd tech_file=LYT -rd lef_files="..." -rd cell_gds="..." -rd allow_empty=REGEX

import re
import sys

import pya

# ----------------------------------------------------------------------------
#  Design from the DEF
# ----------------------------------------------------------------------------

# The platform's layer map comes with its technology file. Its LEF paths are
# relative to the DEF's folder, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
#  Cell layouts
# ----------------------------------------------------------------------------

# Each cell's GDS fills the empty cell of its name, so the cells stay instances.
for file in cell_gds.split():
    layout.read(file)

# Library cells that the design does not use are dropped.
unused = [index for index in layout.each_top_cell() if index != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)

empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not re.fullmatch(allow_empty, layout.cell(index).name)]
if empty:
    print("cells without a layout: %s" % " ".join(sorted(empty)[:20]))
    sys.exit(1)

layout.write(gds_file)
print("wrote %s with %d cells below %s" % (gds_file, len(top.called_cells()), top.name))
