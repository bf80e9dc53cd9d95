#!/usr/bin/env python3
"""Rename spare flops in a netlist to the synthesized registers they stand for.

Reads the netlist on stdin and writes it to stdout. Each line of PAIRS names a spare instance and
an RTL register; the register's instance name is looked up in the word-level netlist WORDS.
"""
import re
import sys


def read_pairs(path):
    pairs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit('%s:%d: expected a spare and a register, got %r' % (path, number, line))
            pairs.append(tuple(fields))
    if not pairs:
        raise SystemExit('%s: no pairs' % path)
    return pairs


def register_names(words_path, register):
    pattern = re.compile(r'^\s*\w+\s+\\(%s\$_\w+)\s' % re.escape(register), re.M)
    with open(words_path) as handle:
        return sorted(set(pattern.findall(handle.read())))


def main():
    if len(sys.argv) != 3:
        raise SystemExit('usage: pair_spares.py PAIRS WORDS < netlist > netlist')
    pairs = read_pairs(sys.argv[1])
    netlist = sys.stdin.read()
    for spare, register in pairs:
        names = register_names(sys.argv[2], register)
        if len(names) != 1:
            raise SystemExit('register %s: %d instances in %s' % (register, len(names), sys.argv[2]))
        instance = re.compile(r'^(\s*SDFH\w+\s+)%s(\s*\()' % re.escape(spare), re.M)
        netlist, count = instance.subn(lambda match: match.group(1) + '\\' + names[0] + ' ' + match.group(2), netlist)
        if count != 1:
            raise SystemExit('spare flop %s: %d instances in the netlist' % (spare, count))
        sys.stderr.write('paired %s with %s\n' % (spare, names[0]))
    sys.stdout.write(netlist)


if __name__ == '__main__':
    main()
