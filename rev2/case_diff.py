#!/usr/bin/env python3
import os
import re
import sys

LINE = re.compile(r"^(#.*|case \S+|rec [0-9a-f]{24}|sol [0-9a-f]{20}|idle [0-9]+|end)$")


def read_case_file(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    items = []
    for number, line in enumerate(lines, 1):
        if not LINE.match(line):
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        if not line.startswith("#"):
            items.append(line)
    if not items or items[-1] != "end":
        raise ValueError(f"{path}: no end line")
    return items


def malformed(record):
    map_bits = record & ((1 << 64) - 1)
    group = (record >> 64) & 0xF
    row = (record >> 68) & 0x7FF
    kind = (record >> 87) & 0x3
    if record >> 90:
        return True
    if kind == 0:
        return map_bits == 0
    if kind == 1:
        return row > 2 or map_bits == 0
    if kind == 2:
        return group != 0 or map_bits >> 4 != 0 or map_bits & 7 == 0 or (map_bits & 8 != 0 and row > 2)
    return map_bits != 0 or group != 0 or row != 0


# How each region closes, in solution order: True for its own region end, False for a mark or a tag.
def region_closes(records):
    closes = []
    open_tag = None
    for record in records:
        tag = (record >> 79) & 0xFF
        first = (record >> 89) & 1
        if open_tag is not None and (tag != open_tag or first):
            closes.append(False)
            open_tag = None
        if open_tag is None:
            open_tag = tag
        if (record >> 87) & 3 == 3 and not malformed(record):
            closes.append(True)
            open_tag = None
    if open_tag is not None:
        raise ValueError("the last region is never closed")
    return closes


def compare(locked_path, new_path):
    problems = []
    locked = read_case_file(locked_path)
    new = read_case_file(new_path)
    locked_rest = [line for line in locked if not line.startswith("sol ")]
    new_rest = [line for line in new if not line.startswith("sol ")]
    if locked_rest != new_rest:
        problems.append("records, cases or idle lines differ")
    locked_solutions = [int(line[4:], 16) for line in locked if line.startswith("sol ")]
    new_solutions = [int(line[4:], 16) for line in new if line.startswith("sol ")]
    records = [int(line[4:], 16) for line in new if line.startswith("rec ")]
    closes = region_closes(records)
    if not len(locked_solutions) == len(new_solutions) == len(closes):
        problems.append(f"{len(locked_solutions)} locked solutions, {len(new_solutions)} new, {len(closes)} regions")
        return len(new_solutions), 0, problems

    changed = 0
    lost_ends = 0
    for index, (old, value, by_end) in enumerate(zip(locked_solutions, new_solutions, closes)):
        if not by_end:
            lost_ends += 1
            if not value & 4:
                problems.append(f"solution {index}: region closed without its end, bit 2 clear ({value:020x})")
        if old == value:
            continue
        changed += 1
        if (old ^ value) & ~4:
            problems.append(f"solution {index}: {old:020x} -> {value:020x} changes bits outside bit 2")
        elif by_end:
            problems.append(f"solution {index}: {old:020x} -> {value:020x} in a region closed by its own end")
    print(f"{os.path.basename(new_path)}: {len(new_solutions)} solutions compared, {changed} changed, "
          f"{lost_ends} regions closed without their end")
    return len(new_solutions), changed, problems


def main():
    if len(sys.argv) < 3:
        print("usage: case_diff.py LOCKED_DIR NEW_FILE...", file=sys.stderr)
        return 2
    locked_dir = sys.argv[1]
    failed = 0
    for new_path in sys.argv[2:]:
        locked_path = os.path.join(locked_dir, os.path.basename(new_path))
        try:
            _, _, problems = compare(locked_path, new_path)
        except (OSError, ValueError) as error:
            problems = [str(error)]
        for problem in problems:
            print(f"{os.path.basename(new_path)}: {problem}")
        failed += bool(problems)
    print(f"{len(sys.argv) - 2 - failed} files pass, {failed} fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
