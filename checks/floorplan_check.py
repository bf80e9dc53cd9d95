#!/usr/bin/env python3
import os
import re
import sys


# SETTINGS
def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set\s+(\w+)\s+(.+?)\s*(;#.*)?$', line)
            if match:
                values[match.group(1)] = match.group(2).strip().strip('{}')
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            master = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


# DEF READER
def statements(text, section):
    start = re.search(r'^%s\b.*$' % section, text, re.M)
    if not start:
        return []
    end = text.index('END %s' % section, start.end())
    body = text[start.end():end]
    return [s.strip() for s in body.split(';') if s.strip().startswith('-')]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design['units'] = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    box = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    design['die'] = box

    design['rows'] = []
    for match in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design['rows'].append((x, y, x + count * step))

    design['components'] = {}
    for entry in statements(text, 'COMPONENTS'):
        words = entry.split()
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)', entry)
        design['components'][words[1]] = {
            'master': words[2],
            'status': place.group(1) if place else 'UNPLACED',
            'x': int(place.group(2)) if place else None,
            'y': int(place.group(3)) if place else None,
            'orient': place.group(4) if place else None,
        }

    design['pins'] = {}
    for entry in statements(text, 'PINS'):
        name = entry.split()[1]
        layer = re.search(r'\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)', entry)
        use = re.search(r'\+ USE (\w+)', entry)
        design['pins'][name] = {
            'use': use.group(1) if use else 'SIGNAL',
            'layer': layer.group(1) if layer else None,
            'x': int(place.group(2)) if place else None,
            'y': int(place.group(3)) if place else None,
            'shape': [int(v) for v in layer.groups()[1:]] if layer else None,
        }

    design['blockages'] = []
    for match in re.finditer(r'- (LAYER (\w+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
        layer = match.group(2) or 'placement'
        design['blockages'].append((layer, [int(v) for v in match.groups()[2:]]))

    design['nets'] = {}
    design['wires'] = []
    for section, special in (('NETS', False), ('SPECIALNETS', True)):
        for entry in statements(text, section):
            name = entry.split()[1]
            if not special:
                design['nets'][name] = re.findall(r'\( (\S+) (\S+)(?: \+ \w+)? \)', entry.split('+ USE')[0])
            for wire in re.finditer(r'(?:ROUTED|FIXED|COVER|NEW) (\w+) (\d+ )?(?:\+ \w+ \w+ )?((?:\( [^)]* \) ?)+)', entry):
                layer = wire.group(1)
                width = int(wire.group(2)) if wire.group(2) else 0
                points = []
                for point in re.findall(r'\( ([^)]*) \)', wire.group(3)):
                    parts = point.split()
                    points.append(parts[:2])
                design['wires'].append((name, layer, width, points, special))
    return design


# GEOMETRY
def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def wire_boxes(width, points, special):
    # Regular wires run on half their width past each end, special wires stop at their ends.
    boxes = []
    previous = None
    half = width // 2
    extension = 0 if special else half
    for point in points:
        x = previous[0] if point[0] == '*' else int(point[0])
        y = previous[1] if point[1] == '*' else int(point[1])
        current = (x, y)
        if previous is not None:
            across_x = half if previous[0] == x else extension
            across_y = half if previous[1] == y else extension
            boxes.append((min(previous[0], x) - across_x, min(previous[1], y) - across_y,
                          max(previous[0], x) + across_x, max(previous[1], y) + across_y))
        previous = current
    if len(points) == 1 and previous is not None:
        boxes.append((previous[0], previous[1], previous[0], previous[1]))
    return boxes


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, good, detail):
        print('%-5s %-22s %s' % ('PASS' if good else 'FAIL', name, detail))
        if not good:
            self.failures += 1

    def note(self, name, detail):
        print('%-5s %-22s %s' % ('INFO', name, detail))


# Fill and decaps go in after routing and are not counted as used area.
FILL = re.compile(r'(FILLER|DECAP)')


