#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CHAINS = 4

# cells that pass the shift data or the clock straight through, and whether they invert it
THROUGH = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*"), "A", ("X",), False),
    (re.compile(r"sg13g2_inv_\w+"), "A", ("Y",), True),
]


def parse(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    drivers = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            drivers[left.strip()] = ("assign", right.strip())
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, pins = match.groups()
        connections = {}
        # an escaped bus name keeps its bit apart, as in \bus [7], and a bus pin takes a list, highest bit first
        single = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s+(?:\[\d+\])?|[^(){}\s]*)\s*\)", pins)
        buses = re.findall(r"\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)", pins)
        if len(single) + len(buses) != len(re.findall(r"\.\w+\s*\(", pins)):
            raise ValueError(f"cannot read every pin of {name} in {path}")
        for pin, net in single:
            connections[pin] = re.sub(r"\s+", "", net)
        for pin, nets in buses:
            bits = [re.sub(r"\s+", "", net) for net in nets.split(",")]
            for index, net in enumerate(bits):
                connections[f"{pin}[{len(bits) - 1 - index}]"] = net
        instances[name] = (master, connections)
    return instances


def output_pins(master, connections):
    outputs = []
    for pattern, _, pins, _ in THROUGH:
        if pattern.fullmatch(master):
            outputs = list(pins)
    if "SCD" in connections or master.startswith("sg13g2_dllrq"):
        outputs = ["Q", "Q_N"]
    if master == "sg13g2_slgcp_1":
        outputs = ["GCLK"]
    if master.startswith("sg13g2_mux2"):
        outputs = ["X"]
    if master == "sg13g2_IOPadIn":
        outputs = ["p2c"]
    return [pin for pin in outputs if pin in connections]


def main():
    netlist = sys.argv[1]
    plusargs_path = sys.argv[2]
    instances = parse(netlist)

    driver = {}
    for name, (master, connections) in instances.items():
        for pin in output_pins(master, connections):
            driver[connections[pin]] = (name, pin)

    pad_nets = {}
    for chain in range(CHAINS):
        for name in (f"u_pad_scan_in_{chain}", f"\\u_pad_scan_in_{chain}"):
            if name in instances:
                pad_nets[instances[name][1].get("p2c")] = chain
    clock_pad = instances.get("u_pad_clk", (None, {}))[1].get("p2c")

    # clock phase of a cell in shift mode: 0 on the rising edge of clk, 1 behind an odd number of inverters
    def clock_phase(net):
        inverted = 0
        for _ in range(100):
            if net == clock_pad:
                return inverted
            if net not in driver:
                return None
            name, pin = driver[net]
            master, connections = instances[name]
            if master.startswith("sg13g2_inv"):
                inverted ^= 1
                net = connections["A"]
            elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                net = connections["A"]
            elif master == "sg13g2_slgcp_1":
                net = connections["CLK"]
            elif master.startswith("sg13g2_mux2"):
                # test mode selects clk on the A1 input of every clock mux
                net = connections["A1"]
            else:
                return None
        return None

    scan_flops = {name for name, (master, connections) in instances.items() if "SCD" in connections}
    chained = set()
    rows = []
    failures = []
    plusargs = []
    places = []
    for chain in range(CHAINS):
        names = [f"u_pad_scan_out_{chain}", f"\\u_pad_scan_out_{chain}"]
        pad = next((name for name in names if name in instances), None)
        if pad is None:
            failures.append(f"no pad for scan_out[{chain}]")
            rows.append((chain, 0, 0, 0, "no pad", "", ""))
            plusargs += [f"+length{chain}=-1", f"+invert{chain}=0"]
            continue

        # walk back from the output pad to a scan input pad
        net = instances[pad][1].get("c2p")
        elements = []
        last = ""
        inverted = 0
        source = None
        reason = ""
        for _ in range(len(instances)):
            if net in pad_nets:
                source = pad_nets[net]
                break
            if net not in driver:
                reason = f"net {net} has no driver on the chain"
                break
            name, pin = driver[net]
            master, connections = instances[name]
            if name in scan_flops:
                if name in chained:
                    reason = f"{name} is on two chains"
                    break
                chained.add(name)
                last = last or name
                inverted ^= pin == "Q_N"
                elements.append(("flop", clock_phase(connections.get("CLK")), name, inverted))
                net = connections["SCD"]
            elif master.startswith("sg13g2_dllrq"):
                elements.append(("latch", clock_phase(connections.get("GATE_N")), name, inverted))
                net = connections["D"]
            elif any(pattern.fullmatch(master) for pattern, _, _, _ in THROUGH):
                inverted ^= master.startswith("sg13g2_inv")
                net = connections["A"]
            else:
                reason = f"net {net} is driven by {master} {name}"
                break

        # cycles from scan_in to scan_out, in half cycles of clk from the input change after a rising edge
        half = 0
        unknown_clock = 0
        for kind, phase, name, to_output in reversed(elements):
            if phase is None:
                unknown_clock += 1
                phase = 0
            if kind == "flop":
                half += 2 if half % 2 == phase else 1
                # a flop holds the bit that entered this many cycles before, counting the current one
                places.append((chain, (half + 1) // 2, inverted ^ to_output, to_output, phase, name.lstrip("\\")))
            elif (half + phase) % 2 == 0:
                half += 1
        length = half // 2
        flops = sum(1 for element in elements if element[0] == "flop")
        latches = len(elements) - flops

        if source != chain:
            failures.append(f"scan_out[{chain}] traces back to "
                            + (f"scan_in[{source}]" if source is not None else reason))
        if unknown_clock:
            failures.append(f"chain {chain} has {unknown_clock} cells whose clock does not trace to clk")
        start = "scan_in[%s]" % source if source is not None else "broken"
        rows.append((chain, flops, latches, length, start, "inverted" if inverted else "", last.lstrip("\\")))
        plusargs += [f"+length{chain}={length if source is not None else -1}", f"+invert{chain}={int(inverted)}"]

    unchained = scan_flops - chained
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")
    lengths = [row[1] for row in rows]
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain sizes {lengths} differ by more than one flop")

    print(f"scan chains in {netlist}, {len(scan_flops)} scan flops")
    print(f"{'chain':>5} {'flops':>6} {'latches':>8} {'cycles':>7}  {'from':<12} {'':<8}  last")
    for chain, flops, latches, length, start, note, last in rows:
        print(f"{chain:>5} {flops:>6} {latches:>8} {length:>7}  {start:<12} {note:<8}  {last}")
    for failure in failures:
        print(f"FAIL {failure}")

    with open(plusargs_path, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    if len(sys.argv) > 3:
        with open(sys.argv[3], "w") as handle:
            for row in rows:
                handle.write(f"chain {row[0]} {row[3]}\n")
            for chain, depth, from_input, to_output, phase, name in places:
                handle.write(f"flop {chain} {depth} {int(from_input)} {int(to_output)} {phase} {name}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
