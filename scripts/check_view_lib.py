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


def view_value(tables, templates, condition, kind, edge):
    slew, load = condition
    table_name = f"{edge}_constraint" if kind in ("setup", "hold") else f"cell_{edge}"
    if table_name not in tables:
        return None, table_name
    # the view puts the load of an output's net, the bond pad's plate, into the pin, and a user adds it to the load
    point = {
        "related_pin_transition": slew,
        "constrained_pin_transition": slew,
        "input_net_transition": slew,
        "total_output_net_capacitance": load + tables["capacitance"],
    }
    return lookup(tables[table_name], templates, point), table_name


def report(title, worst, shifts=None):
    print(title)
    heading = f"{'condition':<10} {'kind':<10} {'worst difference':>17}  {'pin':<22}"
    print((heading + (f" {'extraction shift':>17}  pin" if shifts is not None else "")).rstrip())
    for group, (difference, where) in sorted(worst.items()):
        line = f"{group[0]:<10} {group[1]:<10} {difference * 1000:14.2f} ps  {where:<22}"
        if shifts is not None and group in shifts:
            line += f" {shifts[group][0] * 1000:14.2f} ps  {shifts[group][1]}"
        print(line.rstrip())


def keep_worst(worst, group, difference, where):
    if group not in worst or abs(difference) > abs(worst[group][0]):
        worst[group] = (difference, where)


def main():
    liberty_path, times_path, corner = sys.argv[1:4]
    timer = f", in {sys.argv[4]}" if len(sys.argv) > 4 else ""
    failures = []

    library = next(group for group in parse(open(liberty_path).read()).groups if group.kind == "library")
    raw = open(liberty_path).read()
    # the writer puts the early arcs in the groups with an sdf_cond, and says so in the library's comment
    if "Early times stand in the groups with an sdf_cond" not in raw:
        failures.append("the view does not say where its early arcs stand")
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cell = next(group for group in library.groups if group.kind == "cell")

    # values of the timer, by the parasitics that they were timed on
    clock_ports = []
    conditions = {}
    measured = {}
    source = "view"
    for line in open(times_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "clock_ports":
            clock_ports = fields[1:]
        elif fields[0] == "parasitics":
            source = fields[1]
            measured.setdefault(source, {})
        elif fields[0] == "condition":
            conditions[fields[1]] = (float(fields[2]), float(fields[3]))
            current = fields[1]
        elif fields[0] == "value":
            kind, pin, related, edge, value = fields[1:6]
            measured.setdefault(source, {})[(current, kind, pin, related, edge)] = float(value)
        else:
            failures.append(f"unparsed line of the timer: {line.strip()}")
    if not conditions or not measured.get("view"):
        failures.append("the timer gave no values on the view's parasitics")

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

    for source, values in sorted(measured.items()):
        timer_arcs = {(kind, pin, related) for (_, kind, pin, related, _) in values}
        for key in sorted(timer_arcs - set(arcs)):
            failures.append(f"timer path on the {source} parasitics without an arc in the view: %s %s from %s" % key)
        for key in sorted(set(arcs) - timer_arcs):
            failures.append(f"arc of the view without a timer path on the {source} parasitics: %s %s from %s" % key)

    # values on the view's own parasitics, each within the bound
    worst = {}
    compared = 0
    views = {}
    for (condition, kind, pin, related, edge), value in sorted(measured.get("view", {}).items()):
        tables = arcs.get((kind, pin, related))
        if tables is None:
            continue
        view, table_name = view_value(tables, templates, conditions[condition], kind, edge)
        if view is None:
            failures.append(f"{pin}: {kind} arc from {related} has no {table_name} table")
            continue
        views[(condition, kind, pin, related, edge)] = view
        difference = view - value
        compared += 1
        limit = max(ABSOLUTE, RELATIVE * abs(value))
        if abs(difference) > limit:
            failures.append(f"{condition}: {pin} {kind} {edge} from {related}: view {view:.4f} ns, "
                            f"timer {value:.4f} ns")
        keep_worst(worst, (condition, kind), difference, f"{pin} {edge}")

    print(f"timing view {liberty_path} at {corner}{timer}")
    print(f"{len(arcs)} arcs on data pins, {skipped} clock arcs not compared, {compared} values compared")
    report("on the view's parasitics", worst)

    # on sign-off's parasitics a value also moves by the shift that the other extraction gives in the same timer
    if "signoff" in measured:
        worst = {}
        shifts = {}
        for key, value in sorted(measured["signoff"].items()):
            if key not in views or key not in measured["view"]:
                continue
            condition, kind, pin, related, edge = key
            keep_worst(worst, (condition, kind), views[key] - value, f"{pin} {edge}")
            keep_worst(shifts, (condition, kind), value - measured["view"][key], f"{pin} {edge}")
        report("on sign-off's parasitics", worst, shifts)

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if compared == 0:
        print("FAIL nothing was compared")
        failures.append("nothing compared")
    print("view_lib PASS" if not failures else "view_lib FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