def check(def_path, settings_path, allow_unstitched=False, routed=False):
    settings = read_settings(settings_path)
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')
    lefs = [os.path.join(platform, 'lef', 'asap7sc7p5t_28_%s_1x_220121a.lef' % vt) for vt in ('R', 'L', 'SL')]
    lefs += [os.path.join(platform, 'lef', '%s.lef' % name) for name in settings['macros'].split()]
    sizes = lef_sizes(lefs)
    design = read_def(def_path)
    report = Report()
    unit = design['units']
    die = design['die']
    side = die[2] - die[0]
    middle = die[0] + side // 2
    quarter = (middle, middle, die[2], die[3])
    margin = round(float(settings['core_margin']) * unit)
    core_side = side - 2 * margin

    def box_of(component):
        width, height = sizes[component['master']]
        width, height = round(width * unit), round(height * unit)
        if component['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (component['x'], component['y'], component['x'] + width, component['y'] + height)

    # Utilization of the L
    unplaced = [name for name, c in design['components'].items() if c['status'] == 'UNPLACED']
    report.item('placed', not unplaced, '%d unplaced instances' % len(unplaced) + (
        ' (%s ...)' % unplaced[0] if unplaced else ''))
    used = 0.0
    for component in design['components'].values():
        if FILL.match(component['master']):
            continue
        width, height = sizes[component['master']]
        used += width * height
    l_area = (core_side / unit) ** 2 - ((die[2] - middle) / unit) ** 2
    utilization = used / l_area
    if not settings['utilization']:
        # A layout given its half side has no start target, so its utilization is a figure only.
        report.note('utilization', '%.1f%% of the L (%.0f of %.0f um2), no start target' % (
            100 * utilization, used, l_area))
        target = None
    else:
        target = float(settings['utilization'])
        tolerance = float(settings['utilization_tolerance'])
    if target is None:
        pass
    elif routed:
        # The clock tree and the hold repair add cells after placement, so the start target is
        # held on the placed design and a routed one only reports its figure.
        report.note('utilization', '%.1f%% of the L (%.0f of %.0f um2), start target %.0f%% held at placement' % (
            100 * utilization, used, l_area, 100 * target))
    else:
        report.item('utilization', abs(utilization - target) <= tolerance,
                    '%.1f%% of the L (%.0f of %.0f um2), target %.0f%% within %.0f points' % (
                        100 * utilization, used, l_area, 100 * target, 100 * tolerance))

    # Northeast quarter
    rows = [r for r in design['rows'] if overlaps((r[0], r[1], r[2], r[1] + 1), quarter)]
    report.item('quarter rows', not rows, '%d rows reach into the northeast quarter' % len(rows))
    cells = [n for n, c in design['components'].items() if c['x'] is not None and overlaps(box_of(c), quarter)]
    report.item('quarter cells', not cells, '%d instances in the northeast quarter' % len(cells) + (
        ' (%s ...)' % cells[0] if cells else ''))
    pins = [n for n, p in design['pins'].items() if p['x'] is not None
            and overlaps((p['x'] + p['shape'][0], p['y'] + p['shape'][1], p['x'] + p['shape'][2], p['y'] + p['shape'][3]), quarter)]
    report.item('quarter pins', not pins, '%d pins in the northeast quarter' % len(pins))
    wires = set()
    for name, layer, width, points, special in design['wires']:
        if any(overlaps(box, quarter) for box in wire_boxes(width, points, special)):
            wires.add((name, layer))
    report.item('quarter wires', not wires, '%d nets have wires in the northeast quarter' % len(wires) + (
        ' (%s on %s ...)' % sorted(wires)[0] if wires else ''))
    covered = {layer for layer, box in design['blockages'] if box[0] <= middle and box[1] <= middle
               and box[2] >= die[2] and box[3] >= die[3]}
    missing = [layer for layer in settings['routing_layers'].split() + ['placement'] if layer not in covered]
    report.item('quarter blockages', not missing, 'closed on %s' % ('every routing layer and to placement'
                if not missing else 'all but ' + ' '.join(missing)))

    # Pin sides
    def edge_of(pin):
        x, y = pin['x'], pin['y']
        if x <= die[0] + margin:
            return 'west'
        if x >= die[2] - margin:
            return 'east'
        if y <= die[1] + margin:
            return 'south'
        if y >= die[3] - margin:
            return 'north'
        return 'inside'

    wrong = []
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if pin['x'] is None:
            wrong.append('%s unplaced' % name)
            continue
        edge = edge_of(pin)
        if name.startswith('fail_'):
            allowed = ('west',)
        elif name.startswith(('sol_', 'reg_')) or name in ('core_clk', 'core_rst_n'):
            allowed = ('south',)
        else:
            allowed = ('north', 'east')
        if edge not in allowed:
            wrong.append('%s on the %s edge' % (name, edge))
    report.item('pin sides', not wrong, '%d pins off their edge' % len(wrong) + (' (%s ...)' % wrong[0] if wrong else ''))
    bits = sorted((int(re.search(r'\[(\d+)\]', n).group(1)), p['y']) for n, p in design['pins'].items()
                  if n.startswith('fail_data['))
    ascending = all(a[1] < b[1] for a, b in zip(bits, bits[1:]))
    report.item('fail order', len(bits) == 96 and ascending,
                '%d fail_data pins, %s from the south' % (len(bits), 'ascending' if ascending else 'not ascending'))

    # Macros
    macros = {n: c for n, c in design['components'].items() if c['master'] in settings['macros'].split()}
    bad = ['%s %s' % (n, c['orient']) for n, c in sorted(macros.items()) if c['orient'] not in ('N', 'FN')
           or c['status'] not in ('FIXED', 'FIRM')]
    report.item('macro orientation', len(macros) == 16 and not bad,
                '%d macros, %d not fixed at R0 or MY' % (len(macros), len(bad)) + (' (%s ...)' % bad[0] if bad else ''))

    # Routing layers
    top = settings['signal_layers'].split('-')[-1]
    clock_top = settings['clock_layers'].split('-')[-1]
    high = sorted({layer for _, layer, _, _, _ in design['wires'] if int(layer[1:]) > 7})
    report.item('top layer', top == 'M7' and clock_top == 'M7' and not high,
                'signals to %s, clocks to %s, wires above M7: %s' % (top, clock_top, ' '.join(high) or 'none'))

    # Scan chains
    report_chains(design, settings, report, allow_unstitched)
    return report.failures


def report_chains(design, settings, report, allow_unstitched):
    components = design['components']
    loads = {}
    for net, pins in design['nets'].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    output_net = {}
    for net, pins in design['nets'].items():
        for inst, pin in pins:
            if inst != 'PIN' and pin in ('QN', 'Q', 'Y'):
                output_net[inst] = net

    def next_hops(net):
        # Scan inputs reached through buffers and inverters, and scan outputs.
        found = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == 'PIN':
                    if pin.startswith('scan_out'):
                        found.append(('PIN', pin))
                    continue
                master = components[inst]['master']
                if pin == 'SI' or (master.startswith('DLL') and pin == 'D'):
                    found.append((inst, pin))
                elif re.match(r'(BUF|INV|HB)', master) and pin == 'A' and inst in output_net:
                    todo.append(output_net[inst])
        return found

    flops = {n for n, c in components.items() if c['master'].startswith('SDFH')}
    stitched = any(pin == 'SI' for pins in design['nets'].values() for _, pin in pins)
    chains = int(settings['scan_chains'])
    if not stitched:
        report.item('scan chains', allow_unstitched, 'not stitched yet (%d scan flops)' % len(flops))
        return
    lengths = []
    problems = []
    visited = set()
    for chain in range(chains):
        port = 'scan_in[%d]' % chain
        start = [net for net, pins in design['nets'].items() if ('PIN', port) in pins]
        if not start:
            problems.append('%s drives nothing' % port)
            continue
        net = start[0]
        count = 0
        last = None
        while True:
            hops = next_hops(net)
            if len(hops) != 1:
                problems.append('chain %d forks or stops after %d flops (%d next hops)' % (chain, count, len(hops)))
                break
            inst, pin = hops[0]
            if inst == 'PIN':
                if pin != 'scan_out[%d]' % chain:
                    problems.append('chain %d ends at %s' % (chain, pin))
                break
            if inst in visited:
                problems.append('chain %d loops at %s' % (chain, inst))
                break
            visited.add(inst)
            if inst in flops:
                count += 1
                last = inst
            net = output_net.get(inst)
            if net is None:
                problems.append('%s drives nothing' % inst)
                break
        if last and re.search(r'sync\.meta', last):
            problems.append('chain %d ends on the synchronizer stage %s' % (chain, last))
        lengths.append(count)
    missed = len(flops - visited)
    if missed:
        problems.append('%d scan flops on no chain' % missed)
    tolerance = float(settings['chain_tolerance'])
    spread = (max(lengths) - min(lengths)) / max(min(lengths), 1) if lengths else 1.0
    report.item('scan chains', len(lengths) == chains and not problems and spread <= tolerance,
                '%d chains of %s flops, spread %.1f%% (at most %.0f%%)' % (
                    len(lengths), '-'.join(str(v) for v in (min(lengths), max(lengths))) if lengths else 'no',
                    100 * spread, 100 * tolerance) + ('; ' + '; '.join(problems[:3]) if problems else ''))


def main(arguments):
    allow_unstitched = '--unstitched' in arguments
    routed = '--routed' in arguments
    paths = [a for a in arguments if not a.startswith('--')]
    if len(paths) != 2:
        print('usage: floorplan_check.py [--unstitched] [--routed] PLACED.def flow/settings.tcl')
        return 2
    failures = check(paths[0], paths[1], allow_unstitched, routed)
    print('FLOORPLAN CHECK %s' % ('PASS' if failures == 0 else 'FAIL (%d items)' % failures))
    return 0 if failures == 0 else 1


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
