import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
memories = ["RM_IHPSG13_1P_%s_c2_bm_bist" % size
            for size in os.environ.get("MEMORY_SIZES", "256x48 256x64 64x64").split()]
lefs = ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70"] + memories

config = pya.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in lefs]
config.macro_resolution_mode = 1
options = pya.LoadLayoutOptions()
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()

# a routed layout reads best with its signal layers and the macros' obstructions alone
shown = globals().get("layers", "")
if shown:
    names = shown.split()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source.split()[0] in names
        view.set_layer_properties(layer, properties)
        layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-color", "#808080")
view.zoom_fit()
view.save_image(image_path, int(width), int(width))
