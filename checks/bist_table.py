#!/usr/bin/env python3
import re
import sys

USAGE = "usage: bist_table.py VIEW=LOG [VIEW=LOG ...] [--out FILE]"

# Exit 0 when every run of every view is ok, 1 when a run missed its fault or failed a check (the
# table is still written), 2 when a log is unreadable or incomplete.
RUNS = [
    "clean",
    "map0_sa0", "map1_sa1", "map2_cf", "map3_tf",
    "adr0_sa1", "adr1_sa0", "adr2_cf", "adr3_tf",
    "scl0_sa0", "scl1_sa1", "scl2_cf", "scl3_tf",
    "rf0_read_sa1", "rf0_write_sa0", "rf1_read_sa0", "rf1_write_tf",
    "rf2_read_sa0", "rf2_write_cf", "rf3_read_sa1", "rf3_write_sa1",
    "reset_restart",
]

FIELDS = ["view", "macro", "port", "fault", "cell", "aggressor", "bist_fail", "expected", "status", "done",
          "error", "cycles", "limit", "result"]
RUN_LINE = re.compile(r"^RUN (\S+)((?: [a-z_]+=\S+)+)$")
RESULTS = ("ok", "MISS", "FAIL")


def parse_log(view, path):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        raise ValueError(f"{view}: cannot read {path}: {error.strerror}")
    runs = {}
    summary = False
    for number, line in enumerate(lines, 1):
        if re.match(r"^\d+ passed, \d+ failed$", line):
            summary = True
        if not line.startswith("RUN"):
            continue
        match = RUN_LINE.match(line)
        if not match:
            raise ValueError(f"{view}: {path}:{number}: cannot parse: {line}")
        fields = dict(item.split("=", 1) for item in match.group(2).split())
        missing = [name for name in FIELDS if name not in fields]
        if missing:
            raise ValueError(f"{view}: {path}:{number}: no {', '.join(missing)}: {line}")
        if fields["view"] != view:
            raise ValueError(f"{view}: {path}:{number}: the run is of view {fields['view']}")
        if fields["result"] not in RESULTS or not fields["cycles"].isdigit() \
                or not re.fullmatch(r"[0-9a-f]{4}", fields["bist_fail"]):
            raise ValueError(f"{view}: {path}:{number}: bad value: {line}")
        name = match.group(1)
        if name not in RUNS:
            raise ValueError(f"{view}: {path}:{number}: unknown run {name}")
        if name in runs:
            raise ValueError(f"{view}: {path}:{number}: run {name} twice")
        runs[name] = fields
    absent = [name for name in RUNS if name not in runs]
    if absent:
        raise ValueError(f"{view}: {path}: runs missing: {', '.join(absent)}")
    if not summary:
        raise ValueError(f"{view}: {path}: no summary line, the simulation did not finish")
    return runs


def ending(fields):
    flags = []
    if fields["done"] == "1":
        flags.append("done")
    if fields["error"] == "1":
        flags.append("error")
    return "+".join(flags) or "none"


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def main(arguments):
    out = None
    views = []
    while arguments:
        argument = arguments.pop(0)
        if argument == "--out" and arguments:
            out = arguments.pop(0)
        elif "=" in argument:
            views.append(tuple(argument.split("=", 1)))
        else:
            print(USAGE, file=sys.stderr)
            return 2
    if not views:
        print(USAGE, file=sys.stderr)
        return 2

    logs = {}
    for view, path in views:
        try:
            logs[view] = parse_log(view, path)
        except ValueError as error:
            print(f"ERROR {error}", file=sys.stderr)
            return 2

    # Fault columns come from the first view, and every other view must have planted the same.
    first = logs[views[0][0]]
    for view, _ in views[1:]:
        for name in RUNS:
            for key in ("macro", "port", "fault", "cell", "aggressor", "expected", "limit"):
                if logs[view][name][key] != first[name][key]:
                    print(f"ERROR {view}: run {name} has {key} {logs[view][name][key]}, "
                          f"{views[0][0]} has {first[name][key]}", file=sys.stderr)
                    return 2

    header = ["run", "macro", "port", "fault", "cell", "aggressor", "expected BIST_FAIL"]
    for view, _ in views:
        label = "RTL" if view == "rtl" else view
        header += [f"{label} BIST_FAIL, end", f"{label} cycles", f"{label} result"]
    rows = [header]
    passed = 0
    failed = 0
    for name in RUNS:
        fields = first[name]
        row = [name, fields["macro"].replace("*", "."), fields["port"], fields["fault"], fields["cell"],
               fields["aggressor"], fields["expected"]]
        for view, _ in views:
            run = logs[view][name]
            row += [f"{run['bist_fail']}, {ending(run)}", run["cycles"], run["result"]]
            if run["result"] == "ok":
                passed += 1
            else:
                failed += 1
                print(f"{view} {name}: {run['result']}, BIST_FAIL {run['bist_fail']}, expected "
                      f"{run['expected']}, {ending(run)}, {run['cycles']} cycles")
        rows.append(row)

    text = table(rows)
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    for view, _ in views:
        worst = max(int(logs[view][name]["cycles"]) for name in RUNS)
        print(f"{view}: longest run {worst} cycles, limit {first['clean']['limit']}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
