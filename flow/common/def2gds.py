# Streams a routed DEF to GDS with klayout and merges the standard-cell layouts, for example:
# klayout -zz -rd def_file=IN.def -rd gds=OUT.gds -rd top=NAME -rd tech=KIT.lyt -rd lefs="TECH.lef CELLS.lef" -rd cells="CELLS.gds" -r def2gds.py
import sys
import pya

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

missing = set()
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.add(cell.name)
if missing:
    print("def2gds: cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
output.write(gds)
print("def2gds: wrote " + gds)
