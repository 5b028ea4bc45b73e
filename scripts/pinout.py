#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

EDGES = ("west", "south", "east", "north")
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
DIRECTIONS = {"sg13g2_IOPadIn": "in", "sg13g2_IOPadOut16mA": "out"}
CORE_NETS = ("VDD", "VSS")
# the pad currents must add up to the core power over the supply voltage within this share
CURRENT_TOLERANCE = 0.01


def fail(message):
    sys.exit("pinout: " + message)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    master = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
                    master = None
    return sizes


def read_def(path, sizes):
    layout = {"cells": {}, "ports": {}, "rows": [], "blockages": [], "die": None}
    section = None
    net = None
    units = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [float(value) / units for value in (words[2], words[3], words[6], words[7])]
            elif words[0] == "ROW":
                layout["rows"].append([float(words[3]) / units, float(words[4]) / units,
                                       float(words[7]) * float(words[11]) / units])
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                match = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", line)
                if master in sizes and match:
                    width, height = sizes[master]
                    if match.group(3) in ("W", "E", "FW", "FE"):
                        width, height = height, width
                    x = float(match.group(1)) / units
                    y = float(match.group(2)) / units
                    layout["cells"][name] = (master, (x, y, x + width, y + height))
            # the pads' port nets may stand among the special nets
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    net = words[1]
                for port in re.findall(r"\( PIN (\S+) \)", line):
                    layout["ports"].setdefault(net, {"ports": [], "pads": []})["ports"].append(port)
                for pad in re.findall(r"\( (u_pad_\S+) pad \)", line):
                    layout["ports"].setdefault(net, {"ports": [], "pads": []})["pads"].append(pad)
            elif section == "BLOCKAGES":
                match = re.search(r"LAYER (\S+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if match:
                    box = tuple(float(value) / units for value in match.groups()[1:])
                    layout["blockages"].append((match.group(1), box))
    if layout["die"] is None or not layout["cells"]:
        fail("%s holds no die area or no pad of a known size" % path)
    return layout


def edge_of(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def read_pad_lists(path):
    text = open(path).read()
    lists = {}
    for edge in EDGES:
        match = re.search(r"set pads_%s \{([^}]*)\}" % edge, text)
        if not match:
            fail("%s has no list for the %s edge" % (path, edge))
        lists[edge] = [name for name in match.group(1).split() if name != "FILL"]
    return lists


def pads_of(layout, pad_lists):
    die = layout["die"]
    pads = {name: cell for name, cell in layout["cells"].items() if cell[0].startswith("sg13g2_IOPad")}
    listed = [name for edge in EDGES for name in pad_lists[edge]]
    missing = sorted(set(listed) - set(pads))
    extra = sorted(set(pads) - set(listed))
    if missing or extra:
        fail("pads missing from the layout: %s; pads in no list: %s" % (missing or "none", extra or "none"))

    # lists run north to south on the west and east edges and west to east on the others
    for edge in EDGES:
        placed = [name for name in pads if edge_of(pads[name][1], die) == edge]
        if sorted(placed) != sorted(pad_lists[edge]):
            fail("the %s edge holds %s, the pad list %s" % (edge, sorted(placed), sorted(pad_lists[edge])))
        if edge in ("west", "east"):
            placed.sort(key=lambda name: -pads[name][1][1])
        else:
            placed.sort(key=lambda name: pads[name][1][0])
        if placed != pad_lists[edge]:
            first = next(index for index, pair in enumerate(zip(placed, pad_lists[edge])) if pair[0] != pair[1])
            fail("the %s edge has %s where the pad list has %s" % (edge, placed[first], pad_lists[edge][first]))

    # counter-clockwise from the north end of the west edge
    sequence = (pad_lists["west"] + pad_lists["south"] + list(reversed(pad_lists["east"]))
                + list(reversed(pad_lists["north"])))
    ports = {}
    for net, ends in layout["ports"].items():
        for pad in ends["pads"]:
            ports.setdefault(pad, []).extend(ends["ports"])
    rows = []
    for number, name in enumerate(sequence, 1):
        master, box = pads[name]
        if master in SUPPLY_CELLS:
            port, direction = SUPPLY_CELLS[master], "supply"
        else:
            if len(ports.get(name, [])) != 1:
                fail("%s drives %s ports" % (name, ports.get(name, [])))
            port, direction = ports[name][0], DIRECTIONS.get(master, master)
        rows.append({"number": number, "name": name, "master": master, "port": port, "direction": direction,
                     "edge": edge_of(box, die), "box": box})
    return rows


def add_bond_pads(rows, layout):
    bonds = [cell[1] for cell in layout["cells"].values() if cell[0].startswith("bondpad")]
    if not bonds:
        return False
    for row in rows:
        x0, y0, x1, y1 = row["box"]
        found = []
        for box in bonds:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            along = x0 <= centre[0] <= x1 if row["edge"] in ("south", "north") else y0 <= centre[1] <= y1
            outside = {"west": centre[0] < x0, "east": centre[0] > x1,
                       "south": centre[1] < y0, "north": centre[1] > y1}[row["edge"]]
            if along and outside:
                found.append(centre)
        if len(found) != 1:
            fail("%s has %d bond pads outside it" % (row["name"], len(found)))
        row["bond"] = found[0]
    return True


def reserved_region(layout):
    boxes = {}
    for layer, box in layout["blockages"]:
        boxes.setdefault(box, set()).add(layer)
    wanted = {"Metal%d" % index for index in range(1, 6)}
    found = [box for box, layers in boxes.items() if wanted <= layers]
    if len(found) != 1:
        fail("%d boxes are blocked on Metal1 to Metal5, not one" % len(found))
    return found[0]


def out_to_edge(box, edge, die):
    reach = list(box)
    side = {"west": 0, "south": 1, "east": 2, "north": 3}[edge]
    reach[side] = die[side]
    return reach


def pad_currents(run, net, pads, core_milliamps):
    path = os.path.join(run, "ir", net + ".current.csv")
    if not os.path.exists(path):
        fail("no current table %s" % path)
    currents = {name: 0.0 for name in pads}
    segments = 0
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if not header or header[-1].strip() != "Current" or len(header) != 7:
            fail("%s does not start with the seven columns of a current table" % path)
        for line, row in enumerate(reader, 2):
            try:
                a = (float(row[1]), float(row[2]))
                b = (float(row[4]), float(row[5]))
                amps = float(row[6])
            except (IndexError, ValueError):
                fail("%s line %d cannot be read: %s" % (path, line, ",".join(row)))
            segments += 1

            # a segment that crosses the outline of a supply pad carries that pad's current in or out
            for name, box in pads.items():
                inside_a = box[0] <= a[0] <= box[2] and box[1] <= a[1] <= box[3]
                inside_b = box[0] <= b[0] <= box[2] and box[1] <= b[1] <= box[3]
                if inside_a != inside_b:
                    currents[name] += amps * 1000.0
    total = sum(currents.values())
    if abs(total - core_milliamps) > CURRENT_TOLERANCE * core_milliamps:
        fail("%s pads carry %.3f mA, but the core power gives %.3f mA" % (net, total, core_milliamps))
    return currents, segments


def supply_rows(run, sizes, pad_lists):
    report_path = os.path.join(run, "report.json")
    layout_path = os.path.join(run, "layout", "final.def")
    for path in (report_path, layout_path):
        if not os.path.exists(path):
            fail("the run folder has no %s" % os.path.relpath(path, run))
    report = json.load(open(report_path))
    checks = report.get("checks", {})
    if "power" not in checks or "ir" not in checks:
        fail("the run's report has no power or no ir check")
    figures = checks["power"].get("figures", {})
    try:
        power = figures["power_mw"]["value"]
        pad_power = figures["pad_power_mw"]["value"]
    except (KeyError, TypeError):
        fail("the run's power check gives no power_mw or pad_power_mw")
    volts = None
    with open(os.path.join(run, "ir", "VDD.log")) as log:
        for line in log:
            match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                volts = float(match.group(1))
    if not volts:
        fail("the VDD log of the ir check gives no supply voltage")
    core_milliamps = (power - pad_power) / volts
    drops = {item["name"]: item for item in checks["ir"].get("items", [])}

    layout = read_def(layout_path, sizes)
    rows = {row["name"]: row for row in pads_of(layout, pad_lists)}
    result = {"power": power, "pad_power": pad_power, "volts": volts, "core_milliamps": core_milliamps,
              "status": checks["ir"].get("status"), "nets": {}}
    for net in CORE_NETS:
        # each footprint runs out to the die edge, so that current through the bond pad and back is not counted twice
        pads = {name: out_to_edge(row["box"], row["edge"], layout["die"]) for name, row in rows.items()
                if row["port"] == net}
        if not pads:
            fail("the run's layout has no %s pad" % net)
        currents, segments = pad_currents(run, net, pads, core_milliamps)
        drop = drops.get("drop/" + net)
        if drop is None:
            fail("the run's ir check gives no drop for %s" % net)
        result["nets"][net] = {"currents": currents, "segments": segments, "drop": drop,
                               "edges": {name: rows[name]["edge"] for name in pads}}
    result["layout_digest"] = digest(layout_path)
    return result


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend(("     - " + str(cell)).rstrip() for cell in row[1:])
    return lines


def write(out, pad_rows, has_bonds, die_rows, supply, def_path, def_digest, run_name):
    lines = [
        ".. generated by scripts/pinout.py (make pinout), do not edit",
        ".. pads from %s, sha256 %s" % (def_path, def_digest[:12]),
        ".. supply currents from the ir check of %s, on a layout with sha256 %s"
        % (run_name, supply["layout_digest"][:12]),
        "",
        ".. pads-start",
        "",
    ]
    header = ["No.", "Pad", "Port", "Dir", "Edge", "x (um)", "y (um)"]
    if has_bonds:
        header += ["Bond x (um)", "Bond y (um)"]
    rows = []
    for row in pad_rows:
        box = row["box"]
        cells = [row["number"], "``%s``" % row["name"], row["port"], row["direction"], row["edge"],
                 "%.2f" % ((box[0] + box[2]) / 2), "%.2f" % ((box[1] + box[3]) / 2)]
        if has_bonds:
            cells += ["%.2f" % row["bond"][0], "%.2f" % row["bond"][1]]
        rows.append(cells)
    lines += table(header, rows, [6, 26, 14, 8, 8, 10, 10] + ([10, 10] if has_bonds else []))
    lines += ["", "The pads are read from %s (sha256 %s)." % (def_path, def_digest[:12])]
    lines += ["", ".. pads-end", "", ".. die-start", ""]
    lines += table(["Region", "x0 (um)", "y0 (um)", "x1 (um)", "y1 (um)"],
                   [[name] + ["%.2f" % value for value in box] for name, box in die_rows], [40, 15, 15, 15, 15])
    lines += ["", ".. die-end", "", ".. supply-start", ""]
    rows = []
    for net in CORE_NETS:
        data = supply["nets"][net]
        total = sum(data["currents"].values())
        for name in sorted(data["currents"], key=lambda name: -data["currents"][name]):
            amps = data["currents"][name]
            rows.append(["``%s``" % name, net, data["edges"][name], "%.2f" % amps, "%.1f" % (100.0 * amps / total)])
        rows.append(["All six", net, "", "%.2f" % total, "100.0"])
    lines += table(["Pad", "Net", "Edge", "Current (mA)", "Share (%)"], rows, [30, 10, 10, 15, 15])
    drops = {}
    for net in CORE_NETS:
        match = re.match(r"\s*([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", supply["nets"][net]["drop"]["text"])
        if not match:
            fail("cannot read the %s drop of the ir check: %s" % (net, supply["nets"][net]["drop"]["text"]))
        drops[net] = [float(value) for value in match.groups()]
    verdicts = {"pass": "passed", "fail": "failed"}
    if supply["status"] not in verdicts:
        fail("the ir check of the run ended as %s" % supply["status"])
    verdict = verdicts[supply["status"]]
    lines += [
        "",
        "The currents come from sign-off's ir check in %s. Its core power is %.2f mW less %.2f mW in the pads,"
        % (run_name, supply["power"], supply["pad_power"]),
        "%.2f mW, which at %.2f V gives %.2f mA. The check %s with a worst static drop of %.3f%% (%.2f mV) on VDD"
        % (supply["power"] - supply["pad_power"], supply["volts"], supply["core_milliamps"], verdict,
           drops["VDD"][0], drops["VDD"][2]),
        "and %.3f%% (%.2f mV) on VSS against its limit of %.1f%%."
        % (drops["VSS"][0], drops["VSS"][2], drops["VDD"][1]),
        "",
        ".. supply-end",
    ]
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--run-name", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_path, arguments.pads] + arguments.lef:
        if not os.path.exists(path):
            fail("no file %s" % path)
    sizes = read_sizes(arguments.lef)
    pad_lists = read_pad_lists(arguments.pads)

    layout = read_def(arguments.def_path, sizes)
    pad_rows = pads_of(layout, pad_lists)
    has_bonds = add_bond_pads(pad_rows, layout)
    if not layout["rows"]:
        fail("%s has no rows" % arguments.def_path)
    reserved = reserved_region(layout)
    # rows stop short of the reserved corner, so the core's top right corner is taken from the reserved region
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]), reserved[2], reserved[3])
    die_rows = [("Die", layout["die"]), ("Core", core), ("Reserved north-east corner", reserved)]

    supply = supply_rows(arguments.run, sizes, pad_lists)
    write(arguments.out, pad_rows, has_bonds, die_rows, supply, arguments.def_path,
          digest(arguments.def_path), arguments.run_name)
    counts = {edge: sum(1 for row in pad_rows if row["edge"] == edge) for edge in EDGES}
    print("pinout: %d pads (%s), bond pads %s, written to %s"
          % (len(pad_rows), ", ".join("%s %d" % item for item in counts.items()),
             "listed" if has_bonds else "not in the layout", arguments.out))
    for net in CORE_NETS:
        data = supply["nets"][net]
        print("pinout: %s %.3f mA over %d segments against %.3f mA from the core power"
              % (net, sum(data["currents"].values()), data["segments"], supply["core_milliamps"]))


if __name__ == "__main__":
    main()
