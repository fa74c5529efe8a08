# vtx_top layout picture, run as: klayout -b -r flow/top/image.py -rd design=X.def -rd picture=X.png -rd lefs="A.lef B.lef"
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()

# The M7 to M9 mesh would hide everything else, so only the lower layers, the outlines and pins show.
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if node.source.split()[0].split(".")[0] in ("M7", "M8", "M9", "V6", "V7", "V8", "PLACEMENT_BLK"):
        node.visible = False
        view.set_layer_properties(layer, node)
    layer.next()
view.zoom_fit()

# The die is about 460 um high, so 900 pixels give about half a micron a pixel.
view.save_image(picture, 800, 900)
