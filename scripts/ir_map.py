import argparse
import csv
import glob
import json
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="static drop maps from the IR check's voltage and current tables")
parser.add_argument("--def", dest="def_path", required=True, help="layout DEF of the run")
parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                    help="sign-off output folder of a power and ir run")
parser.add_argument("--images", required=True, help="folder for ir_NET_NAME.png")
parser.add_argument("--limit-pct", type=float, required=True, help="allowed drop at the run's power")
parser.add_argument("--highest", help="run whose power must exceed every other run's")
parser.add_argument("--summary", help="summary in JSON")
parser.add_argument("--bin-um", type=float, default=10.0)
parser.add_argument("--width", type=int, default=520)
arguments = parser.parse_args()

NETS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
MACRO_PATTERN = re.compile(r"RM_IHPSG13_")
PAD_PATTERN = re.compile(r"sg13g2_IOPad|bondpad_")
failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


# cell sizes from the kit's LEF
sizes = {}
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
for lef in glob.glob(os.path.join(lef_folder, "*.lef")):
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# die, pads, macros and the placement keep-out from the DEF
units = None
die = None
components = []
keepouts = []
section = None
statement = ""
with open(arguments.def_path) as handle:
    for line in handle:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                die = [n / units for n in numbers[:4]]
            elif stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif stripped.startswith("BLOCKAGES "):
                section = "BLOCKAGES"
            continue
        if stripped.startswith("END " + section):
            section = None
            statement = ""
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            if match and (MACRO_PATTERN.match(match.group(2)) or PAD_PATTERN.match(match.group(2))):
                name, cell, x, y, orient = match.groups()
                width, height = sizes[cell]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0 = float(x) / units
                y0 = float(y) / units
                components.append({"name": name, "cell": cell, "box": [x0, y0, x0 + width, y0 + height]})
        elif section == "BLOCKAGES":
            match = re.match(r"\s*-\s+PLACEMENT\s+RECT\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", statement)
            if match:
                keepouts.append([float(n) / units for n in match.groups()])
        statement = ""

if die is None:
    sys.exit("FAIL no DIEAREA in " + arguments.def_path)
macros = [c for c in components if MACRO_PATTERN.match(c["cell"])]
pads = [c for c in components if PAD_PATTERN.match(c["cell"])]
if not macros or not pads:
    sys.exit("FAIL no macros or no pads in " + arguments.def_path)
if len(keepouts) != 1:
    sys.exit("FAIL expected one full placement blockage (the reserved corner), found %d" % len(keepouts))
keepout = keepouts[0]


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def solver_report(log_path):
    report = {}
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"\s*(Total power|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)", line)
            if match:
                report[match.group(1)] = float(match.group(2))
    return report


def drop_table(voltage_path, net, supply):
    points = []
    with open(voltage_path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            points.append((float(row["X location"]), float(row["Y location"]), supply - volts if net == "VDD" else volts))
    if not points:
        raise ValueError("no pins in " + voltage_path)
    return numpy.array(points)


# a pad's current is what crosses the edge of its footprint, which holds no load
# the footprint runs out to the die edge, so that a loop through the bond pad is not counted twice
def pad_region(box):
    gaps = [box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3]]
    region = list(box)
    side = gaps.index(min(gaps))
    region[side] = die[side]
    return region


