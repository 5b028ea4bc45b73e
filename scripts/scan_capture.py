#!/usr/bin/env python3
import glob
import os
import random
import re
import sys

from scan_shift import parse

CHAINS = 4
SEED = 2026
FLOP = re.compile(r"^(\s*)(sg13g2_dfrbpq_[12])(\s+)(\\\S+ |\S+)(\s*\()", re.M)
PLATFORM_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
LIBERTY = [os.path.join(PLATFORM_LIB, "sg13g2_stdcell_slow_1p08V_125C.lib")]
PAD_LIBERTY = [os.path.join(PLATFORM_LIB, "sg13g2_io_slow_1p08V_3p0V_125C.lib")] + sorted(
    glob.glob(os.path.join(PLATFORM_LIB, "RM_IHPSG13_1P_*_slow_1p08V_125C.lib")))


def read_map(path):
    lengths = {}
    flops = []
    for line in open(path):
        fields = line.split()
        if fields[0] == "chain":
            lengths[int(fields[1])] = int(fields[2])
        elif fields[0] == "flop":
            chain, depth, from_input, to_output, phase = (int(value) for value in fields[1:6])
            flops.append({"chain": chain, "depth": depth, "from_input": from_input, "to_output": to_output,
                          "phase": phase, "name": fields[6]})
    return lengths, flops


# each cell's input and output pins, and whether it is a flop, a latch, a clock gate or logic; pads and memories are
# read for their pins alone
def read_liberty(paths, pads=()):
    cells = {}
    for path in list(paths) + list(pads):
        cell = pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                cells[cell] = {"inputs": set(), "outputs": set(), "kind": "other" if path in pads else "logic"}
                continue
            if cell is None:
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(input|output)"?', line)
            if found and pin:
                cells[cell][found.group(1) + "s"].add(pin)
                pin = None
            elif "clock_gating_integrated_cell" in line:
                cells[cell]["kind"] = "gate"
            elif re.match(r"\s*(ff|latch)\s*\(", line) and cells[cell]["kind"] == "logic":
                cells[cell]["kind"] = line.split("(")[0].strip()
    return cells


def is_output(library, master, pin):
    return pin.split("[")[0] in library.get(master, {}).get("outputs", ())


# chained registers that capture a value of an unscanned register: the loads of its outputs are followed through
# logic, latches, clock gates and other unscanned registers to the chained registers
def masks_of(instances, chained, library):
    loads = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if net and not is_output(library, master, pin):
                loads.setdefault(net, []).append((name, pin))

    def outputs(name):
        master, connections = instances[name]
        return [connections[pin] for pin in library[master]["outputs"] if connections.get(pin)]

    sources = sorted(name for name, (master, connections) in instances.items()
                     if library.get(master, {}).get("kind") == "ff" and name.lstrip("\\") not in chained
                     and outputs(name))
    masks = {}
    ends = set()
    seen = set()
    queue = [net for name in sources for net in outputs(name)]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, ()):
            master = instances[name][0]
            bare = name.lstrip("\\")
            if library.get(master, {}).get("kind", "other") == "other":
                ends.add(f"{bare}/{pin}")
            elif bare in chained:
                masks.setdefault(bare, set()).add(pin)
            else:
                queue += outputs(name)
    return [name.lstrip("\\") for name in sources], masks, sorted(ends)


def pattern_lines(bits):
    return ["".join(str(bits[chain][cycle]) for chain in reversed(range(CHAINS))) for cycle in range(len(bits[0]))]


