#!/usr/bin/env python3
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
check = os.path.join(here, 'spare_check.py')
sys.path.insert(0, here)
import spare_check  # noqa: E402  (its settings and DEF readers)

SPARE = re.compile(r'\s*- spare_g(\d+)_\w+ \S+ .*\( (-?\d+) (-?\d+) \)')
TIE_NET = re.compile(r'\s*- spare_g(\d+)_(high|low) ')
MOVED_PIN = '( spare_g00_NAND2x1_0 A )'
MOVED_TO = 'spare_g00_low'
STALE = 'spare_g00_NAND2x1_1'
GROUP = re.compile(r'spare_g(\d+)_')
PLACE = re.compile(r'\( (-?\d+) (-?\d+) \)')
REG_MOVE = 50.0                      # um north, off the south edge's strip of reg_clk flops
CORE_FLOP = 'spare_g00_SDFHx1_0'     # a grid spare flop, whose CLK net is a core_clk net


# A check that stops on an error also ends on SPARES FAIL, so a bad copy counts only when the
# check ran to its summary.
def finished(lines):
    return re.match(r'SPARES FAIL \d+ of the checks failed', lines[-1]) is not None


def run(def_path, settings, flags):
    result = subprocess.run([sys.executable, check] + flags + [def_path, settings], capture_output=True, text=True)
    return result.returncode, result.stdout


# CASES
# Both bad inputs are copies of the good DEF, written line by line because it is about 60 MB.
def west_groups(good):
    middle = None
    inside = {}
    with open(good) as handle:
        for line in handle:
            if line.startswith('DIEAREA'):
                middle = int(line.split()[6]) / 2.0
            match = SPARE.match(line)
            if match:
                x, y = int(match.group(2)), int(match.group(3))
                group = match.group(1)
                inside[group] = inside.get(group, True) and x < middle and y > middle
            elif line.startswith('END COMPONENTS'):
                break
    return set(group for group, west in inside.items() if west)


def without_west_leg(good, path):
    groups = west_groups(good)
    if not groups:
        raise RuntimeError('no spare group lies in the west leg of %s' % good)
    dropped = {'COMPONENTS': 0, 'NETS': 0}
    section = None
    skipping = False
    with open(good) as source, open(path + '.body', 'w') as target:
        for line in source:
            words = line.split(None, 2)
            if words and words[0] in dropped:
                section = words[0]
            elif line.startswith('END '):
                section = None
            if skipping:
                skipping = ';' not in line
                continue
            if section == 'COMPONENTS':
                match = SPARE.match(line)
                if match and match.group(1) in groups:
                    dropped[section] += 1
                    skipping = ';' not in line
                    continue
            elif section == 'NETS':
                match = TIE_NET.match(line)
                if match and match.group(1) in groups:
                    dropped[section] += 1
                    skipping = ';' not in line
                    continue
            target.write(line)

    # Section counts are fixed in a second pass, once the dropped statements are known.
    with open(path + '.body') as source, open(path, 'w') as target:
        for line in source:
            words = line.split()
            if len(words) == 3 and words[0] in dropped and words[2] == ';':
                line = '%s %d ;\n' % (words[0], int(words[1]) - dropped[words[0]])
            target.write(line)
    os.remove(path + '.body')
    return '%d groups in the west leg, %d cells and %d tie nets removed' % (
        len(groups), dropped['COMPONENTS'], dropped['NETS'])


def tie_moved(good, path):
    # One NAND2 input leaves its group's high tie net for the same group's low tie net.
    moved = added = False
    with open(good) as source, open(path, 'w') as target:
        for line in source:
            if MOVED_PIN in line:
                line = line.replace(MOVED_PIN + ' ', '', 1).replace(MOVED_PIN, '', 1)
                moved = True
            if line.startswith('    - %s ' % MOVED_TO):
                line = line.replace(MOVED_TO + ' ', '%s %s ' % (MOVED_TO, MOVED_PIN), 1)
                added = True
            target.write(line)
    if not (moved and added):
        raise RuntimeError('%s or %s is not in %s' % (MOVED_PIN, MOVED_TO, good))
    return '%s moved to %s' % (MOVED_PIN, MOVED_TO)


