#!/usr/bin/env python3
import re
import sys
from collections import Counter

GROUPS = [
    ("clocks", ("create_clock", "create_generated_clock", "set_propagated_clock", "set_clock_uncertainty",
                "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense")),
    ("port delays", ("set_input_delay", "set_output_delay")),
    ("loads and drivers", ("set_load", "set_driving_cell", "set_drive", "set_input_transition")),
    ("case analysis", ("set_case_analysis", "set_disable_timing", "set_logic_zero", "set_logic_one")),
    ("exceptions", ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")),
    ("derates", ("set_timing_derate",)),
    ("limits", ("set_max_transition", "set_max_capacitance", "set_max_fanout")),
    ("design", ("current_design",)),
]


def statements(path):
    text = open(path).read().replace("\\\n", " ")
    result = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        result.append(" ".join(line.split()))
    return result


def grouped(lines, failures, side):
    groups = {name: Counter() for name, _ in GROUPS}
    for line in lines:
        command = line.split()[0]
        name = next((name for name, commands in GROUPS if command in commands), None)
        if name is None:
            failures.append(f"the {side} has {command}, which this check does not group")
            continue
        groups[name][line] += 1
    return groups


def main():
    mode, reference_path, view_path = sys.argv[1:4]
    failures = []
    reference = grouped(statements(reference_path), failures, "signed-off constraints")
    view = grouped(statements(view_path), failures, "view")
    if not reference["clocks"]:
        failures.append("the signed-off constraints as read give no clock")

    print(f"mode {mode}: {view_path} against {reference_path}")
    print(f"{'group':<18} {'signed-off':>10} {'view':>6} {'differ':>7}")
    for name, _ in GROUPS:
        missing = reference[name] - view[name]
        extra = view[name] - reference[name]
        print(f"{name:<18} {sum(reference[name].values()):>10} {sum(view[name].values()):>6} "
              f"{sum(missing.values()) + sum(extra.values()):>7}")
        for line in list(missing)[:5]:
            failures.append(f"{name}: missing from the view: {line[:120]}")
        for line in list(extra)[:5]:
            failures.append(f"{name}: only in the view: {line[:120]}")

    for line in reference["clocks"]:
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            print(f"clock {match.group(1)} period {float(match.group(2)):g} ns")
    for failure in failures:
        print(f"FAIL {failure}")
    print("view_sdc PASS" if not failures else "view_sdc FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
