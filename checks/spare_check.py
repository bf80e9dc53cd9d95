#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

MACRO = re.compile(r'(fakeram|fakeregfile)')
PHYSICAL = re.compile(r'(TAPCELL|FILLER|DECAP)')
SPARE = re.compile(r'spare_g(\d+)_(\w+)_(\d+)$')
TIE_NET = re.compile(r'spare_g(\d+)_(high|low)$')
REVISION = re.compile(r'u_reg_file\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$')
VT_SUFFIX = re.compile(r'_ASAP7_75t_(R|L|SL)$')
FLOP_FREE_PINS = ('CLK', 'SE', 'SI')
CHAIN_BUFFER = re.compile(r'(BUF|INV|HB)')
REG_CLOCK = 'reg_clk'
SCAN_ENABLE = 'scan_en'
REG_CHAIN = 'scan_in[0]'
FLOP_USED_OUTPUT = 'QN'
TIE_OUTPUT = {'high': ('TIEHIx1', 'H'), 'low': ('TIELOx1', 'L')}
TIE_LEVEL = {'TIEHIx1': 'high', 'TIELOx1': 'low'}
REVISION_BITS = 4
DETAIL_LINES = 5


class CheckError(Exception):
    pass


# SETTINGS
def tcl_block(text, name):
    match = re.search(r'^\s*set\s+%s\s+\{([^}]*)\}' % name, text, re.M)
    if not match:
        raise CheckError('no set %s { ... } block in the settings' % name)
    return match.group(1).split()


def tcl_value(text, name):
    # The word after set NAME, a braced block's words joined, or None when there is no such line.
    match = re.search(r'^\s*set\s+%s\s+(\{[^}]*\}|"[^"]*"|\S+)' % name, text, re.M)
    if not match:
        return None
    value = match.group(1)
    if value[0] in '{"':
        value = ' '.join(value[1:-1].split())
    return value


def tcl_number(text, name):
    match = re.search(r'^\s*set\s+%s\s+(\S+)\s*(;\s*#.*)?$' % name, text, re.M)
    if not match:
        raise CheckError('no set %s line in the settings' % name)
    try:
        return float(match.group(1))
    except ValueError:
        raise CheckError('set %s has %s, not a number' % (name, match.group(1)))


def read_mix(words, name):
    if not words or len(words) % 3:
        raise CheckError('%s does not hold master, count and tie triples' % name)
    mix = []
    for index in range(0, len(words), 3):
        master, count, tie = words[index:index + 3]
        if not VT_SUFFIX.search(master) or not count.isdigit() or int(count) < 1 or tie not in ('high', 'low', '-'):
            raise CheckError('%s entry "%s %s %s" is not a master, count and tie' % (name, master, count, tie))
        mix.append((VT_SUFFIX.sub('', master), master, int(count), tie))
    return mix


def read_settings(path):
    with open(path) as handle:
        text = handle.read()

    mix = read_mix(tcl_block(text, 'spare_group'), 'spare_group')

    # spare_lines, when set, gives the grid's pitch from the half side, as in the spare stage.
    lines = tcl_value(text, 'spare_lines')
    if lines:
        try:
            lines = float(lines)
        except ValueError:
            raise CheckError('set spare_lines has %s, not a number' % lines)
        if lines <= 0:
            raise CheckError('set spare_lines has %g, not a count of lines' % lines)
    else:
        lines = None

    # The reg_clk group (release 1.5) is optional: without spare_reg_group, or with it empty, the
    # check is release 1.3's.
    reg_words = tcl_value(text, 'spare_reg_group')
    reg_mix = read_mix(reg_words.split(), 'spare_reg_group') if reg_words else []
    if reg_mix and not any(kind.startswith('SDFH') for kind, master, count, tie in reg_mix):
        raise CheckError('spare_reg_group holds no flop')

    words = tcl_block(text, 'spare_hot_units')
    if len(words) % 2 or not all(word.isdigit() for word in words[1::2]):
        raise CheckError('spare_hot_units does not hold unit and group count pairs')
    hot_groups = sum(int(word) for word in words[1::2])

    return {
        'mix': mix,
        'pitch': tcl_number(text, 'spare_pitch'),
        'lines': lines,
        'reg_mix': reg_mix,
        'reg_distance': tcl_number(text, 'spare_reg_distance') if reg_mix else None,
        'hot_groups': hot_groups,
        'worst': tcl_number(text, 'spare_distance_worst'),
        'p95': tcl_number(text, 'spare_distance_p95'),
    }


