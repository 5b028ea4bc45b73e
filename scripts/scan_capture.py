#!/usr/bin/env python3
import random
import re
import sys

CHAINS = 4
SEED = 2026
FLOP = re.compile(r"^(\s*)(sg13g2_dfrbpq_[12])(\s+)(\\\S+ |\S+)(\s*\()", re.M)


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


def write_pattern(path, bits):
    with open(path, "w") as handle:
        for cycle in range(len(bits[0])):
            handle.write("".join(str(bits[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")


def prepare(map_path, synth_path, folder):
    lengths, flops = read_map(map_path)
    if sorted(lengths) != list(range(CHAINS)) or min(lengths.values()) <= 0:
        print(f"FAIL the chain map has lengths {lengths}")
        return 1
    cycles = max(lengths.values())
    generator = random.Random(SEED)
    load = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    following = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    write_pattern(f"{folder}/load.mem", load)
    write_pattern(f"{folder}/next.mem", following)

    # the state that the load leaves in each register of the final netlist
    state = {flop["name"]: load[flop["chain"]][cycles - flop["depth"]] ^ flop["from_input"] for flop in flops}

    # the synthesized netlist with each register made loadable, numbered in the order of the file
    text = open(synth_path).read()
    names = []

    def number(match):
        names.append(match.group(4).strip().lstrip("\\"))
        return f"{match.group(1)}scan_capture_flop #(.INDEX({len(names) - 1})){match.group(3)}{match.group(4)}{match.group(5)}"

    text = FLOP.sub(number, text)
    failures = []
    others = sorted(set(re.findall(r"^\s*(sg13g2_\w*df\w*|sg13g2_\w*dl\w*)\s", text, re.M)))
    if others:
        failures.append(f"the synthesized netlist has registers of kinds {others}, which the reference cannot load")
    missing = sorted(set(state) - set(names))
    extra = sorted(set(names) - set(state))
    if missing:
        failures.append(f"{len(missing)} chained registers are not in the synthesized netlist, such as {missing[0]}")
    if extra:
        failures.append(f"{len(extra)} registers of the synthesized netlist are on no chain, such as {extra[0]}")
    with open(f"{folder}/reference.v", "w") as handle:
        handle.write(text)
    with open(f"{folder}/reference_state.mem", "w") as handle:
        for name in names:
            handle.write(f"{state.get(name, 0)}\n")
    with open(f"{folder}/reference_names.txt", "w") as handle:
        handle.write("\n".join(names) + "\n")
    with open(f"{folder}/plusargs", "w") as handle:
        handle.write(f"+cycles={cycles} +registers={len(names)}\n")

    print(f"{len(flops)} chained registers, {len(names)} in the synthesized netlist, {cycles} cycles a load")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def compare(map_path, folder):
    lengths, flops = read_map(map_path)
    cycles = max(lengths.values())
    names = open(f"{folder}/reference_names.txt").read().split()
    captured = dict(zip(names, open(f"{folder}/reference_captured.txt").read().split()))
    loaded = dict(zip(names, open(f"{folder}/reference_state.mem").read().split()))
    if len(captured) != len(names):
        print(f"FAIL the reference gave {len(captured)} of {len(names)} registers")
        return 1
    following = [line.strip() for line in open(f"{folder}/next.mem")]
    unload = [line.strip() for line in open(f"{folder}/unload.txt")]
    if len(unload) != 2 * cycles:
        print(f"FAIL the netlist run unloaded {len(unload)} cycles, not {2 * cycles}")
        return 1

    def out(chain, cycle):
        return unload[cycle][CHAINS - 1 - chain].lower()

    failures = []
    rows = []
    for chain in range(CHAINS):
        length = lengths[chain]
        by_depth = {flop["depth"]: flop for flop in flops if flop["chain"] == chain and flop["phase"] == 0}
        hidden = sum(1 for flop in flops if flop["chain"] == chain and flop["phase"] != 0)
        compared = unknown = wrong = changed = 0
        first = ""
        for cycle in range(length):
            flop = by_depth.get(length - cycle)
            if flop is None:
                failures.append(f"chain {chain} has no register at depth {length - cycle}")
                continue
            expected = captured[flop["name"]]
            if expected not in "01":
                unknown += 1
                continue
            compared += 1
            changed += expected != loaded[flop["name"]]
            if out(chain, cycle) != str(int(expected) ^ flop["to_output"]):
                wrong += 1
                first = first or f"{flop['name']} gave {out(chain, cycle)} for {expected}"

        # the next pattern follows the captured bits out unchanged
        shifted = shift_wrong = 0
        for cycle in range(length, 2 * cycles):
            if cycle - length >= cycles:
                break
            shifted += 1
            bit = following[cycle - length][CHAINS - 1 - chain]
            if out(chain, cycle) != bit:
                shift_wrong += 1
        rows.append((chain, length, compared, changed, unknown, hidden, wrong, shifted, shift_wrong))
        if wrong:
            failures.append(f"chain {chain}: {wrong} captured bits differ, first {first}")
        if shift_wrong or shifted < cycles - 1:
            failures.append(f"chain {chain}: {shift_wrong} of {shifted} shifted bits differ")
        if compared < length // 2:
            failures.append(f"chain {chain}: only {compared} of {length} captured bits are known in the reference")

    print(f"{'chain':>5} {'length':>7} {'captured':>9} {'changed':>8} {'unknown':>8} {'hidden':>7} {'differ':>7} "
          f"{'shifted':>8} {'differ':>7}")
    for row in rows:
        print("".join(f"{value:>{width}}" for value, width in zip(row, (5, 8, 10, 9, 9, 8, 8, 9, 8))))
    for failure in failures:
        print(f"FAIL {failure}")
    print("scan_capture PASS" if not failures else "scan_capture FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1] == "prepare":
        sys.exit(prepare(*sys.argv[2:5]))
    sys.exit(compare(*sys.argv[2:4]))
