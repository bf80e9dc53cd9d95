#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the root design file")
parser.add_argument("--prefix", required=True, help="folder of the release's copy of the sources")
parser.add_argument("--rtl", nargs="+", default=[], help="new RTL files of the release")
parser.add_argument("--before", help="the listed RTL file that the new files go ahead of")
parser.add_argument("--core-period", type=int, help="core clock period in ps")
parser.add_argument("--runs", nargs="+", default=[], help="bench runs added after the root's, as plusarg strings")
options = parser.parse_args()

if options.rtl and not options.before:
    sys.exit("design_file.py: --rtl needs --before")

design = json.load(open(options.design))

# NEW RTL FILES
files = design["files"]
if options.rtl:
    if options.before not in files:
        sys.exit(f"design_file.py: {options.before} is not in {options.design}")
    position = files.index(options.before)
    files = files[:position] + options.rtl + files[position:]

# PATHS INTO THE COPY
prefix = options.prefix + "/"
design["files"] = [prefix + name for name in files]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
design["model"] = prefix + design["model"]

# CORE CLOCK
# The testbench takes the period as a plusarg and keeps 1.0's without it.
if options.core_period:
    period_ns = options.core_period / 1000.0
    core_clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if not core_clocks:
        sys.exit(f"design_file.py: no core_clk clock in {options.design}")
    for clock in core_clocks:
        clock["period_ns"] = clock["target_ns"] = period_ns
    design["bench"]["plusargs"] = [run + " +period_ns=%.3f" % period_ns for run in design["bench"]["plusargs"]]

# BENCH RUNS
design["bench"]["plusargs"] += options.runs

print(json.dumps(design, indent=2))
