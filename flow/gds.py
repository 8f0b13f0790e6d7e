# GDS merge of the final layout

import os
import re
import sys

import pya

def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]

# Read the DEF with the platform's layer map; cells whose LEF names a foreign layout are left empty to be filled
technology = pya.Technology()
technology.load(os.environ["GDS_LAYER_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in
                    [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["MACRO_LEF"].split()]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# Fill the cells from the kit's layouts
for path in os.environ["SC_GDS"].split():
    layout.read(path)
    print(f"merged {path}")

# Fail on a cell that is still empty, unless it is a macro without a layout of its own
allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
missing = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty():
        if allowed.fullmatch(child.name):
            print(f"empty cell {child.name} kept as a black box")
        else:
            missing.append(child.name)
if missing:
    print(f"cells without a layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# Write the top cell and what it uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(gds_file)
print(f"wrote {gds_file}: {result.cells()} cells")