# THE REG_CLK GROUP
# Three more bad copies when the settings have a reg_clk group (release 1.5): the group moved far
# from the reg_clk flops, one of its flops clocked from a core_clk net, and one of its flops
# stitched behind the lockup latch of chain 0. Each edits only what its case names.
def reg_group(good, settings):
    # The group whose cells are spare_reg_group's mix, or None without such settings.
    reg_mix = spare_check.read_settings(settings)['reg_mix']
    if not reg_mix:
        return None
    shape = set((kind, index) for kind, master, count, tie in reg_mix for index in range(count))
    cells = {}
    with open(good) as handle:
        for line in handle:
            match = SPARE.match(line)
            if match:
                name = line.split()[1]
                kind, index = spare_check.SPARE.match(name).group(2, 3)
                cells.setdefault(match.group(1), set()).add((kind, int(index)))
            elif line.startswith('END COMPONENTS'):
                break
    groups = [group for group, held in cells.items() if held == shape]
    if len(groups) != 1:
        raise RuntimeError('%d groups of %s hold the reg_clk mix, 1 expected' % (len(groups), good))
    return groups[0]


def reg_moved(good, path, group):
    # Every cell of the group moves REG_MOVE um north.
    units = None
    moved = 0
    with open(good) as source, open(path, 'w') as target:
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            match = SPARE.match(line)
            if match and match.group(1) == group:
                place = PLACE.search(line)
                line = line[:place.start()] + '( %s %d )' % (
                    place.group(1), int(place.group(2)) + int(round(REG_MOVE * units))) + line[place.end():]
                moved += 1
            target.write(line)
    if not moved:
        raise RuntimeError('no cell of spare_g%s in %s' % (group, good))
    return '%d cells of spare_g%s moved %.0f um north' % (moved, group, REG_MOVE)


def rewrite_nets(good, path, edits):
    # Copies the DEF with the connections of each net named in EDITS replaced. A net's connections
    # are the pins ahead of its first + or ;, which may run over several lines; wiring is kept.
    written = set()
    section = None
    header = None
    with open(good) as source, open(path, 'w') as target:
        for line in source:
            if section is None:
                if line.startswith('NETS '):
                    section = 'NETS'
                target.write(line)
                continue
            if header is None:
                words = line.split()
                if line.startswith('END NETS'):
                    section = None
                if not words or words[0] != '-':
                    target.write(line)
                    continue
                header = []
            header.append(line)
            words = line.split()
            if '+' not in words and ';' not in words:
                continue
            name = header[0].split()[1]
            if name in edits:
                end = min(words.index(mark) for mark in ('+', ';') if mark in words)
                pins = ' '.join('( %s %s )' % pin for pin in edits[name])
                target.write('    - %s %s %s\n' % (name, pins, ' '.join(words[end:])))
                written.add(name)
            else:
                target.writelines(header)
            header = None
    if written != set(edits):
        raise RuntimeError('nets %s not found in %s' % (' '.join(sorted(set(edits) - written)), good))


def nets_of(good):
    design = spare_check.read_def(good, all_nets=True)
    pin_net = {}
    for net, pins in design['nets'].items():
        for pin in pins:
            pin_net[pin] = net
    return design, pin_net


def reg_clock_moved(good, path, group, design, pin_net):
    # The group's second flop leaves its reg_clk tree net for the core_clk net of a grid spare flop.
    flop = 'spare_g%s_SDFHx1_1' % group
    old, new = pin_net.get((flop, 'CLK')), pin_net.get((CORE_FLOP, 'CLK'))
    if old is None or new is None or old == new:
        raise RuntimeError('no CLK nets of %s and %s to swap in %s' % (flop, CORE_FLOP, good))
    nets = design['nets']
    rewrite_nets(good, path, {
        old: [pin for pin in nets[old] if pin != (flop, 'CLK')],
        new: nets[new] + [(flop, 'CLK')],
    })
    return '%s CLK moved from %s to %s, the CLK net of %s' % (flop, old, new, CORE_FLOP)


def reg_behind_lockup(good, path, group, design, pin_net):
    # The group's first flop leaves its place among the reg_clk flops: its scan input's net takes
    # over what its scan output drove, and it is stitched in again right after the lockup latch.
    flop = 'spare_g%s_SDFHx1_0' % group
    nets = design['nets']
    before, after = pin_net.get((flop, 'SI')), pin_net.get((flop, 'QN'))
    latch = pin_net.get(('scan_lockup', 'Q'))
    if None in (before, after, latch) or len({before, after, latch}) != 3:
        raise RuntimeError('no scan links of %s and scan_lockup in %s' % (flop, good))
    rewrite_nets(good, path, {
        before: [pin for pin in nets[before] if pin != (flop, 'SI')] + [pin for pin in nets[after] if pin != (flop, 'QN')],
        after: [(flop, 'QN')] + [pin for pin in nets[latch] if pin != ('scan_lockup', 'Q')],
        latch: [('scan_lockup', 'Q'), (flop, 'SI')],
    })
    return '%s taken out of the reg_clk flops and stitched after scan_lockup' % flop


