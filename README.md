# corby-ra

corby-ra is the redundancy analyzer of one DUT site in a memory-tester fail processor. It takes one fail record a
cycle from the pattern comparators, keeps each DUT region's fails in one of four fail-list banks, and searches for the
repair with the fewest spare rows and columns while the next region is captured. Every spare line can be faulty
itself, and the search accounts for that. A shared March C- BIST tests the block's sixteen SRAM macros at speed, and
full scan covers the logic. The block is one flat level, `corby_ra`, in ASAP7, placed inside an L-shaped outline
whose northeast quarter belongs to the pin-electronics timing generator.

The current release is 1.3: release 1.1's function laid out afresh at 850 MHz in 1.0's outline and on 1.0's pins,
with spare cells and a design revision that a change of metal alone can set, so that a later small change of its
`core_clk` logic needs no new base layers.

![Release 1.3, routed, with its spare cell groups highlighted](runs/corby_ra_spares_routed.png)

## Release 1.3: spare cells and a metal-programmable revision

Release 1.3 is commit e48fa14. Its figures come from run `r23`: `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of that commit, which builds 1.0, 1.1, the grade and 1.3 and signs off each with `--release`
([runs/r23_release_1_3.rst](runs/r23_release_1_3.rst)). 48 groups of 22 spare cells (1,056 cells, about 2% of the
placed cells) stand on a 26 um grid over both legs of the L and at the centres of the register file, the selector,
the sequencer and capture, placed and fixed before the standard cells, with every data input on a tie cell of its group.
Their flops are scan flops on `core_clk`, stitched into the 12 chains. ID bits 15:12 come from a pair of tie cells
each, so that metal alone can move a bit's net to the other value. The sources are 1.1's with one RTL patch for the
revision cells ([spares/](spares)), and a second make runs 1.0's flow scripts in `build/spares/` with the spare
stage switched on. The specification gives the group, its mix, the grid and the revision cells
([doc/spec.rst](doc/spec.rst)), and `checks/spare_check.py` holds the routed layout to them. How the layout closed is
in [runs/r20_spares_layouts.rst](runs/r20_spares_layouts.rst) and
[runs/r21_spares_signoff.rst](runs/r21_spares_signoff.rst). A metal-only change was rehearsed on the routed
database (revision 2 and a sticky copy of a STATUS bit from one spare flop and three spare gates) and is recorded in
[runs/r22_spares_rehearsal.rst](runs/r22_spares_rehearsal.rst). Its stage, `make spares-rehearsal`, is where the
next change starts.

| target | required | measured in r23 |
|---|---|---|
| core clock | 850 MHz (1.176 ns) in func, bist and capture at SS, 0.63 V, 100 C, 5% OCV, 35 ps | worst setup slack +85.3 ps in all three (1.0: +107.8 ps) |
| hold | SS and FF, 8 ps | worst +15.2 ps at FF; `sol_ready` hold +31.3 ps (1.1: +11.4 ps) |
| outline, ports, pins, pin order | 1.0's L, box at most 34,110 um2 | unchanged from 1.0 (`[frozen]` check), 34,107 um2 |
| placed cells, SLVT share | about 50,000; at most 28% | 52,924; 1.0% |
| spare cells | about 2%, spread over both legs | 1,056 in 48 groups; nearest spare of each kind at most 43.9 um, 15.5 um at the 95th percentile |
| design revision | ID 15:12 reads 1, settable in metal | reads 1 from its tie cells; set to 2 in metal in r22 |
| scan | 12 chains within 5% | 12 chains of 1,090 and 1,091 flops, the 96 spare flops among them |
| static IR drop, power | at most 3% | 2.12%; 108.6 mW (estimates, typical-only SRAM views) |
| region time, BIST run | at most 2,100 cycles a round; 3,000 cycles | 381; 2,615 |
| testbench | the locked bench of 1.1 passes | 9 runs pass on the RTL and the routed netlist; mutants 93% and 100% (control); 100% of lines and branches |
| view check | every port, slack judged at the block's insertion delay | pass; closest `reg_rdata[27]`, hold +26.1 ps at FF |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` for 1.3 (30 checks), the grade, 1.1 and 1.0 in one `make signoff` (40 steps, 0 failed) |

## Earlier releases

