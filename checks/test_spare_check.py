#!/usr/bin/env python3
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
check = os.path.join(here, 'spare_check.py')

SPARE = re.compile(r'\s*- spare_g(\d+)_\w+ \S+ .*\( (-?\d+) (-?\d+) \)')
TIE_NET = re.compile(r'\s*- spare_g(\d+)_(high|low) ')
MOVED_PIN = '( spare_g00_NAND2x1_0 A )'
MOVED_TO = 'spare_g00_low'
STALE = 'spare_g00_NAND2x1_1'
GROUP = re.compile(r'spare_g(\d+)_')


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

    passed = failed = 0
    for name, path, expected, case_flags in cases:
        code, output = run(path, settings, case_flags)
        lines = output.strip().split('\n')
        failing = set(line.split()[1] for line in lines if line.startswith('FAIL '))
        kinds = [line for line in lines if line.split()[1:2] == ['kind']]
        if expected:
            good_case = code == 1 and failing == expected and lines[-1].startswith('SPARES FAIL')
            if 'kind' in expected:
                # Every kind must miss a distance bound, not only its count.
                good_case = good_case and all(line.startswith('FAIL ') for line in kinds) and \
                    len(re.findall(r'(worst|p95) .* is over', output)) >= len(kinds) > 0
            if name == 'used_left_off':
                # The spare left off shows in the tie item, and in the output item if it drives a net.
                good_case = code == 1 and 'ties' in failing and failing <= {'ties', 'outputs'} and \
                    lines[-1].startswith('SPARES FAIL') and names[-1] + ' ' in output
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
