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
config.produce_routing = False
config.produce_special_routing = False
options = pya.LoadLayoutOptions()
options.lefdef_config = config
design = pya.Layout()
design.read(def_path, options)
top = design.top_cell()

# one layer for each kind of object, drawn from the instances' outlines
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("floorplan")
kinds = ["logic", "macro", "pad", "bond", "core", "channel", "reserved"]
layers = {kind: picture.layer(index + 1, 0) for index, kind in enumerate(kinds)}
logic = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(layers["macro"]).insert(box)
    elif name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner"):
        canvas.shapes(layers["pad"]).insert(box)
    elif name.startswith("bondpad"):
        canvas.shapes(layers["bond"]).insert(box)
    elif name.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)", name):
        logic.insert(box)

# logic regions as 10 um tiles that hold any cell, so that channels and bands read at this scale
tile = int(round(10.0 / design.dbu))
tiles = pya.Region()
for polygon in logic.each():
    box = polygon.bbox()
    x0, y0 = box.left // tile * tile, box.bottom // tile * tile
    tiles.insert(pya.Box(x0, y0, x0 + tile, y0 + tile))
canvas.shapes(layers["logic"]).insert(tiles.merged())

with open(def_path) as source:
    text = source.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1.0 / (units * design.dbu)
blockages = text[text.find("\nBLOCKAGES"):text.find("\nEND BLOCKAGES")]
for kind, pattern in (("channel", r"- PLACEMENT"), ("reserved", r"- LAYER Metal1")):
    for corners in re.findall(pattern + r"[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
        canvas.shapes(layers[kind]).insert(pya.Box(*[int(int(value) * scale) for value in corners]))
die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
canvas.shapes(layers["core"]).insert(pya.Box(*[int(int(value) * scale) for value in die.groups()]))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell_by_name("floorplan"), index)
style = {
    "core": ("#000000", "#ffffff", 1),
    "channel": ("#606060", "#ffffff", 5),
    "pad": ("#4060a0", "#90a8d8", 0),
    "bond": ("#806020", "#d8b060", 0),
    "logic": ("#408040", "#a8d8a0", 0),
    "macro": ("#a04000", "#f0a060", 0),
    "reserved": ("#c00000", "#ffffff", 5),
}
for kind in kinds:
    frame, fill, pattern = style[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (kinds.index(kind) + 1)
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 2 if kind in ("reserved", "core", "macro", "channel") else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_path, int(width), int(width))
