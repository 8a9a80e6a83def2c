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

# Cell and macro outlines alone: the supply straps would hide the rest
shown = {"OUTLINE": 0x303030}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source.split("@")[0].split(" ")[0]
    layer_name = name.split(".")[0]
    node.visible = layer_name in shown and not name.endswith("PIN")
    if node.visible:
        node.frame_color = shown[layer_name]
        node.fill_color = shown[layer_name]
        node.dither_pattern = 1
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(png, 2400, 720)