def pad_currents(current_path, net):
    supply_pads = [dict(p, box=pad_region(p["box"])) for p in pads if p["cell"] == NETS[net]]
    totals = {p["name"]: 0.0 for p in supply_pads}
    with open(current_path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[1:3] != ["Node0 X location", "Node0 Y location"] or header[6] != "Current":
            raise ValueError("unexpected columns in " + current_path)
        for row in rows:
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            for pad in supply_pads:
                if inside(pad["box"], x0, y0) != inside(pad["box"], x1, y1):
                    totals[pad["name"]] += float(row[6])
    return totals


results = []
for entry in arguments.run:
    name, folder = entry.split("=", 1)
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    power_mw = report["figures"].get("power_mw")
    if power_mw is None:
        fail("%s: the report gives no power_mw" % folder)
        continue
    for net in NETS:
        stem = os.path.join(folder, "ir", net)
        try:
            # the ground net reports a supply of 0 V, so both nets take the power net's
            supply = solver_report(os.path.join(folder, "ir", "VDD.log"))["Supply voltage"]
            solver = solver_report(stem + ".log")
            points = drop_table(stem + ".voltage.csv", net, supply)
            currents = pad_currents(stem + ".current.csv", net)
        except (OSError, KeyError, ValueError) as error:
            fail("%s %s: %s" % (name, net, error))
            continue

        worst = int(numpy.argmax(points[:, 2]))
        worst_mv = points[worst, 2] * 1e3
        if abs(worst_mv - solver["Worstcase IR drop"] * 1e3) > 0.05:
            fail("%s %s: worst pin drop %.3f mV, the solver's %.3f mV" % (name, net, worst_mv, solver["Worstcase IR drop"] * 1e3))
        load_ma = solver["Total power"] / supply * 1e3
        pads_ma = sum(currents.values()) * 1e3
        if abs(pads_ma - load_ma) > 0.01 * load_ma:
            fail("%s %s: pads carry %.2f mA, the load draws %.2f mA" % (name, net, pads_ma, load_ma))
        limit_mv = arguments.limit_pct / 100.0 * supply * 1e3
        results.append({
            "run": name, "net": net, "power_mw": power_mw, "grid_power_mw": solver["Total power"] * 1e3,
            "supply_v": supply, "worst_mv": worst_mv, "worst_pct": worst_mv / (supply * 1e3) * 100.0,
            "worst_at_um": [float(points[worst, 0]), float(points[worst, 1])], "limit_mv": limit_mv,
            "margin_mv": limit_mv - worst_mv, "pads_ma": pads_ma, "load_ma": load_ma,
            "pad_ma": {pad: value * 1e3 for pad, value in sorted(currents.items())},
            "points": points,
        })

if not results:
    sys.exit(1)


# false colour from blue at no drop to red at the scale's top
COLOURS = [(0.0, 0x2040c0), (0.25, 0x20a0e0), (0.5, 0x40c040), (0.75, 0xf0d020), (1.0, 0xe02020)]
scale_mv = max(r["worst_mv"] for r in results)
columns = int(numpy.ceil((die[2] - die[0]) / arguments.bin_um))
rows = int(numpy.ceil((die[3] - die[1]) / arguments.bin_um))


def show_layer(view, number, colour, width, pattern=1):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def colour_image(columns_count, rows_count, values, left, bottom, pixel_width, pixel_height):
    image = lay.Image(columns_count, rows_count, values)
    image.pixel_width = pixel_width
    image.pixel_height = pixel_height
    image.trans = db.DCplxTrans(1.0, 0.0, False, left, bottom)
    image.min_value = 0.0
    image.max_value = scale_mv
    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    for position, colour in COLOURS:
        mapping.add_colormap_entry(position, colour)
    image.data_mapping = mapping
    return image


def draw(result, path):
    side = die[2] - die[0]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    numbers = {name: number for number, name in enumerate(["die", "pad", "supply", "macro", "keepout", "worst", "text"], 1)}
    layers = {name: layout.layer(number, 0) for name, number in numbers.items()}

    def box(name, corners):
        top.shapes(layers[name]).insert(db.DBox(*corners))

    def label(text, x, y):
        top.shapes(layers["text"]).insert(db.DText(text, db.DTrans(x, y)))

    # outlines
    box("die", die)
    for pad in pads:
        box("supply" if pad["cell"] == NETS[result["net"]] else "pad", pad["box"])
    for macro in macros:
        box("macro", macro["box"])
    box("keepout", keepout)
    x, y = result["worst_at_um"]
    arm = 0.015 * side
    box("worst", [x - arm, y - arm / 6, x + arm, y + arm / 6])
    box("worst", [x - arm / 6, y - arm, x + arm / 6, y + arm])

    # titles and legend
    label("%s drop, %s run at %.1f mW" % (result["net"], result["run"], result["power_mw"]),
          die[0], die[3] + 0.06 * side)
    label("worst %.2f mV (%.2f%%) at %.0f, %.0f um" % (result["worst_mv"], result["worst_pct"], x, y),
          die[0], die[3] + 0.02 * side)
    legend_x = die[2] + 0.04 * side
    legend_y = die[1] + 0.2 * side
    legend_width = 0.04 * side
    legend_height = 0.6 * side
    for fraction in (0.0, 0.5, 1.0):
        label("%.1f" % (fraction * scale_mv), legend_x + 1.3 * legend_width, legend_y + fraction * legend_height - 0.008 * side)
    label("mV", legend_x, legend_y + legend_height + 0.02 * side)
    label("generated by make ir-maps (scripts/ir_map.py)", die[0], die[1] - 0.05 * side)
    right = legend_x + 3.5 * legend_width

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("text-lazy-rendering", "false")
    view.clear_layers()
    show_layer(view, numbers["die"], 0x000000, 1)
    show_layer(view, numbers["pad"], 0x909090, 1)
    show_layer(view, numbers["supply"], 0x000000, 2)
    show_layer(view, numbers["macro"], 0x404040, 1)
    show_layer(view, numbers["keepout"], 0x000000, 2)
    show_layer(view, numbers["worst"], 0x000000, 1, 0)
    # a text's origin is marked in its layer's colour, so the layer is white and the text black
    show_layer(view, numbers["text"], 0xffffff, 1)

    # worst drop in each bin, left blank where no pin lies
    points = result["points"]
    column = numpy.clip(((points[:, 0] - die[0]) / arguments.bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((points[:, 1] - die[1]) / arguments.bin_um).astype(int), 0, rows - 1)
    grid = numpy.full(rows * columns, -1.0)
    numpy.maximum.at(grid, row * columns + column, points[:, 2] * 1e3)
    image = colour_image(columns, rows, [float(v) for v in grid], die[0], die[1], arguments.bin_um, arguments.bin_um)
    for index in numpy.flatnonzero(grid < 0.0):
        image.set_mask(int(index % columns), int(index // columns), False)
    view.insert_image(image)

    steps = 64
    view.insert_image(colour_image(1, steps, [scale_mv * (s + 0.5) / steps for s in range(steps)],
                                   legend_x, legend_y, legend_width, legend_height / steps))

    margin = 0.02 * side
    frame = db.DBox(die[0] - margin, die[1] - 0.07 * side, right + margin, die[3] + 0.1 * side)
    view.zoom_box(frame)
    view.save_image(path, arguments.width, int(round(arguments.width * frame.height() / frame.width())))


os.makedirs(arguments.images, exist_ok=True)
for result in results:
    draw(result, os.path.join(arguments.images, "ir_%s_%s.png" % (result["net"].lower(), result["run"])))

print("%-10s %-4s %9s %9s %9s %8s %10s %10s %9s" % ("run", "net", "power_mw", "worst_mv", "worst_pct", "limit_mv", "margin_mv", "x_um", "y_um"))
for result in results:
    print("%-10s %-4s %9.2f %9.2f %9.3f %8.1f %10.2f %10.1f %9.1f" % (
        result["run"], result["net"], result["power_mw"], result["worst_mv"], result["worst_pct"], result["limit_mv"],
        result["margin_mv"], result["worst_at_um"][0], result["worst_at_um"][1]))
for result in results:
    currents = ", ".join("%s %.2f" % (pad, value) for pad, value in result["pad_ma"].items())
    print("%s %s pad currents in mA (sum %.2f, load %.2f): %s" % (
        result["run"], result["net"], result["pads_ma"], result["load_ma"], currents))
if arguments.highest:
    powers = {r["run"]: r["power_mw"] for r in results}
    if arguments.highest not in powers:
        fail("no run named %s" % arguments.highest)
    else:
        for run, power in powers.items():
            if run != arguments.highest and not powers[arguments.highest] > power:
                fail("the %s run draws %.2f mW, the %s run %.2f mW" % (arguments.highest, powers[arguments.highest], run, power))
for result in results:
    if result["margin_mv"] < 0.0:
        fail("%s %s: %.2f mV over the limit" % (result["run"], result["net"], -result["margin_mv"]))

if arguments.summary:
    with open(arguments.summary, "w") as handle:
        json.dump([{k: v for k, v in r.items() if k != "points"} for r in results], handle, indent=1)
sys.exit(1 if failures else 0)
