# GDS from the final DEF, run as:
#   klayout -zz -r flow/stream.py -rd def=X.def -rd gds=X.gds -rd top=NAME -rd blocks="A.lef:A.gds ..."
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeregfile_64x64.lef",
]
cell_gds = [
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]

# The fake SRAMs have a LEF but no layout, so only they may stay empty.
allowed_empty = re.compile(r"fake.*")

blocks = [entry.split(":") for entry in globals().get("blocks", "").split()]
lef_files = [os.path.join(platform, lef) for lef in lefs]
lef_files += [os.path.abspath(lef) for lef, _ in blocks]
gds_files = [os.path.join(platform, gds) for gds in cell_gds]
gds_files += [os.path.abspath(gds) for _, gds in blocks]

# LEF paths are given whole, so the vias survive wherever the DEF lies.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in the DEF")

# cell views from the LEF are dropped, the vias of the DEF are kept
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A block's GDS holds the cells again, so later files replace a cell whole.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, no GDS written")

result.write(gds)
print(f"wrote {gds}: {result.cells()} cells")
