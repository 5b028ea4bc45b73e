#!/usr/bin/env python3
import re
import sys
from collections import Counter

# orientation of a placed shape, as DEF gives it: (x, y) goes to the pair below
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    units = None
    die = None
    section = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                section.append(line)
    if units is None or die is None or not section:
        raise ValueError(f"{path} lacks its units, die area or pins")

    pins = {}
    for statement in " ".join(section).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"unparsed pin statement in {path}: {statement.strip()[:80]}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        pending = []
        position = 2
        while position < len(words):
            word = words[position]
            if word != "+":
                raise ValueError(f"unparsed pin {name} in {path} at {word}")
            keyword = words[position + 1]
            position += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword != "NET":
                    pin[keyword.lower()] = words[position]
                position += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                pending = []
            elif keyword == "LAYER":
                layer = words[position]
                numbers = [int(value) for value in words[position + 2:position + 4] + words[position + 6:position + 8]]
                if words[position + 1] != "(" or words[position + 5] != "(":
                    raise ValueError(f"unparsed layer shape of pin {name} in {path}")
                pending.append((layer, numbers))
                position += 9
            elif keyword in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[position + 1]), int(words[position + 2])
                orient = words[position + 4]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)]
                    xs = sorted(corner[0] + x - die[0] for corner in corners)
                    ys = sorted(corner[1] + y - die[1] for corner in corners)
                    pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
                pending = []
                position += 5
            else:
                raise ValueError(f"pin {name} in {path} has {keyword}, which this check does not read")
        if pending:
            raise ValueError(f"pin {name} in {path} has a shape without a place")
        pins[name] = pin
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return units, size, pins


def lef_pins(path, units):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if "POLYGON" in body:
            raise ValueError(f"pin {name} in {path} has a polygon, which this check does not read")
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = [round(float(value) * units) for value in words[1:5]]
                shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]),
                                       max(box[0], box[2]), max(box[1], box[3]))))
        pins[name] = {"direction": direction and direction.group(1), "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    lef_path, def_path = sys.argv[1:3]
    failures = []
    units, die_size, layout = def_pins(def_path)
    lef_size, view = lef_pins(lef_path, units)

    if any(abs(a - b) * units > 0.5 for a, b in zip(lef_size, die_size)):
        failures.append(f"size {lef_size[0]} x {lef_size[1]} um against the die's {die_size[0]} x {die_size[1]} um")
    for name in sorted(set(layout) - set(view)):
        failures.append(f"pin {name} of the layout is missing from the view")
    for name in sorted(set(view) - set(layout)):
        failures.append(f"pin {name} of the view is not in the layout")

    shapes = 0
    for name in sorted(set(layout) & set(view)):
        wanted = layout[name]
        given = view[name]
        if (wanted["direction"] or "").upper() != (given["direction"] or "").upper():
            failures.append(f"pin {name} is {given['direction']} in the view and {wanted['direction']} in the layout")
        if wanted["use"] != given["use"]:
            failures.append(f"pin {name} has use {given['use']} in the view and {wanted['use']} in the layout")
        missing = Counter(wanted["shapes"]) - Counter(given["shapes"])
        extra = Counter(given["shapes"]) - Counter(wanted["shapes"])
        for layer, box in missing:
            failures.append(f"pin {name}: {layer} {[value / units for value in box]} of the layout is not in the view")
        for layer, box in extra:
            failures.append(f"pin {name}: {layer} {[value / units for value in box]} of the view is not in the layout")
        shapes += len(wanted["shapes"])

    layers = Counter(layer for pin in layout.values() for layer, _ in pin["shapes"])
    print(f"abstract {lef_path} against {def_path}")
    print(f"size {lef_size[0]} x {lef_size[1]} um, die {die_size[0]} x {die_size[1]} um")
    print(f"{len(view)} pins in the view, {len(layout)} in the layout, {shapes} shapes compared")
    print("layout shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if shapes == 0:
        failures.append("no shapes")
        print("FAIL no pin shapes were compared")
    print("view_lef PASS" if not failures else "view_lef FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        print("view_lef FAIL")
        sys.exit(1)
