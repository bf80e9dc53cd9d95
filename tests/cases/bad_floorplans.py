#!/usr/bin/env python3
import re
import sys


def turned_macro(text):
    # The first SRAM turned R180, which puts its pins on the wrong side.
    return re.sub(r'(- \S+ fakeram_256x64 \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )F?N\b', r'\1S', text, count=1)


def row_in_quarter(text):
    die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    middle = (die[2] - die[0]) // 2
    row = 'ROW EXTRA_ROW asap7sc7p5t %d %d N DO 100 BY 1 STEP 54 0 ;\n' % (middle + 5400, middle + 5400)
    return text.replace('\nROW ', '\n' + row + 'ROW ', 1)


def reversed_fail_pins(text):
    # fail_data[0] and fail_data[95] trade places.
    places = {}
    for bit in (0, 95):
        match = re.search(r'- fail_data\[%d\] [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)' % bit, text)
        places[bit] = match.group(0), match.group(1), match.group(2)
    for bit, other in ((0, 95), (95, 0)):
        entry, x, y = places[bit]
        text = text.replace(entry, entry.replace('( %s %s )' % (x, y), '( %s %s )' % places[other][1:]), 1)
    return text


def broken_chain(text):
    # One scan input loses its connection, so a chain stops halfway.
    nets = text.index('\nNETS ')
    match = re.compile(r' \( \S+ SI \)').search(text, nets)
    return text[:match.start()] + text[match.end():]


FAULTS = {
    'macro_r180': (turned_macro, 'macro orientation'),
    'row_in_quarter': (row_in_quarter, 'quarter rows'),
    'fail_pins_reversed': (reversed_fail_pins, 'fail order'),
    'broken_chain': (broken_chain, 'scan chains'),
}


def main(source, folder):
    with open(source) as handle:
        text = handle.read()
    for name, (fault, item) in FAULTS.items():
        changed = fault(text)
        if changed == text:
            raise SystemExit('%s: the fault changed nothing' % name)
        with open('%s/%s.def' % (folder, name), 'w') as handle:
            handle.write(changed)
        print('%s %s' % (name, item))


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2])
