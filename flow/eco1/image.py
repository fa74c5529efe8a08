# vtx_top ECO picture with the ECO's cells marked
import re
import pya

# klayout -b -r flow/eco1/image.py -rd design=X.def -rd picture=X.png -rd zoom=Y.png -rd lefs="A.lef B.lef"
#   -rd marks="PATTERN ..." (regular expressions on instance names)
patterns = [re.compile(pattern) for pattern in marks.split()]

# cell sizes from the LEFs, places of the marked instances from the DEF
sizes = {}
for lef in lefs.split():
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
units = 1000.0
boxes = []
with open(design) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and any(pattern.search(match.group(1).replace("\\", "")) for pattern in patterns):
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                boxes.append(pya.DBox(x, y, x + width, y + height))
if not boxes:
    raise RuntimeError("no instance of the DEF matches the marks")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# The M7 to M9 mesh would hide everything else, so only the lower layers, the outlines and pins show.
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if node.source.split()[0].split(".")[0] in ("M7", "M8", "M9", "V6", "V7", "V8", "PLACEMENT_BLK"):
        node.visible = False
        view.set_layer_properties(layer, node)
    layer.next()

# marks: grown and filled for the whole die, the cells' own outlines for the close view
def mark_layer(number, boxes, grow, filled):
    layer_index = layout.layer(pya.LayerInfo(number, 0, f"ECO{number}"))
    for box in boxes:
        top.shapes(layer_index).insert(box.enlarged(pya.DVector(grow, grow)))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.width = 2
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
    return view.end_layers()


mark_layer(1000, boxes, 1.5, True)
view.zoom_fit()
view.save_image(picture, 400, 450)

extent = pya.DBox()
for box in boxes:
    extent += box
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if node.source.startswith("1000/0"):
        node.visible = False
        view.set_layer_properties(layer, node)
    layer.next()
mark_layer(1001, boxes, 0.0, False)
view.zoom_box(extent.enlarged(pya.DVector(8.0, 4.0)))
view.save_image(zoom, 640, 400)
print(f"eco image: {len(boxes)} cells marked in {extent}")
