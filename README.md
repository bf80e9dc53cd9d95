# corby-ra

corby-ra is the redundancy analyzer of one DUT site in a memory-tester fail processor. It takes one fail record a
cycle from the pattern comparators, keeps each DUT region's fails in one of four fail-list banks, and searches for the
repair with the fewest spare rows and columns while the next region is captured. Every spare line can be faulty
itself, and the search accounts for that. A shared March C- BIST tests the block's sixteen SRAM macros at speed, and
full scan covers the logic. The block is one flat level, `corby_ra`, in ASAP7 at 850 MHz, placed inside an L-shaped
outline whose northeast quarter belongs to the pin-electronics timing generator.

![placed layout: macros filled, standard cells grey, the northeast quarter left free](runs/corby_ra_placed.png)

## Targets and results

The figures come from the whole sign-off run `r08` on commit 74eccdc (RTL frozen at 7d3d7e1 with 11 analyzers),
recorded in [runs/signoff.csv](runs/signoff.csv) and described in [runs/r08_signoff_pass.rst](runs/r08_signoff_pass.rst).
Macro timing, power and IR drop rest on the kit's typical-only SRAM views and are estimates.

| target | required | measured |
|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV, 35 ps | worst setup slack +141.5 ps over func, bist, shift, capture |
| hold | SS and FF, 8 ps | worst +5.4 ps (shift at FF), +14.4 ps in func and bist |
| register port, scan shift | 200 MHz asynchronous, 100 MHz | met in every mode |
| placed cells | about 50,000 | 51,131 (44,076 from synthesis) |
| utilization of the L | 54% to start | 55.7% at placement; die 184.7 um square, NE quarter free |
| SLVT share | at most 28% of cells | 1.1% |
| analyzers | 10 to 20, set at RTL freeze | 11 (two rounds) |
| region time per round | at most 2,100 cycles | 381 (worst region 762 cycles over two rounds) |
| BIST run, March C- on 16 macros | at most 3,000 core cycles | 2,615 |
| static IR drop per rail | at most 3% | 2.12% (14.8 mV at TT, fed every 20 um where the top's M8 crosses M7) |
| routing | signals to M7, M8 and M9 free | no wire above M7, 0 router violations, DRC and LVS clean |
| scan | 12 chains within 5% | 12 chains of 1,079 and 1,080 flops |
| testbench on RTL | passes, mutants caught | 9 runs pass; mutants 93% and 95% (control); 100% of lines and branches |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed |

## Status

Closed: the specification, the reference model and its cases, the full RTL, the testbench, constraints for the four
modes, the flow from synthesis to GDS and the hand-off views, and the whole sign-off (`SIGNOFF PASS` in `r08`). The
project's own checks pass on that layout: scan shift through all 12 chains, no unknown control output after reset,
equivalence of the synthesized and of the placed, scan-inserted netlist with the RTL, the floorplan check and the
placed-cell and SLVT check. Flat timing across a hierarchy does not apply, since the block is one flat level. The RTL is frozen at 7d3d7e1. Since then 55bf20a made the reset bypass a kit cell, as the sign-off crossings
report asked, and 7f89de4 removed an unused localparam and wire of the top level without changing its logic.

Open or weak:

- Macro paths, power and IR drop are estimates, because the SRAM views are typical only.
- Hold in shift mode has 5.4 ps of margin at FF.
- The equivalence check proves the netlists with free registers (mode replace) and an x of the RTL taken as either
  value, not register by register; the strict mode was refused for the reference that the RTL gives.
- Two mutants survive as far as the bench can reach: a register-file read enable stuck at 1 (reads that nothing uses)
  and an analyzer row-slot write enable stuck at 1 (it rewrites a slot with the same row). Neither was proved
  equivalent.
- The IR analysis assumes the top's M8 straps every 20 um; the integration notes state it.
- No ATPG was run, so scan gives shift and capture timing and a flushed chain, not a fault coverage.
- The equivalence and RTL X check fixes landed after 74eccdc and were run on that same layout, not in a new whole run.

## Building

The project needs the installed sign-off command `signoff`, which is its sign-off, and the tools listed in
[tools/README.rst](tools/README.rst) with the steps each one runs. Everything is built into `build/`. The test command
is `make ci`.

| command | what it does |
|---|---|
| `make ci` | what CI runs: reference model, testbench with coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan check |
| `make model` | reference model self-test and check of every case file |
| `make bench` | the testbench runs on the RTL, through the sign-off command |
| `make synth` | synthesis at the slow corner |
| `make place`, `make cts`, `make route`, `make gds` | the layout stages, each restarting from the saved database of the one before |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty, netlist, SPEF and SDC by mode |
| `make signoff` | every stage from a clean checkout to GDS and views, the whole sign-off, then the project's own checks |

A stage is redone when the content of its inputs changes, not their dates. The specification is in
[doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review in
[doc/design_review.rst](doc/design_review.rst) and what a chip integrator needs in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/README.rst).
