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
parser.add_argument('--lef', nargs='+', default=[os.path.join(platform, 'lef/sg13g2_stdcell.lef')]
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
    sizes, pins = {}, {}
    master = pin = None
    for line in (line for path in paths for line in open(path)):
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            master = words[1]
            pins[master] = {}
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
    return sizes, pins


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
sizes, pins = read_lef(args.lef)
register_masters = read_registers(args.liberty)
if not register_masters:
    fail(f'no flop or latch in {args.liberty}')
for name, (master, tied) in recipe.items():
    if master not in pins:
        fail(f'spare master {master} is in no LEF')

# components and the spare nets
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
del text

cells = {}
for name, master, status, x, y in re.findall(
        r'^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \))?',
        components.group(1), re.M):
    cells[name] = (master, status, int(x) / scale if x else None, int(y) / scale if y else None)

connections = {}
driver_of = {}
for block in re.split(r'^\s*- ', nets.group(1), flags=re.M)[1:]:
    net = block.split(None, 1)[0]
    for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', block.split(' + ', 1)[0]):
        if not inst.startswith('spare_'):
            continue
        connections[(inst, pin)] = net
        if pins.get(cells.get(inst, ('',))[0], {}).get(pin) == 'OUTPUT':
            driver_of[net] = (inst, pin)

# groups
groups = {}
for name in cells:
    found = re.match(r'spare_(\d+)_(\S+)$', name)
    if found:
        groups.setdefault(int(found.group(1)), {})[found.group(2)] = name
if not groups:
    fail(f'no spare groups in {args.def_file}')

problems = [f'group {group} is missing' for group in range(max(groups)) if group not in groups]
centres = []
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
        for pin, direction in pins[master].items():
            net = connections.get((name, pin))
            # a cell with nothing to tie, the antenna diode, keeps its pin open
            if direction == 'INPUT' and not tied and net is None:
                continue
            if direction == 'INPUT':
                if pin not in tied:
                    problems.append(f'{name}/{pin} is not in the group plan')
                    continue
                tie_cell, tie_pin = ties[tied[pin]]
                if net is None or driver_of.get(net) != (members[tie_cell], tie_pin):
                    problems.append(f'{name}/{pin} is not tied by {members[tie_cell]}/{tie_pin}')
            elif direction == 'OUTPUT':
                is_tie = any(members[tie_cell] == name for tie_cell, tie_pin in ties.values())
                if is_tie and net is None:
                    problems.append(f'tie output {name}/{pin} drives no net')
                elif not is_tie and net is not None:
                    problems.append(f'{name}/{pin} is on net {net}, not open')
            elif direction == 'INOUT' and net is not None:
                problems.append(f'{name}/{pin} is on net {net}, not open')
    if len(boxes) == len(recipe):
        centres.append((group, (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))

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
counts = [0] * len(names)
for group, x, y in centres:
    for index in range(len(names)):
        if edges[index] <= x < edges[index + 1] or index == len(names) - 1:
            counts[index] += 1
            break

# registers to their nearest group
logic_area = 0.0
farthest = (0.0, None)
registers = 0
for name, (master, status, x, y) in cells.items():
    if name.startswith('spare_') or master not in sizes or master.startswith('RM_') or x is None:
        continue
    if not re.match(r'sg13g2_(decap|fill|antenna)', master):
        logic_area += sizes[master][0] * sizes[master][1]
    if master in register_masters:
        registers += 1
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        distance = min((math.hypot(cx - gx, cy - gy) for group, gx, gy in centres), default=math.inf)
        if distance > farthest[0]:
            farthest = (distance, name)

print(f'spares in {args.def_file}')
print(f'{"band":<10} {"x from um":>10} {"x to um":>10} {"groups":>7}')
for index, name in enumerate(names):
    print(f'{name:<10} {edges[index] - core_left:>10.1f} {edges[index + 1] - core_left:>10.1f} {counts[index]:>7}')
share = 100 * spare_area / logic_area if logic_area else 0.0
print(f'groups {len(groups)}, complete {len(centres)}, cells {sum(len(m) for m in groups.values())}, '
      f'area {spare_area:.1f} um2 ({share:.2f}% of {logic_area:.0f} um2 of logic)')
print(f'registers {registers}, farthest {farthest[0]:.1f} um from a group ({farthest[1]}), bound {args.bound:g} um')
if registers == 0:
    problems.append('no register found')
if farthest[0] > args.bound:
    problems.append(f'register {farthest[1]} is {farthest[0]:.1f} um from the nearest group, over {args.bound:g} um')
if problems:
    for problem in problems[:20]:
        print(problem)
    fail(f'{len(problems)} problems, such as {problems[0]}')
print('spares PASS')
