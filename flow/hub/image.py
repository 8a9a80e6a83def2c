# ==========================================================================
# image.py : KLayout picture of the top from its DEF
# ==========================================================================
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.max_hier()

# Cell and macro outlines alone after placement, since the supply straps
# would hide the rest. A routed top is shown by its signal layers, since
# the fillers close every row.
if routed == "1":
    shown = {"M2": 0x8080ff, "M3": 0x40c040, "M4": 0xff8040, "M5": 0xc040c0,
             "M6": 0x2060ff, "M7": 0xe02020}
else:
    shown = {"OUTLINE": 0x303030}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source.split("@")[0].split(" ")[0]
    layer_name = name.split(".")[0]
    node.visible = layer_name in shown and not name.endswith("PIN") and not name.endswith("VIA")
    if node.visible:
        node.frame_color = shown[layer_name]
        node.fill_color = shown[layer_name]
        node.dither_pattern = 1
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(png, 2400, 720)
