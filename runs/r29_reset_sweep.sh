#!/usr/bin/env bash
# Usage: runs/r29_reset_sweep.sh RTL_DIR ANALYZERS OUT_DIR, from the top of the checkout after make bench.
set -euo pipefail

rtl_dir=$(realpath "$1")
analyzers=$2
out=$(mkdir -p "$3" && realpath "$3")
bench=build/signoff/bench

for file in "$bench/bench/models.sv" "$bench/design/probe.sv"; do
  [ -f "$file" ] || { echo "missing $file; run make bench first"; exit 1; }
done

# PATCHED BENCH AND RTL COPY
rm -rf "$out/tb" "$out/rtl" "$out/obj"
mkdir -p "$out/tb" "$out/rtl"
cp tb/corby_tb.sv "$out/tb/"
patch -d "$out" -p1 -s < runs/r29_reset_sweep.patch
cp "$rtl_dir"/*.v "$out/rtl/"
sed -i "s/\(parameter int ANALYZERS *= *\)[0-9]*/\1$analyzers/" "$out/rtl/corby_ra.v"
grep -q "parameter int ANALYZERS = $analyzers\b" "$out/rtl/corby_ra.v"

# BUILD
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl_files=""
for file in $sources; do
  rtl_files="$rtl_files $out/rtl/$(basename "$file")"
done
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module corby_tb -o bench --x-initial unique --x-assign unique \
    -I"$out/tb" -I"$out/rtl" -I. "$bench/bench/models.sv" $rtl_files "$out/tb/corby_tb.sv" \
    "$bench/design/probe.sv" > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1

# RUN
# The error limit lets the run go on past a failed assertion, so that every one is counted.
"$out/obj/bench" +verilator+seed+1 +test=core_reset +period_ns=1.176 +verilator+error+limit+1000000 \
    > "$out/run.log" 2>&1 || true

resets=$(grep -c "^PROBE done" "$out/run.log" || true)
failed=$(grep -c "Assertion failed" "$out/run.log" || true)
errors=$(grep -c "^ERROR" "$out/run.log" || true)
grep "Assertion failed in" "$out/run.log" | sed -e 's/.*Assertion failed in //' -e 's/\[[0-9]*\]/[*]/g' -e 's/:.*//' \
    | sort | uniq -c || true
echo "resets $resets of 2403, assertion failures $failed, bench errors $errors"
[ "$resets" -eq 2403 ] && [ "$failed" -eq 0 ] && [ "$errors" -eq 0 ] && grep -q "^BENCH PASS" "$out/run.log"
