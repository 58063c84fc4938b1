# ============================================================================
# gds_merge.py : GDS of a routed DEF with the kit's cell layouts
# ============================================================================
# Run as: klayout -zz -r gds_merge.py -rd def=D -rd out=O -rd lefs="L ..."
#         -rd gds="G ..." -rd map=M
# Every cell that the DEF places must come from a GDS file; a cell that only
# its LEF describes stops the merge.

import os
import sys

import pya

def_file = globals()["def"]
out_file = globals()["out"]
# The DEF reader looks for relative LEF paths beside the DEF, and on a miss
# draws an empty box for the macro; every LEF is therefore passed absolute.
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
gds_files = globals()["gds"].split()
map_file = globals()["map"]

absent = [path for path in lef_files if not os.path.isfile(path)]
if absent:
    print("gds_merge: LEF files not found: " + " ".join(absent))
    sys.exit(1)

# Cell layouts
cell_layouts = []
gds_cells = set()
for path in gds_files:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    gds_cells.update(cell.name for cell in layout.each_cell())

# DEF with the kit's layer map; macros take their GDS, not their LEF shapes
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
config.produce_cell_outlines = False

top = pya.Layout()
top.read(def_file, options)
top_cell = top.top_cell()

# Cells placed without a GDS
# Each cell that the DEF places directly must be one of the GDS cells and
# hold shapes; a LEF-only or dummy macro is an empty cell. Cells below those
# (renamed copies of shared kit cells) come with their GDS and are not read.
missing = []
for index in top_cell.each_child_cell():
    cell = top.cell(index)
    if cell.name.startswith("VIA_") or cell.name.startswith("via") or "_VIA" in cell.name \
            or cell.name.startswith("Via"):
        continue
    if cell.name in gds_cells and not cell.bbox().empty():
        continue
    missing.append(cell.name)
if missing:
    print("gds_merge: cells without a GDS: " + " ".join(sorted(set(missing))[:20]))
    sys.exit(1)

top.write(out_file)
print("gds_merge: wrote %s, top cell %s, %d cells" % (out_file, top_cell.name, top.cells()))
