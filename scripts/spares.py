import argparse
import glob
import math
import os
import re
import sys

platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/ihp-sg13g2')
parser = argparse.ArgumentParser()
parser.add_argument('def_file')
parser.add_argument('--bound', type=float, required=True)
parser.add_argument('--groups', default='flow/spares.tcl')
parser.add_argument('--lef', nargs='+', default=[os.path.join(platform, 'lef', name) for name in
                                                ('sg13g2_stdcell.lef', 'sg13g2_io.lef', 'bondpad_70x70.lef')]
                    + sorted(glob.glob(os.path.join(platform, 'lef/RM_IHPSG13_*.lef'))))
parser.add_argument('--liberty', default=os.path.join(platform, 'lib/sg13g2_stdcell_slow_1p08V_125C.lib'))
args = parser.parse_args()


def fail(message):
    print(f'spares FAIL: {message}')
    sys.exit(1)


def tcl_list(text):
    return re.findall(r'\{[^{}]*\}|[^\s{}]+', text)


# the group as the placement script builds it
def read_recipe(path):
    source = open(path).read()
    cells = {}
    for row in ('spare_lower_row', 'spare_upper_row'):
        body = re.search(r'set %s \{(.*?)\n\}' % row, source, re.S)
        if not body:
            fail(f'no {row} in {path}')
        words = tcl_list(body.group(1))
        for name, master, pins in zip(words[0::3], words[1::3], words[2::3]):
            cells[name] = (master, dict(zip(*[iter(tcl_list(pins.strip('{}')))] * 2)))
    body = re.search(r'set spare_ties \{(.*?)\n\}', source, re.S)
    if not body:
        fail(f'no spare_ties in {path}')
    words = tcl_list(body.group(1))
    ties = {tie: tuple(tcl_list(driver.strip('{}'))) for tie, driver in zip(words[0::2], words[1::2])}
    return cells, ties


def read_lef(paths):
    sizes, pins, core = {}, {}, set()
    master = pin = None
    for line in (line for path in paths for line in open(path)):
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            master = words[1]
            pins[master] = {}
        elif words[0] == 'SITE' and words[-1] != ';' or words[0] == 'END' and len(words) > 1 and words[1] == master:
            master = pin = None
        elif words[0] == 'CLASS' and master and not pin and words[1] == 'CORE':
            core.add(master)
        elif words[0] == 'SIZE' and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN' and master:
            pin = words[1]
        elif words[0] == 'DIRECTION' and pin:
            pins[master][pin] = words[1]
        elif words[0] == 'USE' and pin and words[1] in ('POWER', 'GROUND'):
            pins[master][pin] = 'SUPPLY'
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
    return sizes, pins, core


# flops and latches, clock gates left out
def read_registers(path):
    registers = set()
    cell = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            gate = False
        elif cell and 'clock_gating_integrated_cell' in line:
            gate = True
            registers.discard(cell)
        elif cell and not gate and re.match(r'\s*(ff|latch)\s*\(', line):
            registers.add(cell)
    return registers


recipe, ties = read_recipe(args.groups)
sizes, pins, core_masters = read_lef(args.lef)
register_masters = read_registers(args.liberty)
if not register_masters:
    fail(f'no flop or latch in {args.liberty}')
for name, (master, tied) in recipe.items():
    if master not in pins:
        fail(f'spare master {master} is in no LEF')

# components, top pins and every net's pins
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(str(error))
units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
components = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.M | re.S)
nets = re.search(r'^NETS \d+ ;\n(.*?)^END NETS', text, re.M | re.S)
if not units or not components or not nets:
    fail(f'{args.def_file} has no units, components or nets')
