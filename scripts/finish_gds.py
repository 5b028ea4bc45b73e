import os
import re
import subprocess
import sys
import time
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
# the memories' sizes from the make include; a derivative adds its own
memories = ["RM_IHPSG13_1P_%s_c2_bm_bist" % size
            for size in os.environ.get("MEMORY_SIZES", "256x48 256x64 64x64").split()]
lefs = [os.path.join(platform, "lef", name + ".lef")
        for name in ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70"] + memories]
cell_layouts = [os.path.join(platform, "gds", name + ".gds")
                for name in ["sg13g2_stdcell", "sg13g2_io", "bondpad_70x70"] + memories]
started = time.time()


def note(text):
    print("%6.1f s  %s" % (time.time() - started, text))
    sys.stdout.flush()


def um(value):
    return int(round(value * 1000))


# routed design with the cells' own layouts
config = pya.LEFDEFReaderConfiguration()
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
note("read %s, top cell %s" % (def_path, top.name))

masters = set()
for name in lefs:
    with open(name) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
used = set(layout.cell(index).name for index in top.each_child_cell())
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for name in cell_layouts:
    library = pya.Layout()
    library.read(name)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(name, merge_options)
missing = sorted((used & masters) - drawn)
if missing:
    raise RuntimeError("no layout for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))
note("merged the layouts of %d masters" % len(used & masters))

# the kit's seal ring at the die edge
seal_path = os.path.splitext(out_path)[0] + "_sealring.gds"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit)
die = top.dbbox()
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "tech", "scripts", "sealring.py"),
                "-rd", "width=%.3f" % die.width(), "-rd", "height=%.3f" % die.height(), "-rd", "output=" + seal_path],
               env=environment, check=True)
seal_layout = pya.Layout()
seal_layout.read(seal_path)
seal = layout.create_cell("sealring_copy")
seal.copy_tree(seal_layout.top_cell())
# the ring's shapes without its boundary marker, which covers the whole die
seal_shapes = pya.Region()
for index in layout.layer_indexes():
    if (layout.get_info(index).layer, layout.get_info(index).datatype) != (39, 4):
        seal_shapes.insert(seal.begin_shapes_rec(index))
top.insert(pya.CellInstArray(seal.cell_index(), pya.Trans())).flatten(-1)
layout.delete_cell(seal.cell_index())
note("added the seal ring")



def drawn_region(number, datatype=0, skip=()):
    iterator = top.begin_shapes_rec(layout.layer(number, datatype))
    for pattern in skip:
        iterator.unselect_cells(pattern)
    return pya.Region(iterator)


def outlines(prefixes):
    region = pya.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(prefixes):
            region.insert(instance.bbox())
    return region.merged()