def prepare(map_path, netlist_path, synth_path, folder, count):
    lengths, flops = read_map(map_path)
    if sorted(lengths) != list(range(CHAINS)) or min(lengths.values()) <= 0:
        print(f"FAIL the chain map has lengths {lengths}")
        return 1
    if count < 1:
        print(f"FAIL {count} patterns asked for")
        return 1

    # the captured patterns, then one more that only unloads the last capture
    cycles = max(lengths.values())
    generator = random.Random(SEED)
    patterns = [[[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)] for _ in range(count + 1)]
    with open(f"{folder}/patterns.mem", "w") as handle:
        for bits in patterns:
            handle.write("\n".join(pattern_lines(bits)) + "\n")

    # the synthesized netlist with each register made loadable, numbered in the order of the file
    text = open(synth_path).read()
    names = []

    def number(match):
        names.append(match.group(4).strip().lstrip("\\"))
        return f"{match.group(1)}scan_capture_flop #(.INDEX({len(names) - 1})){match.group(3)}{match.group(4)}{match.group(5)}"

    text = FLOP.sub(number, text)
    chained = {flop["name"] for flop in flops}
    failures = []
    others = sorted(set(re.findall(r"^\s*(sg13g2_\w*df\w*|sg13g2_\w*dl\w*)\s", text, re.M)))
    if others:
        failures.append(f"the synthesized netlist has registers of kinds {others}, which the reference cannot load")
    missing = sorted(chained - set(names))
    if missing:
        failures.append(f"{len(missing)} chained registers are not in the synthesized netlist, such as {missing[0]}")

    # registers off the chains start unknown in both runs, and the chained registers that capture them are masked
    library = read_liberty(LIBERTY, PAD_LIBERTY)
    sources, masks, ends = masks_of(parse(netlist_path), chained, library)
    extra = sorted(set(names) - chained)
    reference_sources, reference_masks, reference_ends = masks_of(parse(synth_path), chained, library)
    if len(extra) != len(sources):
        failures.append(f"{len(extra)} registers of the synthesized netlist are on no chain, against "
                        f"{len(sources)} unscanned registers in use in the netlist, such as {(extra or sources)[0]}")
    if set(masks) != set(reference_masks):
        only = sorted(set(masks) ^ set(reference_masks))
        failures.append(f"the netlist and the reference mask different registers, such as {only[0]}")
    for name, reached in sorted(masks.items()):
        if "SCD" in reached:
            failures.append(f"an unscanned register reaches the scan input of {name}")
    depth_of = {flop["name"]: (flop["chain"], flop["depth"]) for flop in flops}
    print(f"unscanned registers in use: {' '.join(sources) or 'none'}")
    print(f"unscanned registers of the reference: {' '.join(reference_sources) or 'none'}")
    for name in sorted(masks):
        print(f"masked {name} (chain {depth_of[name][0]}, depth {depth_of[name][1]}, "
              f"pin {' '.join(sorted(masks[name]))})")
    if ends or reference_ends:
        print(f"unscanned registers also reach {' '.join(sorted(set(ends) | set(reference_ends)))}")
    with open(f"{folder}/masks.txt", "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(masks)))
    with open(f"{folder}/reference.v", "w") as handle:
        handle.write(text)
    with open(f"{folder}/reference_names.txt", "w") as handle:
        handle.write("\n".join(names) + "\n")

    # the state that each load leaves in the registers of the final netlist
    for index, bits in enumerate(patterns[:count]):
        state = {flop["name"]: bits[flop["chain"]][cycles - flop["depth"]] ^ flop["from_input"] for flop in flops}
        with open(f"{folder}/reference_state_{index}.mem", "w") as handle:
            handle.write("".join(f"{state.get(name, 'x')}\n" for name in names))
    with open(f"{folder}/plusargs", "w") as handle:
        handle.write(f"+cycles={cycles} +registers={len(names)} +patterns={count}\n")

    print(f"{len(flops)} chained registers, {len(names)} in the synthesized netlist, {len(masks)} masked, "
          f"{count} patterns of {cycles} cycles")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def compare(map_path, folder, count):
    lengths, flops = read_map(map_path)
    cycles = max(lengths.values())
    names = open(f"{folder}/reference_names.txt").read().split()
    masks = set(open(f"{folder}/masks.txt").read().split())
    captured = []
    loaded = []
    for index in range(count):
        bits = open(f"{folder}/reference_captured_{index}.txt").read().split()
        if len(bits) != len(names):
            print(f"FAIL the reference of pattern {index} gave {len(bits)} of {len(names)} registers")
            print("scan_capture FAIL")
            return 1
        captured.append(dict(zip(names, bits)))
        loaded.append(dict(zip(names, open(f"{folder}/reference_state_{index}.mem").read().split())))
    last = [line.strip() for line in open(f"{folder}/patterns.mem")][count * cycles:]
    unload = [line.strip() for line in open(f"{folder}/unload.txt")]
    if len(unload) != (count + 1) * cycles:
        print(f"FAIL the netlist run unloaded {len(unload)} cycles, not {(count + 1) * cycles}")
        print("scan_capture FAIL")
        return 1

    def out(chain, cycle):
        return unload[cycle][CHAINS - 1 - chain].lower()

    failures = []
    chain_rows = []
    pattern_rows = [[index, 0, 0, 0, 0] for index in range(count)]
    for chain in range(CHAINS):
        length = lengths[chain]
        by_depth = {flop["depth"]: flop for flop in flops if flop["chain"] == chain and flop["phase"] == 0}
        hidden = sum(1 for flop in flops if flop["chain"] == chain and flop["phase"] != 0)
        masked = sum(1 for flop in by_depth.values() if flop["name"] in masks)
        absent = [depth for depth in range(1, length + 1) if depth not in by_depth]
        if absent:
            failures.append(f"chain {chain} has no register at {len(absent)} depths, the first {absent[0]}")
        totals = [0, 0, 0, 0]
        for index in range(count):
            compared = changed = unknown = wrong = 0
            first = ""
            for cycle in range(length):
                flop = by_depth.get(length - cycle)
                if flop is None or flop["name"] in masks:
                    continue
                expected = captured[index][flop["name"]]
                if expected not in "01":
                    unknown += 1
                    continue
                compared += 1
                changed += expected != loaded[index][flop["name"]]
                bit = out(chain, index * cycles + cycle)
                if bit != str(int(expected) ^ flop["to_output"]):
                    wrong += 1
                    first = first or f"{flop['name']} gave {bit} for {expected}"
            if wrong:
                failures.append(f"chain {chain}, pattern {index}: {wrong} captured bits differ, first {first}")
            if compared < length // 2:
                failures.append(f"chain {chain}, pattern {index}: only {compared} of {length} captured bits "
                                "are known in the reference")
            for column, value in enumerate((compared, changed, unknown, wrong)):
                totals[column] += value
                pattern_rows[index][column + 1] += value

        # the unload pattern follows the last capture out unchanged
        shifted = shift_wrong = 0
        start = (count - 1) * cycles
        for cycle in range(length, min(length + cycles, 2 * cycles)):
            shifted += 1
            if out(chain, start + cycle) != last[cycle - length][CHAINS - 1 - chain]:
                shift_wrong += 1
        if shift_wrong or shifted < cycles - 1:
            failures.append(f"chain {chain}: {shift_wrong} of {shifted} shifted bits differ")
        chain_rows.append((chain, length, *totals[:3], hidden, masked, totals[3], shifted, shift_wrong))

    print(f"{'pattern':>7} {'compared':>9} {'changed':>8} {'unknown':>8} {'differ':>7}")
    pattern_rows.append(["all"] + [sum(row[column] for row in pattern_rows) for column in range(1, 5)])
    for row in pattern_rows:
        print("".join(f"{value:>{width}}" for value, width in zip(row, (7, 10, 9, 9, 8))))
    print(f"{'chain':>5} {'length':>7} {'compared':>9} {'changed':>8} {'unknown':>8} {'hidden':>7} {'masked':>7} "
          f"{'differ':>7} {'shifted':>8} {'differ':>7}")
    for row in chain_rows:
        print("".join(f"{value:>{width}}" for value, width in zip(row, (5, 8, 10, 9, 9, 8, 8, 8, 9, 8))))
    for failure in failures:
        print(f"FAIL {failure}")
    print("scan_capture PASS" if not failures else "scan_capture FAIL")
    return 1 if failures else 0


# stuck-at sites (every input and output pin of a standard cell) that a single capture can no longer test because
# the pin is observed only at masked registers, or its net is driven only from unscanned registers
def coverage(map_path, netlist_path, sites_path=None):
    lengths, flops = read_map(map_path)
    chained = {flop["name"] for flop in flops}
    library = read_liberty(LIBERTY, PAD_LIBERTY)
    try:
        instances = parse(netlist_path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    cells = {name: master for name, (master, connections) in instances.items()
             if library.get(master, {}).get("kind", "other") != "other"}
    if not cells or not chained:
        print(f"FAIL no standard cell or no chained register in {netlist_path}")
        return 1
    sources, masks, ends = masks_of(instances, chained, library)
    unscanned = {f"\\{name}" for name in sources} | set(sources)

    drivers = {}
    loads = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if net:
                (drivers if is_output(library, master, pin) else loads).setdefault(net, []).append((name, pin))

    def kind(name):
        master = cells.get(name)
        if master is None:
            return "other"
        if library[master]["kind"] == "ff":
            return "unscanned" if name in unscanned else "chained"
        return "logic"

    def ends_at(name, pin):
        bare = name.lstrip("\\")
        if kind(name) == "chained":
            return "masked" if pin in masks.get(bare, ()) else "observed"
        return "observed" if kind(name) == "other" else None

    # nets from which an observed or a masked end is reached, walking back through logic and unscanned registers
    def reach(target):
        reached = set()
        queue = [net for net, pins in loads.items() if any(ends_at(name, pin) == target for name, pin in pins)]
        while queue:
            net = queue.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in drivers.get(net, ()):
                if kind(name) in ("logic", "unscanned"):
                    master, connections = instances[name]
                    queue += [connections[input_pin] for input_pin in library[master]["inputs"]
                              if connections.get(input_pin)]
        return reached

    observed = reach("observed")
    masked = reach("masked")

    # nets driven from a chained register, a pad, a memory or a top port, and nets driven from unscanned registers
    def spread(starts):
        reached = set()
        queue = list(starts)
        while queue:
            net = queue.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in loads.get(net, ()):
                if kind(name) == "logic":
                    master, connections = instances[name]
                    queue += [connections[output_pin] for output_pin in library[master]["outputs"]
                              if connections.get(output_pin)]
        return reached

    controlled = spread([net for net in loads if not drivers.get(net)]
                        + [net for net, pins in drivers.items() if any(kind(name) in ("chained", "other")
                                                                      for name, pin in pins)])
    from_unscanned = spread([net for net, pins in drivers.items() if any(kind(name) == "unscanned"
                                                                        for name, pin in pins)])

    sites = 0
    lost = {"observe": 0, "control": 0, "either": 0}
    spare_sites = 0
    lost_cells = set()
    listed = []
    for name, master in cells.items():
        inputs = library[master]["inputs"]
        outputs = library[master]["outputs"]
        connections = instances[name][1]
        output_nets = [connections[pin] for pin in outputs if connections.get(pin)]
        for pin in sorted(inputs | outputs):
            sites += 1
            net = connections.get(pin)
            if not net:
                continue
            if pin in outputs:
                seen, dropped = net in observed, net in masked
            elif kind(name) in ("logic", "unscanned"):
                seen = any(output in observed for output in output_nets)
                dropped = any(output in masked for output in output_nets)
            else:
                seen, dropped = ends_at(name, pin) == "observed", ends_at(name, pin) == "masked"
            unobserved = dropped and not seen
            uncontrolled = net in from_unscanned and net not in controlled
            lost["observe"] += unobserved
            lost["control"] += uncontrolled
            if unobserved or uncontrolled:
                bare = name.lstrip("\\")
                listed.append(f"{bare} {master} {pin} {net}"
                              f"{' unobserved' if unobserved else ''}{' uncontrolled' if uncontrolled else ''}\n")
                lost["either"] += 1
                lost_cells.add(name)
                spare_sites += name.startswith("spare_")

    pinned = sum(1 for master in cells.values() if library[master]["inputs"] or library[master]["outputs"])
    print(f"fault sites in {netlist_path}: {pinned} standard cells with pins, {sites} pins, {2 * sites} stuck-at faults")
    print(f"unscanned registers in use: {' '.join(sources) or 'none'}")
    for name in sorted(masks):
        print(f"masked {name}")
    print(f"{'sites no longer tested':<40} {'pins':>6} {'faults':>7} {'share':>8}")
    for label, count in (("observed only at masked registers", lost["observe"]),
                         ("controlled only from unscanned registers", lost["control"]),
                         ("either", lost["either"]),
                         ("  on used spare cells", spare_sites),
                         ("  on other cells", lost["either"] - spare_sites)):
        print(f"{label:<40} {count:>6} {2 * count:>7} {100 * count / sites:>7.3f}%")
    print(f"cells with such a site: {len(lost_cells)}, of which spare cells "
          f"{sum(1 for name in lost_cells if name.startswith('spare_'))}")
    if sites_path:
        with open(sites_path, "w") as handle:
            handle.writelines(listed)
    return 0


if __name__ == "__main__":
    if sys.argv[1] == "prepare":
        sys.exit(prepare(*sys.argv[2:6], int(sys.argv[6])))
    if sys.argv[1] == "coverage":
        sys.exit(coverage(*sys.argv[2:5]))
    sys.exit(compare(*sys.argv[2:4], int(sys.argv[4])))