scale = float(units.group(1))
rows = [(int(x), int(y)) for x, y in re.findall(r'^ROW \S+ \S+ (\d+) (\d+)', text, re.M)]
row_ends = [int(x) + int(count) * int(step) for x, count, step in
            re.findall(r'^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M)]
top_inputs = set(re.findall(r'^\s*- (\S+) \+ NET \S+ \+ DIRECTION (?:INPUT|INOUT)', text, re.M))
del text

cells = {}
for name, master, status, x, y in re.findall(
        r'^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \))?',
        components.group(1), re.M):
    cells[name] = (master, status, int(x) / scale if x else None, int(y) / scale if y else None)


def direction(inst, pin):
    return pins.get(cells.get(inst, ('',))[0], {}).get(pin)


connections = {}
drivers = {}
for block in re.split(r'^\s*- ', nets.group(1), flags=re.M)[1:]:
    net = block.split(None, 1)[0]
    for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', block.split(' + ', 1)[0]):
        if inst.startswith('spare_'):
            connections[(inst, pin)] = net
        if inst == 'PIN':
            if pin in top_inputs:
                drivers.setdefault(net, []).append((inst, pin))
        elif direction(inst, pin) == 'OUTPUT':
            drivers.setdefault(net, []).append((inst, pin))

# groups
groups = {}
for name in cells:
    found = re.match(r'spare_(\d+)_(\S+)$', name)
    if found:
        groups.setdefault(int(found.group(1)), {})[found.group(2)] = name
if not groups:
    fail(f'no spare groups in {args.def_file}')

tie_of = {tie_cell: tie for tie, (tie_cell, tie_pin) in ties.items()}


# a cell as the plan leaves it: inputs on its own group's tie nets, other pins open
def is_tied(group, members, cell):
    master, tied = recipe[cell]
    name = members[cell]
    for pin, kind in pins[master].items():
        net = connections.get((name, pin))
        if cell in tie_of and kind == 'OUTPUT':
            if net != f'spare_{group}_{tie_of[cell]}':
                return False
        elif kind == 'INPUT' and pin in tied:
            tie_cell, tie_pin = ties[tied[pin]]
            if net is None or drivers.get(net) != [(members[tie_cell], tie_pin)]:
                return False
        elif kind in ('INPUT', 'OUTPUT', 'INOUT') and net is not None:
            return False
    return True


problems = [f'group {group} is missing' for group in range(max(groups)) if group not in groups]
centres = []
complete = set()
used = []
spare_area = 0.0
for group, members in sorted(groups.items()):
    missing = [cell for cell in recipe if cell not in members]
    extra = [cell for cell in members if cell not in recipe]
    if missing or extra:
        problems.append(f'group {group} lacks {" ".join(missing) or "nothing"}, has extra {" ".join(extra) or "nothing"}')
        continue
    boxes = []
    for cell, (master, tied) in recipe.items():
        name = members[cell]
        placed_master, status, x, y = cells[name]
        if placed_master != master:
            problems.append(f'{name} is {placed_master}, not {master}')
            continue
        if status not in ('PLACED', 'FIXED', 'FIRM'):
            problems.append(f'{name} is not placed')
            continue
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height))
        spare_area += width * height
    if len(boxes) < len(recipe):
        continue
    centres.append((group, (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                    (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))

    # a cell still in the plan's state, or one that a change has taken into use
    taken = [cell for cell in recipe if not is_tied(group, members, cell)]
    if not taken:
        complete.add(group)
        continue
    for cell in taken:
        master, tied = recipe[cell]
        name = members[cell]
        pin_nets = []
        outputs = 0
        for pin, kind in sorted(pins[master].items(), key=lambda item: item[1] != 'INPUT'):
            if kind not in ('INPUT', 'OUTPUT', 'INOUT'):
                continue
            net = connections.get((name, pin))
            pin_nets.append((pin, net or 'open'))
            if kind == 'INPUT' and net is None:
                problems.append(f'{name}/{pin} is used and floating, on no net')
            elif kind == 'INPUT' and not drivers.get(net):
                problems.append(f'{name}/{pin} is used and floating, net {net} has no driver')
            elif kind == 'OUTPUT' and net is not None:
                outputs += 1
                if len(drivers.get(net, [])) > 1:
                    problems.append(f'{name}/{pin} drives net {net} with '
                                    + ' '.join('/'.join(driver) for driver in drivers[net] if driver != (name, pin)))
        if outputs == 0 and any(kind == 'OUTPUT' for kind in pins[master].values()):
            problems.append(f'{name} has its inputs cut or moved and drives nothing')
        used.append((group, cell, master, pin_nets))

# bands between and beside the macro stacks
core_left = min(x for x, y in rows) / scale
core_right = max(row_ends) / scale
macros = sorted({(round(x, 1), round(x + sizes.get(master, (0, 0))[0], 1))
                 for master, status, x, y in cells.values() if master.startswith('RM_') and x is not None})
stacks = []
for left, right in macros:
    if stacks and left <= stacks[-1][1]:
        stacks[-1][1] = max(stacks[-1][1], right)
    else:
        stacks.append([left, right])
if stacks:
    edges = [core_left]
    for left, right in stacks:
        edges += [left, right]
    edges.append(core_right)
    names = ['west']
    for index in range(len(stacks)):
        names += [f'stack {index + 1}', 'channel']
    names[-1] = 'east'
else:
    edges = [core_left, (core_left + core_right) / 2, core_right]
    names = ['west half', 'east half']
counts = [[0, 0] for name in names]
for group, x, y in centres:
    for index in range(len(names)):
        if edges[index] <= x < edges[index + 1] or index == len(names) - 1:
            counts[index][0] += 1
            counts[index][1] += group in complete
            break

# registers to their nearest complete group
logic_area = 0.0
farthest = (0.0, None)
registers = 0
complete_centres = [(x, y) for group, x, y in centres if group in complete]
for name, (master, status, x, y) in cells.items():
    if name.startswith('spare_') or master not in sizes or master.startswith('RM_') or x is None:
        continue
    if master in core_masters and not re.match(r'sg13g2_(decap|fill|antenna)', master):
        logic_area += sizes[master][0] * sizes[master][1]
    if master in register_masters:
        registers += 1
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        distance = min((math.hypot(cx - gx, cy - gy) for gx, gy in complete_centres), default=math.inf)
        if distance > farthest[0]:
            farthest = (distance, name)

print(f'spares in {args.def_file}')
print(f'{"band":<10} {"x from um":>10} {"x to um":>10} {"groups":>7} {"complete":>9}')
for index, name in enumerate(names):
    print(f'{name:<10} {edges[index] - core_left:>10.1f} {edges[index + 1] - core_left:>10.1f} '
          f'{counts[index][0]:>7} {counts[index][1]:>9}')
share = 100 * spare_area / logic_area if logic_area else 0.0
used_groups = sorted({group for group, cell, master, pin_nets in used})
print(f'groups {len(groups)}, complete {len(complete)}, used {len(used_groups)}, '
      f'cells {sum(len(m) for m in groups.values())}, used {len(used)}, '
      f'area {spare_area:.1f} um2 ({share:.2f}% of {logic_area:.0f} um2 of logic)')
if used:
    print('used cells')
    print(f'{"group":>5}  {"cell":<7} {"master":<16} {"pin":<8} net')
    for group, cell, master, pin_nets in used:
        for index, (pin, net) in enumerate(pin_nets):
            lead = f'{group:>5}  {cell:<7} {master:<16}' if index == 0 else ' ' * 31
            print(f'{lead} {pin:<8} {net}')
spans = []
for group in sorted(complete):
    if spans and spans[-1][1] == group - 1:
        spans[-1][1] = group
    else:
        spans.append([group, group])
print('complete groups: ' + (' '.join(f'{a}' if a == b else f'{a}-{b}' for a, b in spans) or 'none'))
print(f'registers {registers}, farthest {farthest[0]:.1f} um from a complete group ({farthest[1]}), '
      f'bound {args.bound:g} um')
if registers == 0:
    problems.append('no register found')

# a change uses up groups, so the bound fails a layout whose spares are all unused and is reported on one that uses some
if farthest[0] > args.bound:
    over = (f'register {farthest[1]} is {farthest[0]:.1f} um from the nearest complete group, '
            f'{farthest[0] - args.bound:.1f} um over the bound of {args.bound:g} um')
    if used:
        print(f'over the bound: {over}')
    else:
        problems.append(over)
if problems:
    for problem in problems[:20]:
        print(problem)
    fail(f'{len(problems)} problems, such as {problems[0]}')
print('spares PASS')