def checkered(area, size, pitch, parity):
    # boxes on alternate squares of a fixed raster, kept where a box lies wholly inside the area
    box = area.bbox()
    boxes = pya.Region()
    for row in range(box.bottom // pitch, box.top // pitch + 1):
        for column in range(box.left // pitch, box.right // pitch + 1):
            if (row + column) % 2 == parity:
                boxes.insert(pya.Box(column * pitch, row * pitch, column * pitch + size, row * pitch + size))
    return boxes.select_inside(area)


def tiles(area, layer_number, width, height, pitch_x, pitch_y):
    # fill boxes on a fixed raster, each centred in a footprint of one pitch that lies wholly inside the area
    margin_x = (pitch_x - width) // 2
    margin_y = (pitch_y - height) // 2
    cell = layout.create_cell("fill_%d" % layer_number)
    cell.shapes(layout.layer(layer_number, 22)).insert(pya.Box(margin_x, margin_y, margin_x + width, margin_y + height))
    holder = layout.create_cell("fill_area_%d" % layer_number)
    holder.fill_region(area, cell.cell_index(), pya.Box(0, 0, pitch_x, pitch_y), pya.Point(0, 0))
    # the region is copied out before its cells go, since a region read from a layout refers back to it
    boxes = pya.Region()
    boxes.insert(holder.begin_shapes_rec(layout.layer(layer_number, 22)))
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(cell.cell_index())
    return boxes


# areas open to fill: inside the seal ring, clear of the reserved corner and of the pads' and memories' own layouts
# the ring's corners reach further in than its sides, so fill keeps clear of every shape of it as well
seal_box = seal_shapes.bbox()
inside = pya.Region(seal_box.enlarged(-um(40.0), -um(40.0))) - seal_shapes.sized(um(3.0))
with open(def_path) as design:
    text = design.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
blockages = text[text.find("\nBLOCKAGES"):text.find("\nEND BLOCKAGES")]
reserved = pya.Region()
for corners in re.findall(r"- LAYER Metal\d[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
    x0, y0, x1, y1 = [int(value) * 1000 // units for value in corners]
    reserved.insert(pya.Box(x0, y0, x1, y1))
reserved.merge()
if reserved.is_empty():
    raise RuntimeError("no routing blockage for the reserved corner in " + def_path)
memory_outlines = outlines(tuple(memories))
pad_outlines = outlines(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler"))
cell_outlines = outlines(("sg13g2_",)) - pad_outlines
open_area = inside - reserved - pad_outlines.sized(um(1.1))
skip = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*"]
note("fill area %.2f mm2 of %.2f" % (open_area.area() * 1e-12, pya.Region(top.bbox()).area() * 1e-12))

# Activ and GatPoly fill on alternate squares outside the cells, 1.1 um from their outlines
front_open = open_area - (cell_outlines + memory_outlines).sized(um(1.1))
fill_layers = {}
keep_front_fill = globals().get("keep_front_fill")
if keep_front_fill is None:
    fill_layers[(1, 22)] = checkered(front_open, um(4.0), um(6.0), 0)
    fill_layers[(5, 22)] = checkered(front_open, um(4.0), um(6.0), 1)
    note("Activ and GatPoly fill")
else:
    # a metal revision takes this fill from the base's GDS, because those masks are not made again
    front = pya.Layout()
    front.read(keep_front_fill)
    if abs(front.dbu - layout.dbu) > 1e-9:
        raise RuntimeError("%s has another database unit" % keep_front_fill)
    for key in [(1, 22), (5, 22)]:
        fill = pya.Region(front.top_cell().begin_shapes_rec(front.layer(*key)))
        if fill.is_empty():
            raise RuntimeError("no fill on %d/%d in %s" % (key + (keep_front_fill,)))
        # a cell that the revision placed anew must not sit under the old fill
        covered = fill.not_inside(front_open)
        if not covered.is_empty():
            raise RuntimeError("%d fill shapes on %d/%d from %s reach the cells" % ((covered.count(),) + key +
                                                                                   (keep_front_fill,)))
        fill_layers[key] = fill
    note("Activ and GatPoly fill kept from " + keep_front_fill)

# metal fill clear of any metal, in the rows only above Metal1 and over the memories only on Metal5
# above Metal1 the open areas take dense squares and the gaps between wires take bars along the layer's
# direction, because the memories' own low density has to be made up in any 800 um window around them, and
# Metal2, whose vertical wires leave the least room, takes short squares in what remains
metal_fill = {
    8: [(3.0, 3.0, 4.2, 4.2, 1.0)],
    10: [(4.0, 4.0, 4.6, 4.6, 0.6), (1.0, 4.0, 1.5, 4.5, 0.45), (1.0, 1.0, 1.5, 1.5, 0.45)],
    30: [(4.0, 4.0, 4.6, 4.6, 0.6), (4.0, 1.0, 4.5, 1.5, 0.45)],
    50: [(4.0, 4.0, 4.6, 4.6, 0.6), (1.0, 4.0, 1.5, 4.5, 0.45)],
    67: [(4.0, 4.0, 4.6, 4.6, 0.6), (4.0, 1.0, 4.5, 1.5, 0.45)],
}
pad_skip = ["RM_IHPSG13_*", "sg13g2_IOPad*"]
metal_open = inside - reserved - outlines(("sg13g2_IOPad",)).sized(um(1.0))
for number, patterns in metal_fill.items():
    drawn = drawn_region(number, 0, pad_skip)
    if number == 8:
        drawn += cell_outlines
    if number != 67:
        drawn += memory_outlines
    else:
        drawn += drawn_region(number, 0)
    fill = pya.Region()
    for width, height, pitch_x, pitch_y, space in patterns:
        reach = um(space - min(pitch_x - width, pitch_y - height) / 2)
        area = metal_open - (drawn + fill).sized(reach)
        fill += tiles(area, number, um(width), um(height), um(pitch_x), um(pitch_y))
    fill_layers[(number, 22)] = fill
    note("metal fill on layer %d" % number)

# top metal fill 4.9 um from the grid and the bond pads
for number in (126, 134):
    blocked = drawn_region(number, 0, skip).sized(um(4.9 - 1.5))
    fill_layers[(number, 22)] = tiles(open_area - blocked, number, um(8.0), um(8.0), um(11.0), um(11.0))
    note("top metal fill on layer %d" % number)

for (number, datatype), region in fill_layers.items():
    top.shapes(layout.layer(number, datatype)).insert(region)

# densities over the die, drawn and fill together
die_area = top.bbox().area()
for number, name in [(1, "Activ"), (5, "GatPoly"), (8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"),
                     (67, "Metal5"), (126, "TopMetal1"), (134, "TopMetal2")]:
    region = drawn_region(number, 0) + drawn_region(number, 22)
    print("density %-9s %5.1f%%  fill shapes %d" % (name, 100.0 * region.merged().area() / die_area,
                                                  fill_layers[(number, 22)].count()))
note("densities")

# library cells that the design does not use would stand as further top cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_path)
note("wrote " + out_path)
