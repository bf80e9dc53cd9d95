#!/usr/bin/env python3
"""Where a sign-off run's static drop sits: the macros and standard cells with the largest drop, and the distance
from each to the nearest assumed supply point. Reads the run's voltage file and the sources file that it used, and
prints the figures of the drop table in runs/r28_release_1_5.rst. A reading of sign-off's output, not a check.

usage: r28_ir_read.py build/signoff/CONFIG/ir/VDD.voltage.csv signoff/NAME.sources.toml [VDD|VSS]
"""
import csv
import math
import sys
import tomllib

SUPPLY_V = 0.70  # the voltage at which sign-off judges the drop


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("VDD", "VSS"):
        sys.exit(__doc__)
    voltages, sources, net = sys.argv[1:]
    with open(sources, "rb") as toml:
        points = [(x, y) for _, x, y in tomllib.load(toml).get("power", {}).get("sources", {}).get(net, [])]
    if not points:
        sys.exit(f"{sources}: no sources.{net} line")
    worst = {}
    with open(voltages) as rows:
        for row in csv.DictReader(rows):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            spot = (drop, float(row["X location"]), float(row["Y location"]))
            if row["Instance"] not in worst or drop > worst[row["Instance"]][0]:
                worst[row["Instance"]] = spot
    if not worst:
        sys.exit(f"{voltages}: no rows")

    def nearest(x, y):
        return min(math.hypot(x - px, y - py) for px, py in points)

    ranked = sorted(worst.items(), key=lambda item: -item[1][0])
    # The SRAM macros are the instances named u_macro; the register files' other cells carry a suffix.
    macros = [item for item in ranked if item[0].endswith(".u_macro")]
    cells = [item for item in ranked if not item[0].endswith(".u_macro")]
    print(f"{net}: {len(points)} supply points, {len(macros)} macros, {len(cells)} other instances")
    for title, items, count in (("macros", macros, 8), ("other instances", cells, 1)):
        print(title)
        for name, (drop, x, y) in items[:count]:
            print(f"  {drop * 1000:6.2f} mV  {name:48s} ({x:7.2f}, {y:7.2f})  nearest point {nearest(x, y):4.1f} um")
    drops = sorted(drop for _, (drop, _, _) in cells)
    print(f"other instances: median {drops[len(drops) // 2] * 1000:.2f} mV, "
          f"99th percentile {drops[int(len(drops) * 0.99)] * 1000:.2f} mV")


if __name__ == "__main__":
    main()
