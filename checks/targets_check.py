#!/usr/bin/env python3
import re
import sys

# TARGETS
PLANNED_CELLS = 50000
CELL_TOLERANCE = 0.10          # the plan's count is an estimate
SLVT_SHARE_MAX = 0.28

# Fill, taps, end caps and decaps are not logic cells.
NOT_LOGIC = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)", re.I)


def cells_of(def_path):
    """Masters of the placed standard cells of a DEF, macros left out."""
    masters = []
    in_components = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match and match.group(1).endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM")):
                    masters.append(match.group(1))
    return masters


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: targets_check.py FINAL.def")
    masters = cells_of(sys.argv[1])
    logic = [master for master in masters if not NOT_LOGIC.match(master)]
    if not logic:
        print(f"FAIL cells: no standard cell found in {sys.argv[1]}")
        print("0 passed, 1 failed")
        sys.exit(1)

    results = []
    low = PLANNED_CELLS * (1 - CELL_TOLERANCE)
    high = PLANNED_CELLS * (1 + CELL_TOLERANCE)
    results.append(("placed_cells", low <= len(logic) <= high,
                    f"{len(logic)} placed cells, planned {PLANNED_CELLS} within {CELL_TOLERANCE:.0%}"))
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = slvt / len(logic)
    results.append(("slvt_share", share <= SLVT_SHARE_MAX,
                    f"{slvt} SLVT cells, {share:.1%} of {len(logic)}, at most {SLVT_SHARE_MAX:.0%}"))

    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