# LISTS OF SPARES IN USE
def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.lstrip().startswith('#')]


def used_list(path, names):
    with open(path, 'w') as handle:
        handle.write(''.join(name + '\n' for name in names))


def with_list(flags, path):
    flags = list(flags)
    if '--used' in flags:
        flags[flags.index('--used') + 1] = path
    else:
        flags += ['--used', path]
    return flags


# RUNS
def main(good, settings, folder, *flags):
    flags = list(flags)
    os.makedirs(folder, exist_ok=True)
    west = os.path.join(folder, 'west_leg_removed.def')
    moved = os.path.join(folder, 'tie_moved.def')
    print('made  %-18s %s' % ('west_leg_removed', without_west_leg(good, west)))
    print('made  %-18s %s' % ('tie_moved', tie_moved(good, moved)))

    # A list naming a spare that is still on its ties must fail, and with a list given, so must
    # the same list without its last entry, because that spare's pins are off its ties.
    names = read_names(flags[flags.index('--used') + 1]) if '--used' in flags else []
    for name in (STALE, MOVED_PIN.split()[1]):
        if name in names:
            raise RuntimeError('%s is in use, so the test cannot take it' % name)
    stale = os.path.join(folder, 'used_stale.txt')
    used_list(stale, names + [STALE])
    print('made  %-18s %s added to the list of %d' % ('used_stale', STALE, len(names)))

    # A listed spare of the west leg is gone from that copy.
    listed_groups = set(match.group(1) for match in map(GROUP.match, names) if match)
    west_used = bool(listed_groups & west_groups(good))
    cases = [
        ('good', good, set(), flags),
        ('west_leg_removed', west, {'groups', 'kind'} | ({'used'} if west_used else set()), flags),
        ('tie_moved', moved, {'ties'}, flags),
        ('used_stale', good, {'used'}, with_list(flags, stale)),
    ]
    if names:
        left_off = os.path.join(folder, 'used_left_off.txt')
        used_list(left_off, names[:-1])
        print('made  %-18s %s left off the list' % ('used_left_off', names[-1]))
        cases.append(('used_left_off', good, {'ties'}, with_list(flags, left_off)))

    # The reg_clk group's cases, each with the reason that its item must give.
    reasons = {}
    group = reg_group(good, settings)
    if group is not None:
        design, pin_net = nets_of(good)
        for name, make, item, reason in (
                ('reg_moved', reg_moved, 'reg_distance', r'from the nearest reg_clk flop .* over'),
                ('reg_clock_moved', reg_clock_moved, 'reg_clock', r'CLK is clocked from core_clk, not reg_clk'),
                ('reg_behind_lockup', reg_behind_lockup, 'reg_chain', r'behind the lockup latch')):
            path = os.path.join(folder, name + '.def')
            extra = (design, pin_net) if make is not reg_moved else ()
            print('made  %-18s %s' % (name, make(good, path, group, *extra)))
            cases.append((name, path, {item}, flags))
            reasons[name] = reason

    passed = failed = 0
    for name, path, expected, case_flags in cases:
        code, output = run(path, settings, case_flags)
        lines = output.strip().split('\n')
        failing = set(line.split()[1] for line in lines if line.startswith('FAIL '))
        kinds = [line for line in lines if line.split()[1:2] == ['kind']]
        if expected:
            good_case = code == 1 and failing == expected and finished(lines)
            if 'kind' in expected:
                # Every kind must miss a distance bound, not only its count.
                good_case = good_case and all(line.startswith('FAIL ') for line in kinds) and \
                    len(re.findall(r'(worst|p95) .* is over', output)) >= len(kinds) > 0
            if name in reasons:
                good_case = good_case and re.search(reasons[name], output) is not None
            if name == 'used_left_off':
                # The spare left off shows in the tie item, and in the output item if it drives a net.
                good_case = code == 1 and 'ties' in failing and failing <= {'ties', 'outputs'} and \
                    finished(lines) and names[-1] + ' ' in output
            wanted = 'fails on ' + ' and '.join(sorted(expected))
        else:
            good_case = code == 0 and not failing and lines[-1].startswith('SPARES PASS')
            wanted = 'passes'
        print('%-5s %-18s %s' % ('ok' if good_case else 'WRONG', name, wanted))
        shown = lines if not good_case else [line for line in lines if not line.startswith('PASS ')]
        print('\n'.join('      ' + line for line in shown))
        passed += good_case
        failed += not good_case
    print('%d passed, %d failed' % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main(*sys.argv[1:]))