# SPARES IN USE
# One instance name a line. A line that is not a single name fails the check rather than being
# skipped, so that a list cut or merged by hand cannot pass for a shorter one.
def read_used(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if len(words) != 1:
                raise CheckError('%s line %d holds "%s", not one instance name' % (path, number, line.strip()))
            names.append(words[0])
    return names


# CELL LIBRARY
def read_lef(paths):
    sizes = {}
    inputs = {}
    outputs = {}
    for path in paths:
        with open(path) as handle:
            master = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = words[1]
                    inputs[master] = []
                    outputs[master] = []
                elif master is None:
                    continue
                elif words[0] == 'SIZE':
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin is not None:
                    if words[1] == 'INPUT':
                        inputs[master].append(pin)
                    elif words[1] == 'OUTPUT':
                        outputs[master].append(pin)
                elif words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not sizes:
        raise CheckError('no cell sizes in %s' % ' '.join(paths))
    return sizes, inputs, outputs


# DEF READER
# The routed DEF is about 60 MB, so it is read line by line and only the connections of each net
# are kept. Wiring after the first + of a net is skipped up to the closing semicolon.
def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def statements(handle):
    words = []
    for line in handle:
        if line.startswith('END '):
            if words:
                raise CheckError('statement cut off by %s' % line.strip())
            return line.split()[1]
        words.extend(line.split())
        while ';' in words:
            end = words.index(';')
            yield words[:end]
            words = words[end + 1:]
    raise CheckError('DEF ends inside a section')


def parse_component(words):
    if len(words) < 3 or words[0] != '-':
        raise CheckError('component statement "%s" not understood' % ' '.join(words[:6]))
    status = None
    for index, word in enumerate(words):
        if word in ('PLACED', 'FIXED', 'COVER') and words[index - 1] == '+':
            if len(words) < index + 6 or words[index + 1] != '(' or words[index + 4] != ')':
                raise CheckError('placement of %s not understood' % words[1])
            status = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        elif word == 'UNPLACED':
            status = (word, None, None, None)
    return words[1], words[2], status


def read_net_statements(handle, keep):
    nets = {}
    count = 0
    state = None
    for line in handle:
        if state == 'skip':
            if ';' in line:
                state = None
            continue
        if line.startswith('END NETS'):
            if state is not None:
                raise CheckError('net %s cut off by END NETS' % state[0])
            return nets, count
        words = line.split()
        position = 0
        if state is None:
            if not words:
                continue
            if words[0] != '-' or len(words) < 2:
                raise CheckError('net statement "%s" not understood' % line.strip()[:80])
            state = (words[1], [])
            count += 1
            position = 2
        name, pins = state
        while position < len(words):
            word = words[position]
            if word == '(':
                if position + 3 >= len(words) or words[position + 3] != ')':
                    raise CheckError('connection of net %s not understood' % name)
                pins.append((words[position + 1], words[position + 2]))
                position += 4
            elif word == ';':
                state = None
                break
            elif word == '+':
                state = None if ';' in words[position:] else 'skip'
                break
            else:
                raise CheckError('net %s has "%s" among its connections' % (name, word))
        if state is None or state == 'skip':
            if keep(name, pins):
                nets[name] = pins
    raise CheckError('DEF ends inside NETS')


def read_def(path, all_nets=False):
    design = {'rows': [], 'components': {}, 'nets': None}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                design['units'] = int(words[3])
            elif words[0] == 'DIEAREA':
                design['die'] = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == 'ROW':
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design['rows'].append((x, y, x + count * step))
            elif words[0] == 'COMPONENTS':
                declared = int(words[1])
                for statement in statements(handle):
                    name, master, status = parse_component(statement)
                    design['components'][name] = (master, status)
                if len(design['components']) != declared:
                    raise CheckError('COMPONENTS declares %d and holds %d' % (declared, len(design['components'])))
            elif words[0] == 'NETS':
                declared = int(words[1])
                keep = lambda name, pins: all_nets or name.startswith('spare_') or any(
                    pin[0].startswith('spare_') or 'u_revision' in pin[0] for pin in pins)
                design['nets'], count = read_net_statements(handle, keep)
                if count != declared:
                    raise CheckError('NETS declares %d and holds %d' % (declared, count))
    for key, section in (('units', 'UNITS'), ('die', 'DIEAREA')):
        if key not in design:
            raise CheckError('no %s in %s' % (section, path))
    if not design['rows'] or not design['components'] or design['nets'] is None:
        raise CheckError('no ROW, COMPONENTS or NETS in %s' % path)
    return design


# GEOMETRY
def centre(master, status, sizes, units):
    _, x, y, orient = status
    width, height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def grid_pitch(design, settings):
    # With spare_lines set, the stage divides the half side (core edge to the die's middle) into
    # that many pitches, so the lines stand half a pitch from the core edge and from the middle.
    if settings['lines'] is None:
        return settings['pitch']
    units = design['units']
    x0 = min(row[0] for row in design['rows']) / units
    middle = design['die'][2] / units / 2.0
    return (middle - x0) / settings['lines']


def expected_groups(design, settings):
    # Same grid as the spare stage: one target every pitch over the core from half a pitch in,
    # less the northeast quarter of the die.
    units = design['units']
    ys = sorted(set(row[1] for row in design['rows']))
    row_height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0
    x0 = min(row[0] for row in design['rows']) / units
    x1 = max(row[2] for row in design['rows']) / units
    y0 = ys[0] / units
    y1 = (ys[-1] + row_height) / units
    middle = design['die'][2] / units / 2.0
    pitch = grid_pitch(design, settings)
    count = 0
    y = y0 + pitch / 2.0
    while y < y1:
        x = x0 + pitch / 2.0
        while x < x1:
            if not (x > middle and y > middle):
                count += 1
            x += pitch
        y += pitch
    return count + settings['hot_groups']


def nearest(cells, points, tile):
    # Cells are binned in square tiles. A spare can be the nearest for some cell of a tile only
    # if its distance to the tile is no more than the smallest farthest-corner distance of any
    # spare, so each tile searches that short list alone and the answer stays exact.
    bins = {}
    for index, (x, y) in enumerate(cells):
        bins.setdefault((int(x // tile), int(y // tile)), []).append(index)
    best = [0.0] * len(cells)
    owner = [0] * len(cells)
    for (column, row), members in bins.items():
        bx0, by0 = column * tile, row * tile
        bx1, by1 = bx0 + tile, by0 + tile
        near = []
        bound = None
        for number, (px, py) in enumerate(points):
            dx = max(bx0 - px, 0.0, px - bx1)
            dy = max(by0 - py, 0.0, py - by1)
            fx = max(px - bx0, bx1 - px)
            fy = max(py - by0, by1 - py)
            far = fx * fx + fy * fy
            if bound is None or far < bound:
                bound = far
            near.append((dx * dx + dy * dy, number, px, py))
        candidates = [(number, px, py) for low, number, px, py in near if low <= bound]
        for index in members:
            x, y = cells[index]
            distance, number = min(((x - px) ** 2 + (y - py) ** 2, number) for number, px, py in candidates)
            best[index] = math.sqrt(distance)
            owner[index] = number
    return best, owner


# NETLIST TRACES
class Netlist:
    # Connections of every net, with the driver of each net told by the LEF's output pins.
    def __init__(self, design, inputs, outputs):
        self.components = design['components']
        self.inputs = inputs
        self.nets = design['nets']
        self.pin_net = {}
        self.driver = {}
        self.output_net = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.pin_net[pin] = net
                if pin[0] == 'PIN':
                    continue
                master = self.components.get(pin[0], (None,))[0]
                if pin[1] in outputs.get(master, []):
                    self.driver[net] = pin
                    self.output_net[pin[0]] = net

    def source_port(self, inst, pin):
        # The port that a pin's net comes from, back through buffers, inverters and clock gates
        # (their CLK input, else A), as the scan stitch finds a flop's clock. None if there is none.
        net = self.pin_net.get((inst, pin))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            for name, port in self.nets[net]:
                if name == 'PIN':
                    return port
            driver = self.driver.get(net)
            if driver is None:
                return None
            master = self.components[driver[0]][0]
            through = 'CLK' if 'CLK' in self.inputs.get(master, []) else 'A'
            net = self.pin_net.get((driver[0], through))
        return None

    def chain(self, port):
        # The links of one scan chain from its scan input: flops by SI, a latch by D, through
        # buffers, inverters and hold buffers, as the floorplan check walks them. Returns the
        # instances in order and a problem, or None when the chain reaches a scan output.
        net = next((net for net, pins in self.nets.items() if ('PIN', port) in pins), None)
        if net is None:
            return [], '%s drives nothing' % port
        order = []
        visited = set()
        while True:
            hops = []
            todo = [net]
            seen = set()
            while todo:
                current = todo.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in self.nets.get(current, []):
                    if inst == 'PIN':
                        if pin.startswith('scan_out'):
                            hops.append((inst, pin))
                        continue
                    if inst not in self.components:
                        return order, 'net %s reaches %s, which is no component' % (unescape(current), unescape(inst))
                    master = self.components[inst][0]
                    if pin == 'SI' or (master.startswith('DLL') and pin == 'D'):
                        hops.append((inst, pin))
                    elif CHAIN_BUFFER.match(master) and pin == 'A' and inst in self.output_net:
                        todo.append(self.output_net[inst])
            if len(hops) != 1:
                return order, 'the chain from %s forks or stops after %d links (%d next hops)' % (
                    port, len(order), len(hops))
            inst, pin = hops[0]
            if inst == 'PIN':
                return order, None
            if inst in visited:
                return order, 'the chain from %s loops at %s' % (port, unescape(inst))
            visited.add(inst)
            order.append(inst)
            net = self.output_net.get(inst)
            if net is None:
                return order, '%s on the chain from %s drives nothing' % (unescape(inst), port)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


# REPORT
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, problems, detail):
        print('%-5s %-16s %s' % ('FAIL' if problems else 'PASS', name, detail))
        for problem in problems[:DETAIL_LINES]:
            print('      %s' % problem)
        if len(problems) > DETAIL_LINES:
            print('      and %d more' % (len(problems) - DETAIL_LINES))
        if problems:
            self.failures += 1


# CHECKS
def check(arguments):
    settings = read_settings(arguments.settings)
    if arguments.worst is not None:
        settings['worst'] = arguments.worst
    if arguments.p95 is not None:
        settings['p95'] = arguments.p95
    sizes, inputs, outputs = read_lef(arguments.lef)
    reg_mix = {kind: (master, count, tie) for kind, master, count, tie in settings['reg_mix']}
    design = read_def(arguments.def_path, all_nets=bool(reg_mix))
    units = design['units']
    report = Report()
    mix = {kind: (master, count, tie) for kind, master, count, tie in settings['mix']}
    kinds = set(mix) | set(reg_mix)

    # Cells by role
    spares = {}
    revision = {}
    standard = []
    unsized = set()
    unplaced = []
    misnamed = []
    for name, (master, status) in design['components'].items():
        if name.startswith('spare_'):
            match = SPARE.match(name)
            if not match or match.group(2) not in kinds:
                misnamed.append('%s (%s)' % (name, master))
                continue
            spares[name] = (match.group(1), match.group(2), int(match.group(3)), master, status)
            continue
        match = REVISION.match(unescape(name))
        if match:
            revision[(int(match.group(1)), match.group(2))] = (name, master, status)
        if MACRO.match(master) or PHYSICAL.match(master):
            continue
        if master not in sizes:
            unsized.add(master)
        elif status is None or status[0] == 'UNPLACED':
            unplaced.append(name)
        else:
            standard.append((name, centre(master, status, sizes, units)))
    if not spares:
        raise CheckError('no spare cells in %s' % arguments.def_path)
    problems = ['master %s has no size in the LEF' % master for master in sorted(unsized)]
    problems += ['%s is not placed' % name for name in unplaced]
    report.item('standard cells', problems, '%d placed, counted for distance' % len(standard))

    nets = design['nets']
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    # The reg_clk group
    # With spare_reg_group set, one group stands at the reg_clk flops with a mix of its own. It is
    # told from the grid and hot groups by the clock of its flops (traced back to a port through the
    # tree's buffers) or by its cells, which are spare_reg_group's mix and not spare_group's, so
    # that a flop moved off reg_clk still leaves its group recognised, and failed below.
    groups = sorted(set(cell[0] for cell in spares.values()))
    reg_groups = []
    netlist = None
    flop_port = {}
    if reg_mix:
        netlist = Netlist(design, inputs, outputs)
        for name, cell in spares.items():
            if cell[1].startswith('SDFH'):
                flop_port[name] = netlist.source_port(name, 'CLK')
        shape = lambda entries: set((kind, index) for kind, entry in entries.items() for index in range(entry[1]))
        reg_shape = shape(reg_mix)
        for group in groups:
            cells = set((cell[1], cell[2]) for cell in spares.values() if cell[0] == group)
            on_reg = any(flop_port.get(name) == REG_CLOCK for name, cell in spares.items() if cell[0] == group)
            if on_reg or (cells == reg_shape and reg_shape != shape(mix)):
                reg_groups.append(group)
    grid_groups = [group for group in groups if group not in reg_groups]
    group_mix = lambda group: reg_mix if group in reg_groups else mix

    # Groups and their mix
    expected = expected_groups(design, settings)
    problems = ['%s is not named spare_gNN_KIND_INDEX with a kind of spare_group' % name for name in misnamed]
    if len(grid_groups) != expected:
        problems.append('%d groups found, the grid and hot units give %d' % (len(grid_groups), expected))
    if reg_mix and len(reg_groups) != 1:
        problems.append('%d groups are reg_clk groups (%s), 1 expected' % (
            len(reg_groups), ' '.join('spare_g%s' % group for group in reg_groups) or 'none'))
    for group in reg_groups:
        if int(group) != expected:
            problems.append('spare_g%s, the reg_clk group, is not numbered next after the grid and hot groups '
                            '(spare_g%02d)' % (group, expected))
    held = set((cell[0], cell[1], cell[2]) for cell in spares.values())
    for group in groups:
        for kind, (master, count, tie) in group_mix(group).items():
            missing = [str(index) for index in range(count) if (group, kind, index) not in held]
            if missing:
                problems.append('spare_g%s lacks %s %s' % (group, kind, ','.join(missing)))
    for name, (group, kind, index, master, status) in sorted(spares.items()):
        own = group_mix(group)
        if kind not in own:
            problems.append('%s is a kind that the %s group\'s mix lacks' % (
                name, 'reg_clk' if group in reg_groups else 'grid'))
            continue
        if index >= own[kind][1]:
            problems.append('%s is beyond the %d of its kind in a group' % (name, own[kind][1]))
        if master != own[kind][0]:
            problems.append('%s is a %s, not a %s' % (name, master, own[kind][0]))
    detail = '%d groups of %d cells found, %d expected' % (
        len(grid_groups), sum(entry[1] for entry in mix.values()), expected)
    if reg_mix:
        detail += '; reg_clk group %s of %d cells (grid pitch %.2f um)' % (
            ' '.join('spare_g%s' % group for group in reg_groups) or 'none',
            sum(entry[1] for entry in reg_mix.values()), grid_pitch(design, settings))
    report.item('groups', problems, detail)

    # Fixed placement
    problems = ['%s is %s' % (name, cell[4][0] if cell[4] else 'UNPLACED')
                for name, cell in sorted(spares.items()) if cell[4] is None or cell[4][0] != 'FIXED']
    report.item('fixed', problems, '%d spare cells' % len(spares))

    # Spares in use
    # A spare on the list is held to its master and fixed place alone. One that still has every
    # input on its tie and an open output is named as a stale entry, because the list then hides
    # stock from the distance bounds. Tie cells are exempt, as a used one stays on its tie net.
    used = set()
    if arguments.used is not None:
        listed = read_used(arguments.used)
        problems = []
        for number, name in enumerate(listed):
            if name in listed[:number]:
                problems.append('%s is listed twice' % name)
            elif name not in spares:
                problems.append('%s is not a spare cell of the layout' % name)
        used = set(listed) & set(spares)
        for name in sorted(used):
            group, kind, index, master, status = spares[name]
            if kind in TIE_LEVEL or master not in inputs or kind not in group_mix(group):
                continue
            tie_net = 'spare_g%s_%s' % (group, group_mix(group)[kind][2])
            tied = all(pin_net.get((name, pin)) == tie_net for pin in inputs[master]
                       if not (kind.startswith('SDFH') and pin in FLOP_FREE_PINS))
            driving = any(pin_net.get((name, pin)) is not None for pin in outputs.get(master, [])
                          if not (kind.startswith('SDFH') and pin == FLOP_USED_OUTPUT))
            if tied and not driving:
                problems.append('%s is listed, but its inputs are on %s and its output is open' % (name, tie_net))
        report.item('used', problems, '%d spare cells in use, listed in %s' % (len(used), arguments.used))

    # Distance per kind
    # Spares in use are no longer stock, so only the unused ones are measured. The reg_clk group
    # stands at the reg_clk flops alone, so it is neither stock for these bounds nor counted here.
    points = [position for name, position in standard]
    tile = max(1.0, settings['pitch'] / 4.0)
    for kind, (master, count, tie) in mix.items():
        members = sorted(name for name, cell in spares.items()
                         if cell[1] == kind and name not in used and cell[0] not in reg_groups)
        taken = sum(1 for name in used if spares[name][1] == kind and spares[name][0] not in reg_groups)
        in_use = '  (%d in use)' % taken if taken else ''
        problems = []
        if len(members) + taken != count * len(grid_groups):
            problems.append('%d cells, %d per group in %d groups make %d' % (
                len(members) + taken, count, len(grid_groups), count * len(grid_groups)))
        located = [name for name in members if spares[name][4] and spares[name][4][0] != 'UNPLACED'
                   and spares[name][3] in sizes]
        if not located or not points:
            problems.append('no placed spare or standard cell to measure')
            report.item('kind ' + kind, problems, '%d cells%s' % (len(members), in_use))
            continue
        sites = [centre(spares[name][3], spares[name][4], sizes, units) for name in located]
        distances, owners = nearest(points, sites, tile)
        worst = max(range(len(points)), key=distances.__getitem__)
        p95 = percentile(distances, 0.95)
        if distances[worst] > settings['worst']:
            problems.append('worst %.2f um is over %.2f um' % (distances[worst], settings['worst']))
        if p95 > settings['p95']:
            problems.append('p95 %.2f um is over %.2f um' % (p95, settings['p95']))
        report.item('kind ' + kind, problems, '%4d cells  worst %6.2f um  p95 %6.2f um  worst at %s (%.2f %.2f) from %s%s' % (
            len(members), distances[worst], p95, unescape(standard[worst][0]), points[worst][0], points[worst][1],
            located[owners[worst]], in_use))

    # Pin connections
    # A spare in use may take a tie on any input, as the constant of its new function.
    def tied_input(pin, group, level):
        cell = spares.get(pin[0])
        if pin[0] in used:
            return cell is not None and pin[1] in inputs.get(cell[3], [])
        if cell is None or cell[0] != group or cell[1] not in group_mix(group) or \
                group_mix(group)[cell[1]][2] != level or pin[1] not in inputs.get(cell[3], []):
            return False
        return not (cell[1].startswith('SDFH') and pin[1] in FLOP_FREE_PINS)

    problems = []
    for name, (group, kind, index, master, status) in sorted(spares.items()):
        if name in used or kind not in group_mix(group):
            continue
        tie = group_mix(group)[kind][2]
        if master not in inputs:
            problems.append('%s: master %s is not in the LEF' % (name, master))
            continue
        for pin in inputs[master]:
            net = pin_net.get((name, pin))
            if kind.startswith('SDFH') and pin in FLOP_FREE_PINS:
                if net is None:
                    problems.append('%s %s is open' % (name, pin))
            elif net != 'spare_g%s_%s' % (group, tie):
                problems.append('%s %s is on %s, not spare_g%s_%s' % (name, pin, net or 'no net', group, tie))
    for net, pins in sorted(nets.items()):
        match = TIE_NET.match(net)
        if not match:
            continue
        group, level = match.groups()
        driver = ('spare_g%s_%s_0' % (group, TIE_OUTPUT[level][0]), TIE_OUTPUT[level][1])
        if driver not in pins:
            problems.append('%s is not driven by %s %s' % (net, driver[0], driver[1]))
        for pin in pins:
            if pin != driver and not tied_input(pin, group, level):
                problems.append('%s reaches %s %s' % (net, unescape(pin[0]), pin[1]))
    for group in groups:
        for level in TIE_OUTPUT:
            if 'spare_g%s_%s' % (group, level) not in nets:
                problems.append('net spare_g%s_%s is missing' % (group, level))
    report.item('ties', problems, '%d tie nets' % sum(1 for net in nets if TIE_NET.match(net)))

    problems = []
    for name, (group, kind, index, master, status) in sorted(spares.items()):
        if name in used:
            continue
        for pin in outputs.get(master, []):
            net = pin_net.get((name, pin))
            if kind in TIE_LEVEL:
                level = TIE_LEVEL[kind]
                if net != 'spare_g%s_%s' % (group, level):
                    problems.append('%s %s is on %s, not spare_g%s_%s' % (name, pin, net or 'no net', group, level))
            elif kind.startswith('SDFH') and pin == FLOP_USED_OUTPUT:
                if net is None:
                    problems.append('%s %s is off the scan chain' % (name, pin))
            elif net is not None:
                problems.append('%s %s is on %s' % (name, pin, unescape(net)))
    report.item('outputs', problems, 'open but for tie outputs and scan QN')

    if reg_mix:
        check_reg_group(report, settings, design, sizes, spares, reg_groups, netlist, flop_port)

    # Revision ties
    # The unused cell of a pair is left on a net of its own output alone, so a bit is read from the
    # cell whose output net reaches some other pin.
    problems = []
    value = 0
    bits = []
    for bit in range(REVISION_BITS):
        driving = []
        for level in ('high', 'low'):
            cell = revision.get((bit, level))
            if cell is None:
                problems.append('g_bit[%d].u_%s is missing' % (bit, level))
                continue
            name, master, status = cell
            if status is None or status[0] not in ('FIXED', 'PLACED'):
                problems.append('g_bit[%d].u_%s is %s' % (bit, level, status[0] if status else 'UNPLACED'))
            net = pin_net.get((name, TIE_OUTPUT[level][1]))
            if net is not None and len(nets[net]) > 1:
                driving.append(level)
        if len(driving) != 1:
            problems.append('bit %d is driven by %s' % (bit, ' and '.join(driving) or 'neither tie'))
            bits.append('x')
        else:
            bits.append('1' if driving[0] == 'high' else '0')
            value |= (driving[0] == 'high') << bit
    reading = ''.join(reversed(bits))
    if arguments.revision is not None and reading != format(arguments.revision, '0%db' % REVISION_BITS):
        problems.append('revision reads %d, %d expected' % (value, arguments.revision))
    shown = str(value) if 'x' not in bits else 'unknown'
    report.item('revision', problems, 'reads %s (%s), %d tie cells' % (shown, reading, len(revision)))

    in_use = ' (%d in use)' % len(used) if arguments.used is not None else ''
    summary = '%d groups, %d spare cells%s, %d standard cells, revision %s' % (
        len(groups), len(spares), in_use, len(standard), shown)
    if report.failures:
        print('SPARES FAIL %d of the checks failed, %s' % (report.failures, summary))
        return 1
    print('SPARES PASS %s' % summary)
    return 0


# THE REG_CLK GROUP
def check_reg_group(report, settings, design, sizes, spares, reg_groups, netlist, flop_port):
    units = design['units']
    cells = sorted(name for name, cell in spares.items() if cell[0] in reg_groups)
    flops = [name for name in cells if spares[name][1].startswith('SDFH')]
    label = ' '.join('spare_g%s' % group for group in reg_groups) or 'no reg_clk group'

    # Clock and scan enable: both flops on the register port's clock, and on scan_en.
    problems = [] if reg_groups else ['no spare group is clocked by reg_clk or holds the mix of spare_reg_group']
    for name in flops:
        if flop_port.get(name) != REG_CLOCK:
            problems.append('%s CLK is clocked from %s, not %s' % (name, flop_port.get(name) or 'no port', REG_CLOCK))
        enable = netlist.source_port(name, 'SE')
        if enable != SCAN_ENABLE:
            problems.append('%s SE comes from %s, not %s' % (name, enable or 'no port', SCAN_ENABLE))
    report.item('reg_clock', problems, '%s: %d flops, clocks %s' % (
        label, len(flops), ', '.join('%s %s' % (name.split('_', 2)[2], flop_port.get(name)) for name in flops) or 'none'))

    # Chain 0: the reg_clk flops head it ahead of the lockup latch, which hands over to core_clk.
    # The walk goes on past the latch only to say where a spare flop went, so a break there is
    # the business of the chain checks, not of this one.
    order, problem = netlist.chain(REG_CHAIN)
    latches = [index for index, inst in enumerate(order) if design['components'][inst][0].startswith('DLL')]
    problems = []
    if not latches:
        problems.append(problem or 'no lockup latch on the chain from %s' % REG_CHAIN)
    head = order[:latches[0]] if latches else []
    positions = []
    for name in flops:
        if name in head:
            positions.append('%s %d' % (name.split('_', 2)[2], head.index(name) + 1))
        elif name in order and latches:
            problems.append('%s is in chain 0 %d links behind the lockup latch %s, not ahead of it' % (
                name, order.index(name) - latches[0], unescape(order[latches[0]])))
        else:
            problems.append('%s is not on the chain from %s' % (name, REG_CHAIN))
    head_flops = sum(1 for inst in head if design['components'][inst][0].startswith('SDFH'))
    report.item('reg_chain', problems, 'chain 0: %d flops ahead of %s, %s' % (
        head_flops, unescape(order[latches[0]]) if latches else 'no latch', ', '.join(positions) or 'no reg_clk spare flop'))

    # Distance: every cell of the group near some reg_clk flop of the design; and, as a figure, how
    # far any reg_clk flop is from the nearest reg_clk spare flop.
    reg_flops = []
    for name, (master, status) in design['components'].items():
        if master.startswith('SDFH') and name not in spares and master in sizes and status and \
                status[0] != 'UNPLACED' and netlist.source_port(name, 'CLK') == REG_CLOCK:
            reg_flops.append((name, centre(master, status, sizes, units)))
    problems = []
    if not reg_flops:
        problems.append('no flop of the design is clocked by %s' % REG_CLOCK)
    placed = [name for name in cells if spares[name][4] and spares[name][4][0] != 'UNPLACED' and spares[name][3] in sizes]
    if len(placed) != len(cells):
        problems.append('%d cells of the reg_clk group are not placed or not in the LEF' % (len(cells) - len(placed)))
    bound = settings['reg_distance']
    worst = None
    for name in placed:
        x, y = centre(spares[name][3], spares[name][4], sizes, units)
        if not reg_flops:
            break
        distance, flop = min((math.hypot(x - fx, y - fy), flop) for flop, (fx, fy) in reg_flops)
        if worst is None or distance > worst[0]:
            worst = (distance, name, flop)
        if distance > bound:
            problems.append('%s is %.2f um from the nearest reg_clk flop %s, over %.2f um' % (
                name, distance, unescape(flop), bound))
    sites = [(name, centre(spares[name][3], spares[name][4], sizes, units)) for name in placed if name in flops]
    farthest = None
    for flop, (x, y) in reg_flops:
        if not sites:
            break
        distance, spare = min((math.hypot(x - sx, y - sy), spare) for spare, (sx, sy) in sites)
        if farthest is None or distance > farthest[0]:
            farthest = (distance, flop, spare)
    detail = '%d cells, %d reg_clk flops' % (len(cells), len(reg_flops))
    if worst:
        detail += ', worst %.2f um (%s to %s, bound %.2f um)' % (worst[0], worst[1], unescape(worst[2]), bound)
    if farthest:
        detail += '; reg_clk flop farthest from a reg_clk spare flop: %s %.2f um' % (unescape(farthest[1]), farthest[0])
    report.item('reg_distance', problems, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_path', metavar='DEF')
    parser.add_argument('settings', metavar='SETTINGS')
    parser.add_argument('--worst', type=float, help='bound on the worst distance (um) instead of the settings')
    parser.add_argument('--p95', type=float, help='bound on the 95th percentile (um) instead of the settings')
    parser.add_argument('--revision', type=int, help='expected design revision')
    parser.add_argument('--used', metavar='FILE', help='spare cells in use, one instance name a line')
    parser.add_argument('--lef', action='append', help='cell LEF, repeated (default: the three ASAP7 Vt libraries)')
    arguments = parser.parse_args()
    if not arguments.lef:
        if 'FLOW_HOME' not in os.environ:
            print('SPARES FAIL no --lef and no FLOW_HOME to find the cell LEF')
            return 1
        folder = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
        arguments.lef = [os.path.join(folder, 'asap7sc7p5t_28_%s_1x_220121a.lef' % vt) for vt in ('R', 'L', 'SL')]
    try:
        return check(arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print('SPARES FAIL %s' % error)
        return 1


if __name__ == '__main__':
    sys.exit(main())
