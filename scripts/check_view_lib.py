#!/usr/bin/env python3
import re
import sys
from bisect import bisect_right

# a value passes within 0.5% or 5 ps of the timer's: on the tables' points the two agree to 0.01 ps, linear
# interpolation between points of a curved constraint table costs up to 4.3 ps at 0.3 ns of slew, and a delay read
# between the load points that the view writer keeps costs up to 8 ps of about 9 ns
RELATIVE = 0.005
ABSOLUTE = 0.005

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')

KINDS = {
    "setup_rising": "setup",
    "recovery_rising": "setup",
    "hold_rising": "hold",
    "removal_rising": "hold",
    "rising_edge": "delay",
}
CLOCK_ONLY = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    items = tokens(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while items[position] != ")":
            if items[position] != ",":
                values.append(items[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(items):
            name = items[position]
            if name == "}":
                position += 1
                return group
            position += 1
            following = items[position]
            if following == ":":
                position += 1
                value = []
                while items[position] != ";":
                    value.append(items[position].strip('"'))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif following == "(":
                values = arguments()
                if items[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    if items[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ValueError(f"unparsed Liberty near token {position}: {name} {following}")
        return group

    return body(Group("file", []))


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        else:
            yield from pins(child)


def lookup(table, templates, point):
    name = table.args[0] if table.args else "scalar"
    values = [numbers(row) for row in table.complex["values"][0]]
    if name == "scalar":
        return values[0][0]
    template = templates[name]
    variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
    indices = []
    for number in (1, 2):
        key = f"index_{number}"
        if key in table.complex:
            indices.append(numbers(table.complex[key][0][0]))
        elif key in template.complex:
            indices.append(numbers(template.complex[key][0][0]))
    coordinates = [point[variable] for variable in variables[:len(indices)]]

    def segment(index, x):
        if len(index) == 1:
            return 0, 0, 0.0
        low = min(max(bisect_right(index, x) - 1, 0), len(index) - 2)
        return low, low + 1, (x - index[low]) / (index[low + 1] - index[low])

    if len(indices) == 1:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        low, high, weight = segment(indices[0], coordinates[0])
        return row[low] + weight * (row[high] - row[low])
    low1, high1, weight1 = segment(indices[0], coordinates[0])
    low2, high2, weight2 = segment(indices[1], coordinates[1])
    top = values[low1][low2] + weight2 * (values[low1][high2] - values[low1][low2])
    bottom = values[high1][low2] + weight2 * (values[high1][high2] - values[high1][low2])
    return top + weight1 * (bottom - top)


def main():
    liberty_path, times_path, corner = sys.argv[1:4]
    failures = []

    library = next(group for group in parse(open(liberty_path).read()).groups if group.kind == "library")
    raw = open(liberty_path).read()
    # the writer puts the early arcs in the groups with an sdf_cond, and says so in the library's comment
    if "Early times stand in the groups with an sdf_cond" not in raw:
        failures.append("the view does not say where its early arcs stand")
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cell = next(group for group in library.groups if group.kind == "cell")

    clock_ports = []
    conditions = []
    measured = {}
    for line in open(times_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "clock_ports":
            clock_ports = fields[1:]
        elif fields[0] == "condition":
            if fields[1] not in (name for name, _, _ in conditions):
                conditions.append((fields[1], float(fields[2]), float(fields[3])))
            current = fields[1]
        elif fields[0] == "value":
            kind, pin, related, edge, value = fields[1:6]
            measured[(current, kind, pin, related, edge)] = float(value)
        else:
            failures.append(f"unparsed line of the timer: {line.strip()}")
    if not conditions or not measured:
        failures.append("the timer gave no values")

    # arcs of the view on data pins
    arcs = {}
    skipped = 0
    for pin in pins(cell):
        name = pin.args[0]
        for timing in (group for group in pin.groups if group.kind == "timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if name in clock_ports or timing_type in CLOCK_ONLY:
                skipped += 1
                continue
            if timing_type not in KINDS:
                failures.append(f"{name}: arc {timing_type} from {related} has no counterpart in the check")
                continue
            kind = KINDS[timing_type]
            if kind == "delay":
                kind = "delay_min" if "sdf_cond" in timing.attributes else "delay_max"
            key = (kind, name, related)
            if key in arcs:
                failures.append(f"{name}: two {kind} arcs from {related}")
            arcs[key] = {group.kind: group for group in timing.groups}
            arcs[key]["capacitance"] = float(pin.attributes.get("capacitance", "0"))

    timer_arcs = {(kind, pin, related) for (_, kind, pin, related, _) in measured}
    for key in sorted(timer_arcs - set(arcs)):
        failures.append("timer path without an arc in the view: %s %s from %s" % key)
    for key in sorted(set(arcs) - timer_arcs):
        failures.append("arc of the view without a timer path: %s %s from %s" % key)

    # values at each condition
    worst = {}
    compared = 0
    for (condition, kind, pin, related, edge), value in sorted(measured.items()):
        tables = arcs.get((kind, pin, related))
        if tables is None:
            continue
        slew, load = next((s, l) for name, s, l in conditions if name == condition)
        table_name = f"{edge}_constraint" if kind in ("setup", "hold") else f"cell_{edge}"
        if table_name not in tables:
            failures.append(f"{pin}: {kind} arc from {related} has no {table_name} table")
            continue
        # the view puts the load of an output's net, the bond pad's plate, into the pin, and a user adds it to the load
        point = {
            "related_pin_transition": slew,
            "constrained_pin_transition": slew,
            "input_net_transition": slew,
            "total_output_net_capacitance": load + tables["capacitance"],
        }
        view = lookup(tables[table_name], templates, point)
        difference = view - value
        compared += 1
        limit = max(ABSOLUTE, RELATIVE * abs(value))
        if abs(difference) > limit:
            failures.append(f"{condition}: {pin} {kind} {edge} from {related}: view {view:.4f} ns, "
                            f"timer {value:.4f} ns")
        group = (condition, kind)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, f"{pin} {edge}")

    print(f"timing view {liberty_path} at {corner}")
    print(f"{len(arcs)} arcs on data pins, {skipped} clock arcs not compared, {compared} values compared")
    print(f"{'condition':<10} {'kind':<10} {'worst difference':>17}  pin")
    for (condition, kind), (difference, where) in sorted(worst.items()):
        print(f"{condition:<10} {kind:<10} {difference * 1000:14.2f} ps  {where}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if compared == 0:
        print("FAIL nothing was compared")
        failures.append("nothing compared")
    print("view_lib PASS" if not failures else "view_lib FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
