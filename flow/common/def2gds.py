# Streams a routed DEF to GDS with klayout and merges the standard-cell layouts, for example:
# klayout -zz -rd def_file=IN.def -rd gds=OUT.gds -rd top=NAME -rd tech=KIT.lyt -rd lefs="TECH.lef CELLS.lef" -rd cells="CELLS.gds" -r def2gds.py
# Add -rd blocks="BLOCK.gds ..." for hardened blocks, and -rd empty="MACRO ..." for macros that have no
# layout and stay empty cells.
import os
import sys
import tempfile
import pya

try:
    empty
except NameError:
    empty = ""
try:
    blocks
except NameError:
    blocks = ""

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology names its LEFs relative to the DEF's folder, so they are given here in full.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells from the DEF hold only their LEF outlines: clear them and take the kit's drawn layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# A block's own vias can share a name with different vias of this level, so they are renamed, and its
# library cells are emptied, since the kit's layouts are already read.
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name.upper().startswith("VIA"):
            block.rename_cell(cell.cell_index(), block_top.name + "_" + cell.name)
        else:
            cell.clear()
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, "block.gds")
        block.write(renamed)
        layout.read(renamed)

missing = set()
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and cell.name not in empty.split():
        missing.add(cell.name)
if missing:
    print("def2gds: cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
output.write(gds)
print("def2gds: wrote " + gds)
