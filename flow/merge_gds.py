import os
import re
import sys

import klayout.db as db

# run as: klayout -zz -r flow/merge_gds.py -rd def=D -rd lefs="L ..." -rd gds="G ..." -rd blocks="B ..."
#   -rd tech=LYT -rd empty=RE -rd out=O
names = globals()
design = names["def"]
lefs = [os.path.abspath(path) for path in names["lefs"].split()]
empty = re.compile(names.get("empty", "^$"))

# the layer map and reader options of the kit's technology, with the LEF files given by path,
# since the technology's own LEF paths count from the folder of the DEF
technology = db.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False

# the kit's cell layouts stand in for their LEF views
cells = []
for path in names["gds"].split():
    layout = db.Layout()
    layout.read(path)
    cells.append(layout)
config.macro_layouts = cells
config.macro_resolution_mode = 0
options.lefdef_config = config

merged = db.Layout()
merged.read(design, options)

# each hardened block's own layout replaces its empty cell; the kit's cells that it brings are the same
# layouts, so they replace theirs unchanged
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in names.get("blocks", "").split():
    merged.read(path, replace)

# every instantiated cell has a layout, but those that the kit ships as views alone
top = merged.top_cell()
missing = []
for index in top.each_child_cell():
    cell = merged.cell(index)
    if cell.bbox().empty() and not empty.match(cell.name):
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

merged.write(names["out"])
print("wrote %s: %d cells under %s" % (names["out"], len(list(top.each_child_cell())), top.name))
