# corby-ra

corby-ra is the redundancy analyzer of one DUT site in a memory-tester fail processor. It takes one fail record a
cycle from the pattern comparators, keeps each DUT region's fails in one of four fail-list banks, and searches for the
repair with the fewest spare rows and columns while the next region is captured. Every spare line can be faulty
itself, and the search accounts for that. A shared March C- BIST tests the block's sixteen SRAM macros at speed, and
full scan covers the logic. The block is one flat level, `corby_ra`, in ASAP7, placed inside an L-shaped outline
whose northeast quarter belongs to the pin-electronics timing generator.

The current release is 1.2, a 1 GHz grade of release 1.1's function in the same outline and on the same pins, so that
it drops into the same place on the chip.

![1 GHz grade, routed: macros, standard cells and the northeast quarter left free](runs/corby_ra_1ghz_routed.png)

## Release 1.2: the 1 GHz grade

Release 1.2 is commit 019e1e1. Its figures come from run `r15`: `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of that commit, which builds 1.0, 1.1 and the grade and signs off each with `--release`
([runs/r15_release_1_2.rst](runs/r15_release_1_2.rst)). The grade is a new layout of release 1.1's RTL, synthesized
at 1.000 ns, on 1.0's floorplan and pins. Its sources, stages and settings are in [grade/1ghz/](grade/1ghz): a second
make runs 1.0's flow scripts in `build/grade/` with `CORE_PERIOD=1000` and the few settings that differ. Those
differences are variables whose defaults are 1.0's values, so 1.0 and 1.1 still build exactly. Its sign-off
configuration, `signoff/corby_ra_1ghz.toml`, includes the locked 1 GHz limits and a `[frozen]` table that holds the
layout to 1.0's ports, pins, pin order and outline. No RTL change was needed. How the grade closed is in
[runs/r12_grade_trial.rst](runs/r12_grade_trial.rst), [runs/r13_grade_layouts.rst](runs/r13_grade_layouts.rst) and
[runs/r14_grade_signoff.rst](runs/r14_grade_signoff.rst).

| target | required | measured in r15 |
|---|---|---|
| core clock | 1 GHz (1.000 ns) in func, bist and capture at SS, 0.63 V, 100 C, 5% OCV, 35 ps | worst setup slack +39.0 ps over the four modes |
| hold | SS and FF, 8 ps | worst +10.8 ps at FF (shift), +16.2 ps in func |
| outline, ports, pins, pin order | 1.0's L, box at most 34,110 um2 | unchanged from 1.0 (`[frozen]` check), 34,107 um2 |
| placed cells, SLVT share | about 50,000; at most 28% | 52,081; 1.6% |
| scan | 12 chains within 5% | 12 chains of 1,082 and 1,083 flops |
| static IR drop, power | at most 3% | 2.48%; 127.1 mW (estimates, typical-only SRAM views) |
| region time, BIST run | at most 2,100 cycles a round; 3,000 cycles | 381; 2,625 |
| testbench | the locked bench of 1.1 passes | 9 runs pass at 1 ns; mutants 93% and 100% (control); 100% of lines and branches |
| view check | every port, slack judged at the block's insertion delay | pass; closest `sol_data[22]`, hold +13.8 ps at FF |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` for the grade (30 checks, `[frozen]` and the record in), 1.1 (30) and 1.0 (29) in one `make signoff` (26 steps, 0 failed) |

## Earlier releases

- 1.1 (commit 8b8574c, run r11): the UNREPAIRABLE register as an ECO on 1.0's routed layout at 850 MHz, signed off
  with `signoff/corby_ra_eco.toml` ([runs/r11_release_1_1.rst](runs/r11_release_1_1.rst)).
- 1.0 (commit 47def88, run r09): the block at 850 MHz, signed off with `signoff/corby_ra.toml`
  ([runs/r09_release.rst](runs/r09_release.rst)).

`make signoff` still rebuilds both: in r15 the 1.0 layout came out with r09's DEF checksum and the 1.1 layout with
r11's.

