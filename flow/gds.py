import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
cell_files = os.environ["GDS_CELLS"].split()
# The kit ships the SRAMs as LEF and Liberty only, so their cells stay empty and are judged by their pins.
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# DEF WITH THE PLATFORM'S LAYER MAP
# LEF paths are given whole, since the technology file counts its own from the DEF's folder.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {design}")

# CELL LAYOUTS
library = db.Layout()
for path in cell_files:
    library.read(path)
if abs(library.dbu - layout.dbu) > 1e-9:
    sys.exit(f"gds: cell layouts have a unit of {library.dbu} um, the DEF {layout.dbu} um")

masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# Each placed master takes its drawn layout. Via cells and the top keep what the DEF gave them.
missing = []
merged = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    cell.clear()
    if library.has_cell(cell.name):
        cell.copy_tree(library.cell(cell.name))
        merged += 1
    elif not allow_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

# Only the design's own tree is written.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(gds_file)
print(f"gds: {merged} cell layouts merged into {gds_file}, {len(list(top.each_inst()))} instances in {design}")
