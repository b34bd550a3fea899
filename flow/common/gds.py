import os
import re
import sys

import pya

design = os.environ["DESIGN"]
allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))

# READ DEF
# The kit's layer map, with the LEF files given by absolute path: the technology file's own relative path
# would count from the DEF's folder, and the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.environ["TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# MERGE CELL LAYOUTS
# A hardened block's GDS brings via cells of its own, and the reader adds the shapes of a cell that has
# the name of one already read to that cell. The block's VIA_VIA45_1_2_58_58 (0.408-um M5) then widened the
# top's via of the same name (0.12-um M5), and LVS found a short between VDD, VSS and two signals in the
# west strip. A block's via cells therefore take the block's name first; kit cells keep theirs.
for path in os.environ["GDS_FILES"].split():
    block = pya.Layout()
    block.read(path)
    vias = [cell for cell in block.each_cell() if cell.name.startswith("VIA_")]
    if vias:
        prefix = block.top_cell().name + "_"
        for cell in vias:
            cell.name = prefix + cell.name
        path = f"{os.environ['OUTPUT']}.{block.top_cell().name}.gds"
        block.write(path)
        print(f"{len(vias)} via cells of {block.top_cell().name} renamed with the prefix {prefix}")
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# CHECKS
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
via_cells = sum(1 for cell in merged.each_cell() if "VIA_" in cell.name)
if via_cells == 0:
    print("ERROR: no via cell was read from the DEF")
    errors += 1
if errors:
    sys.exit(1)

merged.write(os.environ["OUTPUT"])
print(f"{os.environ['OUTPUT']}: {sum(1 for _ in merged.each_cell())} cells, {via_cells} via cells")
