import fnmatch
import sys

import klayout.db as db

# settings from the command line (klayout -rd)
def_file = globals()["def_file"]
out_file = globals()["out_file"]
top = globals()["top"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
allow_empty = globals()["allow_empty"].split()

# layout from the DEF, by the platform's layer map
# The LEF paths are given in full, since the technology file counts them from the DEF's folder
# and would otherwise drop the signal vias with a warning only.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)

top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {def_file}")

# cell views from the kit's GDS
# The LEF abstracts that the DEF reader made are emptied and filled again from the GDS, so
# every instance keeps its cell and place.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds_file in gds_files:
    layout.read(gds_file)

# a top cell of its own, without the cells that nothing uses
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

empty = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allow_empty):
        print(f"gds: {cell.name} has no layout and stays an empty cell")
        continue
    empty.append(cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

merged.write(out_file)
print(f"gds: {out_file}, {sum(1 for _ in merged.each_cell())} cells")
