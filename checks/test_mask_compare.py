#!/usr/bin/env python3
import os
import re
import subprocess
import sys

import klayout.db as db

here = os.path.dirname(os.path.abspath(__file__))
check = os.path.join(here, 'mask_compare.py')

ACTIVE = (11, 0)
M1 = (19, 0)
SHAPE_UM = 0.5


def run(old, new, flags):
    result = subprocess.run([sys.executable, check] + flags + [old, new], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# CASES
# Each bad stream is the new one with a single box added in the outline's notch, where no cell
# or wire stands, so that the box cannot hide inside a shape of the same layer.
def with_box(new, cases, layers):
    layout = db.Layout()
    layout.read(new)
    top = layout.top_cell()
    die = top.dbbox()
    x = die.left + 0.75 * die.width()
    y = die.bottom + 0.75 * die.height()
    box = db.DBox(x, y, x + SHAPE_UM, y + SHAPE_UM)
    written = {}
    for name, key in layers.items():
        index = layout.layer(*key)
        shape = top.shapes(index).insert(box)
        path = os.path.join(cases, '%s.gds' % name)
        layout.write(path)
        top.shapes(index).erase(shape)
        written[name] = path
        print('made  %-14s %g um box on %d/%d at (%.2f %.2f) um' % (name, SHAPE_UM, key[0], key[1], x, y))
    return written


# RUNS
def main(old, new, cases, *flags):
    os.makedirs(cases, exist_ok=True)
    flags = list(flags)
    passed = failed = 0

    def record(name, good_case, wanted, output):
        nonlocal passed, failed
        print('%-5s %-14s %s' % ('ok' if good_case else 'WRONG', name, wanted))
        lines = output.strip().split('\n')
        shown = lines if not good_case else [line for line in lines if not re.match(r'\d+/\d+ ', line)]
        print('\n'.join('      ' + line for line in shown), flush=True)
        passed += good_case
        failed += not good_case

    code, output = run(old, new, flags)
    match = re.search(r'^lowest changed metal: (\S+)', output, re.M)
    lowest = match.group(1) if match else 'none'
    record('good', code == 0 and 'MASKS PASS' in output and match is not None, 'passes', output)

    # The M1 box is made to lie below the good pair's lowest changed layer, which the check is
    # told of. A pair that changes M1 itself leaves no metal below it, so that case is skipped.
    layers = {'active_added': ACTIVE}
    if lowest not in ('none', 'M1'):
        layers['m1_added'] = M1
    copies = with_box(new, cases, layers)
    code, output = run(old, copies['active_added'], flags)
    record('active_added', code == 1 and 'MASKS FAIL' in output and
           re.search(r'^11/0 .* differs', output, re.M) is not None and
           'the lowest changed layer is not a metal or via layer' in output,
           'fails on Active drawing', output)

    if 'm1_added' in copies:
        code, output = run(old, copies['m1_added'], flags + ['--lowest', lowest])
        record('m1_added', code == 1 and 'MASKS FAIL' in output and
               re.search(r'M1 drawing \(19/0\) differs below %s' % lowest, output) is not None,
               'fails on M1 drawing below %s' % lowest, output)
    else:
        print('skip  m1_added       the good pair changes %s, so no metal lies below it' % lowest)

    print('%d passed, %d failed' % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main(*sys.argv[1:]))
