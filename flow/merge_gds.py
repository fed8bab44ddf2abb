import re
import sys

import pya

# INPUTS (klayout -zz -rd name=value)
def_file = globals()["def"]
out_file = globals()["out"]
top_name = globals()["top"]
tech_file = globals()["tech"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
allow_empty = re.compile(globals().get("allow_empty", "fake.*"))

# LAYOUT FROM THE DEF
# The LEF paths are given in full: the technology file counts its own from the
# DEF's folder, and a DEF read from elsewhere loses its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: no cell {top_name} in {def_file}")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for gds_file in gds_files:
    layout.read(gds_file)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# CHECKS
errors = 0
for cell in merged.each_cell():
    if cell.name == top_name:
        continue
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allow_empty.match(cell.name):
            print(f"merge_gds: {cell.name} stays empty")
        else:
            print(f"merge_gds: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"merge_gds: {cell.name} is not placed")
        errors += 1

merged.write(out_file)
print(f"merge_gds: wrote {out_file} with {errors} errors")
sys.exit(1 if errors else 0)