- 1.2 (commit 019e1e1, run r15): a 1 GHz grade of 1.1's function in 1.0's outline and on its pins, signed off with
  `signoff/corby_ra_1ghz.toml` ([runs/r15_release_1_2.rst](runs/r15_release_1_2.rst)). Worst setup +39.0 ps at
  1.000 ns, worst hold +10.8 ps at FF. Its tree is deeper than 1.0's, so the top balances to its own insertion
  delays ([doc/integration.rst](doc/integration.rst)).
- 1.1 (commit 8b8574c, run r11): the UNREPAIRABLE register as an ECO on 1.0's routed layout at 850 MHz, signed off
  with `signoff/corby_ra_eco.toml` ([runs/r11_release_1_1.rst](runs/r11_release_1_1.rst)).
- 1.0 (commit 47def88, run r09): the block at 850 MHz, signed off with `signoff/corby_ra.toml`
  ([runs/r09_release.rst](runs/r09_release.rst)).

`make signoff` still rebuilds all three: in r23 the 1.0 layout came out with r09's DEF checksum, 1.1's with r11's
and the grade's with r15's.

## Closed

Release 1.3 closes the spare cells and the metal-programmable revision. Its layout is signed off with the locked
limits, the locked testbench with 1.1's patch, its `[frozen]` ports, pins, pin order and outline of 1.0 and its
recorded figures, and the project's own checks pass on it: equivalence register by register (the unused spare flops
as wires on the shift path), scan shift through every chain with the spare flops in it, the X check, the floorplan
check, placed cells and SLVT share, skew and insertion delay, the view check on every port and its test, the BIST
record on the routed netlist, and the spare check (mix, fixed places, ties, open outputs, the revision read from its
tie cells, the distance bounds) with its test, all in r23. IR drop and power include the spare flops' clock load.
Its hand-off views are built beside the other three sets, and [doc/integration.rst](doc/integration.rst) gives what
the top needs for it. `make signoff` now also runs the mutant proofs' own tests (`mutant-proofs-test`,
`eco-mutant-proofs-test`) in a lane of their own. `signoff lock` passes. The commits after e48fa14 change
documents and records (the review of 1.3's scheme with its document fixes in
[doc/design_review.rst](doc/design_review.rst), the record r23 and this README) and two make files: ce7f713 makes
the grade's and 1.3's copies of the view check's arc test one rule (both tests rerun, 2 passed, 0 failed each), and
426684c drops an unused period from 1.3's source stamp (the sources regenerate identical). Neither `make signoff` nor CI
was run on them. CI covers 1.3's RTL with the bench and its
synthesis and passed on a clean clone of e48fa14 (11 passed, 0 failed, 21 min 51 s beside r23's runs). Releases 1.0 to 1.2 stay closed as released.

Release 1.2 closed the 1 GHz grade in r15. After it the testbench was extended, with no change to any RTL,
constraint, flow script or layout: directed cases that sweep the word encoder's and capture's blocks, every fault
line of U_R and U_C in every order, the merges at each index, repeats at every distance, spare rows of sixteen faults
and orders tied on cost, a BIST with a fault in every macro, counter reads while solutions move and a hand-over at
each edge round a read ([doc/interface.rst](doc/interface.rst)), and six mutant proofs on both RTL folders
([doc/mutant_proofs.rst](doc/mutant_proofs.rst)). That bench update is commit 988cff7, signed off in run r19
([runs/r19_signoff_bench_update.rst](runs/r19_signoff_bench_update.rst)) with SIGNOFF PASS for the three releases
and their DEF checksums, and CI passed on it (11 passed, 0 failed, 20 min 11 s).

Two commits followed r19 before this release. 47b2063 made the case generator's three copies of the aligned-block
loops one procedure; the case files regenerated byte-identical and `make model` passed. 5807bbd made the
`analyzer_gate` and `map_read` miters instances of the `analyzer_rows` and `rf_read` units; the four proofs were run
again on 1.0's and 1.1's RTL and held, and their four bad miters differed. Neither `make signoff` nor CI was run on
either commit alone. Both are in the history of e48fa14, so r23 and 1.3's CI ran on them.

## Open

- Macro paths, power and IR drop are estimates, because the kit's SRAM views are typical only.
- 1.3's worst setup is 22.5 ps below 1.0's (+85.3 against +107.8 ps). The loss lies in logic that synthesis of 1.1's
  RTL maps deeper than 1.0's, the DROPPED counter's carry and the `sol_ready` handshake into the selector, on short
  wires ([runs/r21_spares_signoff.rst](runs/r21_spares_signoff.rst)). No repair was made for it.
- The metal-only rehearsal (r22) passed `frozen` (base layers), `equiv`, `rtl` and timing, but its revision change
  opened a shift-mode hold path into `rdata[13]` at +5.6 ps, which passes sign-off and lies below the flow's 10 ps
  margin. A real change of the revision must time that path, and may need a spare buffer on it. The rehearsal was
  not a release: its bench and model were not patched (the bench expects revision 1), the goals can't be judged in a
  run with `--only`, its GDS was not checked, and the spare check fails on the four spares it took, because the
  check has no list of spares in use yet.
- The spare flops have no reset, since no scan flop of the kit has one, so a new register that needs one takes a
  gate for a synchronous clear, as the rehearsal's did. `reg_clk` has no spares, so a change on the register port's
  own side needs base layers, and so does a change of the 1.1 insertion's size ([doc/spec.rst](doc/spec.rst)).
- The review of 1.3's scheme ([doc/design_review.rst](doc/design_review.rst), R1 to R7) found no case it must serve
  and cannot; its document fixes are made, and three points are left to the next layout: timing with every revision
  bit at 1, so that no revision change opens a path that sign-off never timed, a list of spares in use for the spare
  check, and two `reg_clk` spare flops at the head of chain 0.
- The paired equivalence proof replaces each unused spare flop (D on its group's tie) by a wire from SI to QN, as it
  does the lockup latch. Its guard, which stops the job when a tied spare flop is left, was seen to fail on a copy of
  1.3's netlist with one spare flop renamed; the replacement itself rests on scan_en being held at 0.
- `spares/views.mk`, `spares/checks.mk` and `spares/spares.mk` still repeat the grade's target lists and design-file
  script under 1.3's names (the arc test of the view check is now one rule in `flow/views.mk`), and
  `spares/rehearsal/metal_eco.tcl` has its own small query procedures beside the 1.1 insertion's, which stays frozen.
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
- 1.1 keeps its own weak points (1.3 does not have them: `sol_ready` hold +31.3 ps, chains of 1,090 and 1,091):
  the new hold path from `sol_ready` (+11.4 ps), chain 11 at 1,108 flops, and a view check that times the six
  handshake ports only (all ports were tried on 1.0's and 1.1's views and pass, closest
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
| `make ci` | what CI runs: model, testbench with coverage and mutants, 1.1's patched model, the benches of 1.1 and 1.3 side by side, 1.0's synthesis, the grade's and 1.3's syntheses side by side, 1.0's and the grade's placements side by side, equivalence, early sign-off of both side by side, floorplan check |
| `make synth`, `make place`, `make route`, `make gds` | release 1.0's stages |
| `make eco-route`, `make eco-gds` | release 1.1, the ECO on 1.0's routed database |
| `make grade-synth`, `make grade-place`, `make grade-route`, `make grade-gds` | the 1 GHz grade's stages, in `build/grade/` |
| `make spares-synth`, `make spares-place`, `make spares-route`, `make spares-gds` | release 1.3's stages, in `build/spares/` |
| `make spares-rehearsal`, `make spares-rehearsal-signoff` | the metal-only change on 1.3's routed database and its sign-off runs (`frozen`, `equiv`, `rtl`; timing) |
| `make views` | the hand-off sets of 1.0, 1.1, the grade and 1.3 in `build/views/`, `build/eco/views/`, `build/grade/views/` and `build/spares/views/` |
| `make views-check`, `make eco-views-check`, `make grade-views-check`, `make spares-views-check` | each set read as the chip top would, and with `-test` copies of the set with one view spoiled, on which the check must fail |
| `make checks`, `make eco-checks`, `make grade-checks`, `make spares-checks` | the project's own checks on each layout, 1.3's with the spare check and its test |
| `make mutant-proofs`, `make eco-mutant-proofs` | the mutant proofs on 1.0's and on 1.1's RTL, with `-test` miters that must find their mutant |
| `make signoff` | all four from a clean checkout, with a whole sign-off run of each, every own check, the view checks' tests and the proofs' tests; `SIGNOFF_FLAGS=--release` makes every run a release run |

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst) and what a chip integrator needs in [doc/integration.rst](doc/integration.rst).
Run records are in [runs/](runs/README.rst). `make signoff` took 9,708 s (2 h 42 min) in run r23 on a 15-core machine, most of it
in the four whole sign-off runs, which go one at a time beside the builds, own checks and proofs.