## Closed

Release 1.2 closes the 1 GHz grade: its layout is signed off with the locked 1 GHz limits, the locked testbench and
its `[frozen]` pins and outline, and the project's own checks pass on it (equivalence register by register, scan
shift through every chain, the X check, the floorplan check, placed cells and SLVT share, skew and insertion delay,
the view check on every port, the BIST record at 1 GHz on the routed netlist), all in r15. Its hand-off views are
built beside 1.0's and 1.1's, and [doc/integration.rst](doc/integration.rst) gives what the top needs for it.
`signoff lock` passes. CI passed on a clean clone of 019e1e1 with an empty HOME (11 passed, 0 failed, 19 min 15 s,
with the machine shared with r15's whole runs), and again on f2c6e7f, which adds only records, with the machine to
itself (11 passed, 0 failed, 16 min 13 s). After the release, ecb2d58 gave the flow one copy each of the library
list, the ECO's cell bookkeeping, the hold repair round the free input stems and the clock-arrival read. Rebuilt on
it, the three DEFs keep r15's checksums, the three view sets are byte-identical to r15's, every own check and view
check passes, and CI passed on a clean clone (11 passed, 0 failed, 16 min 15 s); the whole `make signoff` was not
rerun on it. Releases 1.0 and 1.1 stay closed as released.

After the release the testbench was extended, with no change to any RTL, constraint, flow script or layout. The
directed cases now sweep every block of the word encoder and of capture's bit counts, every fault line of U_R and
U_C in every order, the U_R and U_C merges at each index, repeats of a word at every distance through the merge
pipeline, spare rows of sixteen faults and orders tied on cost. The bist run adds a BIST with a fault in every macro.
The directed and random runs read the counters while solutions move, and the regport run times a hand-over at each
edge round a read, so UNREPAIRABLE's one-edge lead over REGIONS is tested
([doc/interface.rst](doc/interface.rst)). Six mutant proofs (two of them from the first draw, which now also pass on
1.1's RTL) run in `make signoff` on both RTL folders ([doc/mutant_proofs.rst](doc/mutant_proofs.rst)). Each new test
and proof was seen to fail on its mutant or bad miter, and the draws it answers are recorded in r16 to r18. The 1.1
insertion now uses the flow's cell bookkeeping, the X and BIST record benches share one core clock file, and `make
signoff` also runs the three view checks' own tests.

The bench update is commit 988cff7, signed off in run r19 ([runs/r19_signoff_bench_update.rst](runs/r19_signoff_bench_update.rst)):
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout gave SIGNOFF PASS for `corby_ra`, `corby_ra-eco` and
`corby_ra_1ghz`, every own check passing, and the DEF checksums of r09, r11 and r15. CI passed on a clean clone of
988cff7 (11 passed, 0 failed, 20 min 11 s beside r19's runs).

## Open

- Macro paths, power and IR drop are estimates, because the kit's SRAM views are typical only.
- The grade's worst hold is +10.8 ps at FF, on a shift path, and its view check's closest port is `sol_data[22]`
  with 13.8 ps of hold at FF. Its tree is deeper than 1.0's, so the top must balance to the grade's own insertion
  delays ([doc/integration.rst](doc/integration.rst)).
- Two mutant draws beyond the sign-off's own, on 1.1's sources. The held-out draw (`--seed 3`) caught 27 of 30 and
  16 of 20 (control) as it came ([runs/r17_mutant_draw_seed_3.rst](runs/r17_mutant_draw_seed_3.rst)), and 28 of 30
  and 18 of 20 after its answers ([runs/r18_mutant_draw_seed_3_rerun.rst](runs/r18_mutant_draw_seed_3_rerun.rst)).
  The second draw (`--seed 2`) caught 26 of 30 and 15 of 20 before the bench was extended and 28 of 30 and 19 of 20
  after ([runs/r16_mutant_draw_seed_2.rst](runs/r16_mutant_draw_seed_2.rst)).
  The command does not read our proofs, so its figures count proved mutants as survivors. Three survivors have
  neither a test nor a proof:
  - `corby_sequencer.v:510` (seed 2), the reset value of `rec_valid`. Two stale records reach the analyzers after a
    core reset, and by reading the next START reloads everything they touch, but no miter of the analysis side was
    made.
  - `corby_capture.v:70` in `t_must_repair` (seed 3), one term of the bit count behind a stored word's must-repair
    flag. No input was found on which the flag shows, and the model gave the same solutions with every flag cleared
    on 80,000 random regions, but that is evidence, not a proof.
  - `corby_sequencer.v:158` (seed 3), one entry's compare in the U_C merge. The new cases kill it at entries 0 to 5,
    and by reading entries 6 to 8 can never be hit, so the drawn one is among those, unproved.
- Two proofs hold with a condition. `bank_select` (seed 2, `corby_bank_ctrl.v:90`) holds with `scan_en` low, as the
  sign-off's own `[[inserted]]` table holds it in function, and with `scan_en` high in one cycle after a close the
  column counts would differ. Every proof stops at a unit boundary, and what lies beyond it (which users read a word,
  what the selector does with a taken bank) is a reading of the RTL ([doc/mutant_proofs.rst](doc/mutant_proofs.rst)).
- The bench reads UNREPAIRABLE, REGIONS and OVERFLOWS while solutions move, but no run reaches the upper bits of a
  counter or its wrap (the directed run counts UNREPAIRABLE to 158 and REGIONS to 411). Those rest on the RTL, a
  32-bit counter that adds one, and on the equivalence proofs that hold every netlist to it.
- 1.1 keeps its own weak points: the new hold path from `sol_ready` (+11.4 ps), chain 11 at 1,108 flops, and a view
  check that times the six handshake ports only (all ports were tried on 1.0's and 1.1's views and pass, closest
  `sol_data` hold +20.7 ps at FF, but that is not their sign-off check).
- No ATPG was run. The IR analysis assumes the top's M8 straps every 20 um. At power-up the handshake outputs are
  undefined for two clock edges, as the interface notes state.
- `tb/pending`, the testbench's pending list, is empty: nothing fails.

## Building

The project needs the installed sign-off command `signoff`, which is its sign-off, the tools listed in
[tools/README.rst](tools/README.rst) with the steps each one runs, and OpenROAD, KLayout, Yosys with ABC, Tcl with
tcllib and Python 3. Everything is built into `build/`, and a stage is redone when the content of its inputs changes.
The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | what CI runs: model, testbench with coverage and mutants, 1.1's patched model and bench, both syntheses, 1.0's and the grade's placements side by side, equivalence, early sign-off of both side by side, floorplan check |
| `make synth`, `make place`, `make route`, `make gds` | release 1.0's stages |
| `make eco-route`, `make eco-gds` | release 1.1, the ECO on 1.0's routed database |
| `make grade-synth`, `make grade-place`, `make grade-route`, `make grade-gds` | the 1 GHz grade's stages, in `build/grade/` |
| `make views` | the hand-off sets of 1.0, 1.1 and the grade in `build/views/`, `build/eco/views/` and `build/grade/views/` |
| `make views-check`, `make eco-views-check`, `make grade-views-check` | each set read as the chip top would, and with `-test` copies of the set with one view spoiled, on which the check must fail |
| `make checks`, `make eco-checks`, `make grade-checks` | the project's own checks on each layout |
| `make mutant-proofs`, `make eco-mutant-proofs` | the mutant proofs on 1.0's and on 1.1's RTL, with `-test` miters that must find their mutant |
| `make signoff` | all three from a clean checkout, with a whole sign-off run of each, every own check and the view checks' tests; `SIGNOFF_FLAGS=--release` makes every run a release run |

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst) and what a chip integrator needs in [doc/integration.rst](doc/integration.rst).
Run records are in [runs/](runs/README.rst). `make signoff` took 7,606 s (2 h 7 min) in run r19 on a 15-core
machine, most of it in the three whole sign-off runs, which go one at a time beside the builds and own checks.
