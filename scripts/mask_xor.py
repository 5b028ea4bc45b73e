import os
import re
import sys
import time
from collections import Counter
import pya

started = time.time()
threads = min(int(globals().get("threads", "4")), 4)
tile_um = float(globals().get("tile_um", "500"))
metal_names = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
failures = []


def note(text):
    print("%6.1f s  %s" % (time.time() - started, text))
    sys.stdout.flush()


def fail(text):
    print("mask_xor FAIL: " + text)
    sys.exit(1)


# metal and via numbers from the kit's layer table
table_path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
try:
    with open(table_path) as table:
        entries = re.findall(r"<name>([^<.]+)\.([^<]+)</name>\s*<source>(\d+)/(\d+)", table.read())
except OSError as error:
    fail("cannot read the kit's layer table: %s" % error)
layer_names = {(int(number), int(datatype)): "%s.%s" % (name, purpose) for name, purpose, number, datatype in entries}
metal_numbers = {name: int(number) for name, purpose, number, datatype in entries if name in metal_names}
missing = [name for name in metal_names if name not in metal_numbers]
if missing:
    fail("the kit's layer table has no " + ", ".join(missing))
exempt = set(metal_numbers.values())
print("left out, every datatype: " + ", ".join("%s %d" % (name, metal_numbers[name]) for name in metal_names))


def load(path, side):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    print("%-8s %s, top cell %s" % (side, path, ", ".join(cell.name for cell in tops)))
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


base, base_top = load(base_path, "base")
revision, revision_top = load(revision_path, "revision")
note("read both files")
if base_top.name != revision_top.name:
    failures.append("the top cells %s and %s differ" % (base_top.name, revision_top.name))
if abs(base.dbu - revision.dbu) > 1e-9:
    fail("the database units %g and %g differ" % (base.dbu, revision.dbu))


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def placement_counts(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + counts.get(index, 0) * instance.size()
    return counts


def shape_counts(layout, layers, counts):
    return {key: sum(layout.cell(cell).shapes(index).size() * number for cell, number in counts.items())
            for key, index in layers.items()}


base_layers = layer_map(base)
revision_layers = layer_map(revision)
every_layer = set(base_layers) | set(revision_layers)
compared = sorted(key for key in every_layer if key[0] not in exempt)
left_out = sorted(key for key in every_layer if key[0] in exempt)
if not compared:
    fail("no base layer in either file")
base_shapes = shape_counts(base, base_layers, placement_counts(base, base_top))
revision_shapes = shape_counts(revision, revision_layers, placement_counts(revision, revision_top))

# flat XOR of every base layer, tile by tile
processor = pya.TilingProcessor()
processor.dbu = base.dbu
processor.threads = threads
processor.tile_size(tile_um, tile_um)
xors = {}
for number, key in enumerate(compared):
    processor.input("a%d" % number, base, base_top.cell_index(),
                    base_layers[key] if key in base_layers else base.layer(*key))
    processor.input("b%d" % number, revision, revision_top.cell_index(),
                    revision_layers[key] if key in revision_layers else revision.layer(*key))
    xors[key] = pya.Region()
    processor.output("o%d" % number, xors[key])
    processor.queue("_output(o%d, a%d ^ b%d);" % (number, number, number))
processor.execute("mask XOR")
note("XOR of %d layers on %g um tiles with %d threads" % (len(compared), tile_um, threads))


# texts are not in a region, so they are compared one by one
def texts(layout, top, index):
    found = Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = pya.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


print("%-24s %12s %12s %14s" % ("layer", "base", "revision", "XOR um2"))
differing = 0
for key in compared:
    area = xors[key].merged().area() * base.dbu ** 2
    base_texts = texts(base, base_top, base.layer(*key))
    revision_texts = texts(revision, revision_top, revision.layer(*key))
    print("%-24s %12d %12d %14.3f" % ("%d/%d %s" % (key + (layer_names.get(key, ""),)),
                                       base_shapes.get(key, 0), revision_shapes.get(key, 0), area))
    if area > 0:
        box = xors[key].bbox().to_dtype(base.dbu)
        print("%24s XOR within (%.3f %.3f) (%.3f %.3f) um" % ("", box.left, box.bottom, box.right, box.top))
    if base_texts != revision_texts:
        print("%24s texts: %d only in the base, %d only in the revision" % (
            "", sum((base_texts - revision_texts).values()), sum((revision_texts - base_texts).values())))
    if area > 0 or base_texts != revision_texts:
        differing += 1
print("not compared: " + " ".join("%d/%d" % key for key in left_out))
if differing:
    failures.append("%d of %d base layers differ" % (differing, len(compared)))
note("layers")


# a cell drawing metal and vias alone may move, any other must not
def base_layer_cells(layout, layers):
    indexes = [index for key, index in layers.items() if key[0] not in exempt]
    found = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in indexes) or \
                any(child in found for child in cell.each_child_cell()):
            found.add(index)
    return found


def flat_placements(layout, top):
    cells = base_layer_cells(layout, layer_map(layout))
    found = {}
    metal_only = 0
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if cell.cell_index() in cells:
            trans = iterator.trans() * iterator.inst_trans()
            key = (trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)
            found.setdefault(cell.name, Counter())[key] += 1
        else:
            metal_only += 1
        iterator.next()
    return found, metal_only


base_placed, base_metal_only = flat_placements(base, base_top)
revision_placed, revision_metal_only = flat_placements(revision, revision_top)
moved = 0
for name in sorted(set(base_placed) | set(revision_placed)):
    before = base_placed.get(name, Counter())
    after = revision_placed.get(name, Counter())
    if before == after:
        continue
    moved += 1
    only_base = sorted((before - after).elements())
    only_revision = sorted((after - before).elements())
    print("cell %s: %d placements in the base, %d in the revision, %d only in the base, %d only in the revision"
          % (name, sum(before.values()), sum(after.values()), len(only_base), len(only_revision)))
    for side, listed in (("base", only_base), ("revision", only_revision)):
        for x, y, angle, mirror, magnification in listed[:3]:
            print("    only in the %s at (%.3f %.3f) r%g%s" % (side, x * base.dbu, y * base.dbu, angle,
                                                              " mirrored" if mirror else ""))
print("placements: %d cells with base layers, %d placements in the base and %d in the revision" % (
    len(set(base_placed) | set(revision_placed)), sum(sum(found.values()) for found in base_placed.values()),
    sum(sum(found.values()) for found in revision_placed.values())))
print("placements of metal and via cells, not compared: %d in the base and %d in the revision" % (
    base_metal_only, revision_metal_only))
if moved:
    failures.append("the placements of %d cells differ" % moved)
note("placements")

if failures:
    fail("; ".join(failures))
print("mask_xor PASS: %d base layers equal, placements equal" % len(compared))
