import os
import re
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
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# each gcell edge over the global router's capacity, shaded by the tracks it lacks
levels = [(1, "#ffb000"), (4, "#ff5000"), (10, "#c00000")]
shapes = [layout.layer(pya.LayerInfo(1000 + index, 0)) for index in range(len(levels))]
pattern = re.compile(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
edges = 0
with open(report_path) as report:
    for capacity, usage, x0, y0, x1, y1 in pattern.findall(report.read()):
        over = int(usage) - int(capacity)
        if over < 1:
            continue
        level = max(index for index, (least, color) in enumerate(levels) if over >= least)
        top.shapes(shapes[level]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
        edges += 1
print(f"gcell edges over capacity: {edges}")

# macro and pad outlines for orientation
outlines = layout.layer(pya.LayerInfo(1010, 0))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13") or name.startswith("sg13g2_IOPad"):
        top.shapes(outlines).insert(instance.dbbox())

# macros, pads and the overflow alone; standard cells show as their outlines
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()
for index, (least, color) in enumerate(levels):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{1000 + index}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

properties = pya.LayerPropertiesNode()
properties.source = "1010/0"
properties.frame_color = 0x404040
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-color", "#a0a0a0")
view.zoom_fit()
view.save_image(image_path, int(width), int(width))
