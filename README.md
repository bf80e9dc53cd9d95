# corby-ra

corby-ra is the redundancy analyzer of one DUT site in a memory-tester fail processor. It takes one fail record a
cycle from the pattern comparators, keeps each DUT region's fails in one of four fail-list banks, and searches for the
repair with the fewest spare rows and columns while the next region is captured. Every spare line can be faulty
itself, and the search accounts for that. A shared March C- BIST tests the block's sixteen SRAM macros at speed, and
full scan covers the logic. The block is one flat level, `corby_ra`, in ASAP7, placed inside an L-shaped outline
whose northeast quarter belongs to the pin-electronics timing generator.

The current releases are 1.5 and 1.4, both with revision 2's function. Release 1.5 is the compact derivative: 1.4's
function laid out afresh at 850 MHz in an L whose box is 28,934 um2, 85% of 1.0's, with a new outline, new pin places
and a new LEF, so it is not a drop-in for 1.4. Release 1.4 is the drop-in for 1.3's outline: a change of metal on
release 1.3's routed database that flags a region closed without its own region end, in solution bit 2 and in STATUS
bit 5, and reads revision 2.

![Release 1.5, routed](runs/corby_ra_compact_routed.png)

## Release 1.5: the compact derivative

Release 1.5 is signed off. The figures below come from run `r29`: `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit bf2238f, which built all six releases and signed off each with `--release`, SIGNOFF PASS in every
run, 57 steps passed and none failed ([runs/r29_reset_assertions.rst](runs/r29_reset_assertions.rst)). 1.5's layout is
that of commit 5d4a4d3, whose own sign-off run r27 ([runs/r27_compact_signoff.rst](runs/r27_compact_signoff.rst))
recorded the figures that r29's record check held it to. The commits after 5d4a4d3 change records, documents and two
RTL assertions, which synthesis does not read, and r29's layout has r27's DEF checksum.
The floorplans tried are in [runs/r26_compact_floorplans.rst](runs/r26_compact_floorplans.rst). The sources are 1.4's, and
the layout is 1.0's stages with the settings in [compact/settings.tcl](compact/settings.tcl): a half side of 311 rows,
banks side by side in both legs with bank 0 mirrored and its register file in the hub's corner, spare groups on a
grid whose pitch follows the half side, a spare group on `reg_clk`, and every revision bit timed at either value.

| target | required | measured in r29 |
|---|---|---|
| sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS corby_ra_compact, 29 passed, `release: true`, beside the five earlier releases' PASS in one `make signoff` |
| box | at most 29,000 um2 | 28,934 um2 (170.10 um square), SIGNOFF `die_area_um2` PASS |
| utilization | reported, by the floorplan check's placed measure | 66.3% of the L placed (CI's placement beside r29), 68.9% routed (1.0: 55.7% and 58.5%) |
| core clock | 850 MHz (1.176 ns) at SS in func, bist and capture | worst setup +141.1 ps in all three (1.4: +85.3, 1.0: +107.8 ps) |
| hold | SS and FF, 8 ps; the flow's 10 ps margin | worst +16.1 ps at FF in every mode |
| power, IR drop | 3% a rail | 107.69 mW on the workload, drop 1.88% of 0.70 V (2.09% of 0.63 V; 1.4: 108.56 mW, 2.12%), worst at bank 0's scl SRAM in r28's voltage files |
| cells, SLVT | about 50,000; SLVT at most 28% | 52,532 placed cells, 8,819 um2, 1.2% SLVT |
| global route | overflow no worse than 1.3's 49 at the 0.25 adjustment | 21 tracks, 12 after repair, no edge over a layer's capacity (r26; same layout) |
| function | 1.4's, on the locked bench with 1.4's patches and cases | bench passes on the RTL and the routed netlist; equivalence PASS; mutants 93.3% and 100% |
| spares | 48 um worst, 18 um at the 95th percentile; a `reg_clk` group | 36 groups, 780 cells, 24.0 um and 16.9 um; `reg_clk` group within 1.5 um of its flops, at the head of chain 0 |
| revision | every revision bit timed at either value | sign-off reads `constraints/revision.sdc` in every mode; `rdata[15:12]` timed from all eight tie cells, setup +517 ps, hold +33 ps |
| scan, own checks | 12 chains within 5% | 12 chains of 1,088 and 1,089 flops; `make compact-checks` 13 passed, view check on every port and its test pass |

![Release 1.5's global-route congestion over its cell density](runs/corby_ra_compact_congestion.png)

## Release 1.4: revision 2 in metal

Release 1.4's release commit is aaec5e2, which recorded its figures in `runs/signoff.csv`. The figures in this README
come from run `r25` unless a line names another run: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
commit bce47aa, which holds aaec5e2 and after it only documents, records and one Makefile change to the order in which
the benches' sources are built. The run built 1.0, 1.1, the grade, 1.3 and 1.4 and signed off each with `--release` in
6,553 s, 48 steps passed and none failed ([runs/r25_release_1_4.rst](runs/r25_release_1_4.rst)). The layout, its
checks and its recorded figures are in [runs/r24_rev2_layout.rst](runs/r24_rev2_layout.rst). The sources are 1.3's
with the patches and case files in [rev2/](rev2): the RTL ORs `close_needed` into the metadata's dropped bit and keeps
`end_lost_seen` for STATUS bit 5, the model flags such a region, the case files come from the locked generator on the
patched model (they differ from the locked ones in bit 2 alone, 4 solutions in each of three files, all in regions
without their end), and the bench adds a tenth run for the flag. The layout is one stage, `rev2/metal_eco.tcl`, which
finds its nets by structure on 1.3's routed database and wires ten spare cells of groups g09 and g40 and the
revision's tie cells: 0 cells added, moved, resized or removed, 43 pins reconnected, 27 nets rerouted. A spare buffer
ahead of `rdata[13]` restores the flow's hold margin on the shift path that revision 2 opens. The stage writes the
list of spares in use, which the spare check reads, and the register that the used spare flop stands for, by which the
paired equivalence proof renames it. Our mask comparison shows that only V1 to M7 change.

| target | required | measured in r25 |
|---|---|---|
| change of function | solution bit 2 and STATUS bit 5 for a region closed without its region end; revision 2 | bench passes on the RTL and the routed netlist (10 runs); the locked bench still passes 1.0 to 1.3 |
| metal only | 1.3's base layers; 0 cells added, moved, removed | `[frozen]` with base layers: PASS; 0 added, moved, resized, removed, 29 nets rerouted (the stage's 27 and two revision nets that lost their last load); V1 to M7 differ, M1 and below identical |
| core clock | 850 MHz (1.176 ns) in func, bist and capture at SS | worst setup +85.3 ps in all three (1.3: +85.3 ps) |
| hold | SS and FF, 8 ps; the flow's 10 ps margin | worst +15.1 ps at FF (shift), +15.2 ps func and capture, +15.3 ps bist; `rdata[13]` shift +15.9 ps in r24's slack report (r22: +5.6 ps) |
| new nets | timed | from r24's run on the same layout: lost-end signal +603.9 / +97.0 ps, metadata dropped bit +631.4 / +71.0 ps, STATUS bit 5 read +476.4 / +34.0 ps, `sol_data[2]` +301.2 / +43.5 ps (setup SS / hold FF) |
| spares | used spares listed and checked | 10 in use, listed by the stage; the remaining 1,046 within 43.9 um, 15.8 um at the 95th percentile (bounds 48 and 18) |
| equivalence | RTL to routed netlist, register by register | sign-off `equiv` and `rtl` PASS; own proofs free and paired EQUIVALENT, the used flop paired to `end_lost_seen` |
| scan, X, BIST, views, power | as 1.3 | 12 chains of 1,090 and 1,091 shift; X check; BIST record on the routed netlist; every port in the view check, closest `reg_rdata[16]` hold +26.1 ps; 108.6 mW, drop 2.12% |
| mutants | drawn on 1.4's RTL | 93% and 100% (control), survivors 13 and 27 as in 1.3, outside the changed code |
| sign-off | SIGNOFF PASS | SIGNOFF PASS corby_ra-rev2 with `--release`, 30 passed, beside the four earlier releases' in one `make signoff` |

## Earlier releases

- 1.3 (commit e48fa14, run r23): release 1.1's function laid out afresh at 850 MHz in 1.0's outline and on its
  pins, with 48 groups of 22 spare cells and a design revision held by tie cells, signed off with
  `signoff/corby_ra_spares.toml` ([runs/r23_release_1_3.rst](runs/r23_release_1_3.rst),
  [runs/r21_spares_signoff.rst](runs/r21_spares_signoff.rst)). Worst setup +85.3 ps, worst hold +15.2 ps at FF,
  52,924 placed cells, 1.0% SLVT. Its metal-only rehearsal is r22, `make spares-rehearsal`.
- 1.2 (commit 019e1e1, run r15): a 1 GHz grade of 1.1's function in 1.0's outline and on its pins, signed off with
  `signoff/corby_ra_1ghz.toml` ([runs/r15_release_1_2.rst](runs/r15_release_1_2.rst)). Worst setup +39.0 ps at
  1.000 ns, worst hold +10.8 ps at FF. Its tree is deeper than 1.0's, so the top balances to its own insertion
  delays ([doc/integration.rst](doc/integration.rst)).
- 1.1 (commit 8b8574c, run r11): the UNREPAIRABLE register as an ECO on 1.0's routed layout at 850 MHz, signed off
  with `signoff/corby_ra_eco.toml` ([runs/r11_release_1_1.rst](runs/r11_release_1_1.rst)).
- 1.0 (commit 47def88, run r09): the block at 850 MHz, signed off with `signoff/corby_ra.toml`
  ([runs/r09_release.rst](runs/r09_release.rst)).

`make signoff` rebuilds all six: in r29 the 1.0 layout came out with r09's DEF checksum (b14ac52f), 1.1's
with r11's (5d06ba87), the grade's with r15's (ffece158), 1.3's with r23's (cf4bde46), 1.4's with r24's
(1b4b059c) and 1.5's with r27's (9d694e7c), and each of the six passed its whole sign-off run with `--release`.

## Closed

Release 1.5 closes the compact derivative. 1.4's function, revision 2, is laid out afresh at 850 MHz in an L whose
box is 28,934 um2 (at most 29,000), and was signed off with `--release` in r29 with the locked limits, SIGNOFF PASS
in func, bist, shift and capture: worst setup +141.1 ps at SS (1.4: +85.3, 1.0: +107.8 ps), worst hold +16.1 ps at
FF, 107.69 mW, drop 1.88%, 1.2% SLVT, beside 1.0 to 1.4 rebuilt with their checksums and each SIGNOFF PASS with
`--release`. The locked bench with 1.1's and 1.4's patches and 1.4's case files passes on its RTL, with no assertion
firing in its core resets, and on its routed netlist. The floorplan is derived in the specification and its trials
recorded (r26), with its global-route overflow (12 after repair, gate 49) and pictures; the review of its plan is F1
to F9 and P1 to P5 in [doc/design_review.rst](doc/design_review.rst). Our own checks pass on 1.5 in r29: equivalence
of the synthesized and routed netlists with 1.4's RTL, scan shift through the 12 chains of 1,088 and 1,089 flops, the
X check, floorplan and targets with their tests, the clocks, the BIST record on the routed netlist, the spare check
with its `reg_clk` group and its test, the revision timing check (every `rdata[15:12]` read path timed from both tie
cells of its bit) and its test, and the view check on every port with its test. CI covers 1.5's synthesis, placement,
early sign-off and floorplan check, and passed on a clean clone of bf2238f with an empty HOME, 12 passed, 0 failed,
in 766 s beside r29. `signoff lock` passes.

Release 1.4 closes revision 2. The change of function is made in metal alone on 1.3's routed database, with base
layers frozen and 0 cells added, moved or removed, and signed off with `--release` in r25 with the locked limits, the
patched bench, its `[frozen]` start at 1.3's DEF and its goals on cells added, moved and removed, beside 1.0 to 1.3
and their checksums, each of the five runs SIGNOFF PASS with `release: true`. The routed netlist is equivalent to the
patched RTL in sign-off's `equiv` and in our own proofs register by register, the used spare flop paired to
`end_lost_seen`. The bench passes on the RTL and the routed netlist, and the locked bench still passes 1.0 to 1.3. The
shift hold into `rdata[13]` is back above the flow's 10 ps margin (+15.9 ps). The used spares are listed by the stage
and checked, and the changed masks are listed ([doc/integration.rst](doc/integration.rst)). Our own checks pass on 1.4
in r25: equivalence, scan shift through the 12 chains with the used spare flop, the X check, floorplan, targets,
clocks, the BIST record on the routed netlist, the spare check with the list of spares in use and its test, the pairs
test, the mask comparison and its test, the model, the case files against their generator and the count of their
changes against the locked ones with its test, and the view check on every port with its test. Power and IR drop are
sign-off's. The view and check rules of the grade, 1.3 and 1.4 are one set ([flow/release.mk](flow/release.mk)), and
1.0 to 1.3 rebuilt with their checksums and the same check results. CI covers 1.4's RTL with its bench and passed on a
clean clone of bce47aa with an empty HOME, 11 passed, 0 failed, in 726 s beside r25. `signoff lock` passes.

Release 1.3 closed the spare cells and the metal-programmable revision in r23, 1.2 the 1 GHz grade in r15 and its
bench update in r19. Releases 1.0 to 1.3 stay closed as released.

## Open

- The review of 1.5's floorplan ([doc/design_review.rst](doc/design_review.rst), F1 to F9) left two points open.
  Each bank's channel is laid out for its collars and capture flops, but the placer is not held to it: bank 1's
  capture flops lie round (84, 41) um in the hub, 53 to 70 um from their macros, as 1.3's did, and every analyzer
  stands in the south leg or the hub (F5). 1.0 to 1.4 keep their corner pins at 3.996 um, 4 nm inside the 4 um
  keep-out, and the floorplan check has no item for it (F8); 1.5's stand at 4.044 um.
- 1.5's static drop (1.88%) came out below 1.4's (2.12%), where the specification estimated about 2.5% from the
  current density. r28's voltage files put the worst drop of both at the scl SRAMs of banks 0 and 1 (1.5's
  6.2 um from the nearest assumed supply point, 1.4's 7.4 and 7.0 um), with the median drop over the rows' instances
  up by half (0.68 to 1.02 mV) but their worst below the macros' ([runs/r28_release_1_5.rst](runs/r28_release_1_5.rst)).
  That is where the drop sits, not a proof of why it fell: the current through each macro's pins was not read, and
  the figure rests on the assumed M8 pitch. 1.5's spare groups may stand in the banks' channels (2.5 um
  clearance), and the `reg_clk` flop farthest from a `reg_clk` spare flop is 32.9 um away. The revision timing
  check estimates the wire of each net moved onto an open tie cell from placement, and outside shift those read
  paths have no hold check (they start at `reg_clk` flops). r26's pictures show the overflow left after each global
  route's repair, and plans 2 to 4 of r26 were not timed at placement.
- Macro paths, power and IR drop are estimates, because the kit's SRAM views are typical only.
- 1.3's and 1.4's worst setup is 22.5 ps below 1.0's (+85.3 against +107.8 ps). The loss lies in logic that
  synthesis of 1.1's RTL maps deeper than 1.0's, the DROPPED counter's carry and the `sol_ready` handshake into the
  selector, on short wires ([runs/r21_spares_signoff.rst](runs/r21_spares_signoff.rst)). No repair was made for it.
  In 1.5's layout neither leads (+141.1 ps, capture's row bits).
- 1.4's layout stage finds its nets by structure in 1.3's netlist (the AND2 of `close_needed`, the AND3 of the
  close, the AO32 gates of the metadata, the read mux of STATUS) and stops where a pattern does not match, so it
  serves 1.3's database only. The spare buffer ahead of `rdata[13]` delays every path into that flop (setup +453.8
  ps, 40 ps less than 1.3's), and the close net's new load took 48 ps of setup from the metadata's dropped bit
  (+216.2 ps left). `make rev2-slack` reads a sign-off run's parasitics and is not part of `make signoff`; its
  figures are from r24's run.
- The review of 1.4 ([doc/design_review.rst](doc/design_review.rst), R1 to R10) left three points open. The
  flag's reset is taken at the root of the core reset tree, which delays the tree's other branches, so the reset arcs
  of `fail_ready` and `sol_valid` are 13 to 15 ps longer at SS than 1.3's (R1; the view check keeps 791.6 ps of setup
  on `fail_ready`). A register-port reset after the core has served a STATUS read loses bit 5, as the interface
  notes now say, and no test sends that case (R2). No case file closes a region by a region end with bit 89, a
  region end of another tag or a malformed record with a mark or a new tag; the review ran four such regions on 1.4's
  RTL bench once and they passed, but they are not in `rev2/gen_end_lost.tcl` (R3).
- 1.4's bench reads its case files from `build/rev2/src/tests/cases`, so `make rev2-src` must run before any run of
  it (its make rules do that). Its check that a close in the cycle of a served STATUS read is kept sweeps the close
  round the read one core edge at a time, and takes the read to be served a fixed number of core edges after its
  sample, which held in every run but rests on the two clocks' ratio in the bench.
- Without the pairs file our free equivalence proof of 1.4's routed netlist was inconclusive after 816 s, so the
  pairs file is what lets it close; the paired proof matched the spare flop by itself. The pairs rename was seen to
  fail on a wrong register and a wrong spare (`rev2-pairs-test`).
- The mask comparison leaves via cells' placements to its XOR, and compares label layers as shapes, so a changed
  label text would not show. The spare check fails a listed spare that is still on its ties, but does not say
  whether the remaining stock can serve a given later change.
- The rehearsal (r22) stays buildable as recorded and is not a release: its bench and model were not patched, and
  its goals were not judged in a whole run. Its four spares are now listed (`spares/rehearsal/spares_used.txt`),
  and the spare check passes on its DEF with that list. Its `rdata[13]` hold (+5.6 ps) is what 1.4's spare buffer
  answers.
- The spare flops have no reset, since no scan flop of the kit has one, so a new register that needs one takes a
  gate for a synchronous clear, as the rehearsal's did. 1.3 and 1.4 have no `reg_clk` spares, so a change on their
  register port's own side needs base layers, and so does a change of the 1.1 insertion's size in any release
  ([doc/spec.rst](doc/spec.rst)).
- The review of 1.3's scheme ([doc/design_review.rst](doc/design_review.rst), R1 to R7) left three points to the
  next layout. The list of spares in use is made in 1.4. Timing of every revision bit at either value and two
  `reg_clk` spare flops at the head of chain 0 are made in 1.5's new layout; 1.3 and 1.4 stay without them.
- The paired equivalence proof replaces each unused spare flop (D on its group's tie) by a wire from SI to QN, as it
  does the lockup latch. Its guard, which stops the job when a tied spare flop is left, was seen to fail on a copy of
  1.3's netlist with one spare flop renamed; the replacement itself rests on scan_en being held at 0.
- The grade's and 1.3's layout targets (the second make and its stage list, GDS, feed points, early and whole
  sign-off runs) and the recipes that copy and patch each release's sources are still written once per release.
  The metal stages' query procedures are one file (`spares/eco_queries.tcl`) for the rehearsal and 1.4, beside the
  1.1 insertion's own, which stays frozen.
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
- The reset probe (`runs/r29_reset_sweep.sh`) is not part of `make signoff` or CI, and ran on 1.0's RTL only; the
  patched RTL of 1.1 to 1.5 has the same assertions and runs the locked bench's three resets.
- `tb/pending`, the testbench's pending list, is empty: nothing fails.

## Building

The project needs the installed sign-off command `signoff`, which is its sign-off, the tools listed in
[tools/README.rst](tools/README.rst) with the steps each one runs, and OpenROAD, KLayout, Yosys with ABC, Tcl with
tcllib and Python 3. Everything is built into `build/`, and a stage is redone when the content of its inputs changes.
The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | what CI runs: model, testbench with coverage and mutants, 1.1's patched model, the benches of 1.1, 1.3 and 1.4 side by side, 1.0's synthesis, the grade's, 1.3's and 1.5's syntheses side by side, 1.0's and the grade's placements side by side and then 1.5's, equivalence, early sign-off of the three side by side, floorplan check, 1.5's floorplan check |
| `make synth`, `make place`, `make route`, `make gds` | release 1.0's stages |
| `make eco-route`, `make eco-gds` | release 1.1, the ECO on 1.0's routed database |
| `make grade-synth`, `make grade-place`, `make grade-route`, `make grade-gds` | the 1 GHz grade's stages, in `build/grade/` |
| `make spares-synth`, `make spares-place`, `make spares-route`, `make spares-gds` | release 1.3's stages, in `build/spares/` |
| `make spares-rehearsal`, `make spares-rehearsal-signoff` | the metal-only rehearsal on 1.3's routed database and its sign-off runs (`frozen`, `equiv`, `rtl`; timing) |
| `make rev2`, `make rev2-bench`, `make rev2-signoff-run` | release 1.4: its synthesis, the metal stage on 1.3's routed database and its GDS, in `build/rev2/`; its bench; its whole sign-off run |
| `make rev2-cases`, `make rev2-slack`, `make rev2-picture`, `make rev2-masks` | 1.4's case files from the locked generator on the patched model; slack through the new nets on a sign-off run's parasitics; its pictures; its masks against 1.3's |
| `make compact-route`, `make compact-gds`, `make compact-signoff-run` | release 1.5's layout in `build/compact/` and its whole sign-off run |
| `make compact-checks`, `make compact-views-check-test`, `make compact-picture` | 1.5's own checks (with the spare check, the revision timing check and their tests), its view check and test, its pictures |
| `make views` | the hand-off sets of 1.0, 1.1, the grade, 1.3, 1.4 and 1.5 in `build/views/`, `build/eco/views/`, `build/grade/views/`, `build/spares/views/`, `build/rev2/views/` and `build/compact/views/` |
| `make views-check`, `make eco-views-check`, `make grade-views-check`, `make spares-views-check`, `make rev2-views-check` | each set read as the chip top would, and with `-test` copies of the set with one view spoiled, on which the check must fail |
| `make checks`, `make eco-checks`, `make grade-checks`, `make spares-checks`, `make rev2-checks` | the project's own checks on each layout, 1.3's with the spare check and its test, 1.4's also with the list of spares in use, the pairs test, the mask comparison, the model and the case checks |
| `make mutant-proofs`, `make eco-mutant-proofs` | the mutant proofs on 1.0's and on 1.1's RTL, with `-test` miters that must find their mutant |
| `make signoff` | all six from a clean checkout, with a whole sign-off run of each, every own check, the view checks' tests and the proofs' tests; `SIGNOFF_FLAGS=--release` makes every run a release run |

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst) and what a chip integrator needs in [doc/integration.rst](doc/integration.rst).
The view and check rules of the grade, 1.3 and 1.4 come from one set in [flow/release.mk](flow/release.mk), which each
release calls with its folder, configuration, period and settings, and every release's design file is written by
[flow/design_file.py](flow/design_file.py). Run records are in [runs/](runs/README.rst). `make signoff` took 7,605 s
(2 h 7 min) in run r28 on a 15-core machine, most of it in the six whole sign-off runs, which go one at a time
beside the builds, own checks and proofs. In r29 it took 8,368 s with CI running beside it for 13 minutes.
