# corby-ra

corby-ra is the redundancy analyzer of one DUT site in a memory-tester fail processor. It takes one fail record a
cycle from the pattern comparators, keeps each DUT region's fails in one of four fail-list banks, and searches for the
repair with the fewest spare rows and columns while the next region is captured. Every spare line can be faulty
itself, and the search accounts for that. A shared March C- BIST tests the block's sixteen SRAM macros at speed, and
full scan covers the logic. The block is one flat level, `corby_ra`, in ASAP7 at 850 MHz, placed inside an L-shaped
outline whose northeast quarter belongs to the pin-electronics timing generator.

![placed layout: macros filled, standard cells grey, the northeast quarter left free](runs/corby_ra_placed.png)

## Release 1.0

Release 1.0 is commit 47def88. Its figures come from run `r09`: `make signoff` on a clean checkout of that
commit, then `signoff run signoff/corby_ra.toml --release` on the result, both recorded in
[runs/r09_release.rst](runs/r09_release.rst) and [runs/signoff.csv](runs/signoff.csv). The RTL is frozen at 7d3d7e1
with 11 analyzers. Macro timing, power and IR drop rest on the kit's typical-only SRAM views and are estimates.

| target | required | measured in r09 |
|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV, 35 ps | worst setup slack +107.8 ps over func, bist, shift, capture |
| hold | SS and FF, 8 ps | worst +18.1 ps at FF in every mode (the flow keeps 10 ps for the top) |
| register port, scan shift | 200 MHz asynchronous, 100 MHz | met in every mode |
| placed cells | about 50,000 | 52,081 (44,201 from synthesis) |
| outline | the L, 54% utilization to start, box at most 34,110 um2 | box 184.68 um square, 34,107 um2, NE quarter free |
| SLVT share | at most 28% of cells | 1.0% |
| analyzers | 10 to 20, set at RTL freeze | 11 (two rounds) |
| region time per round | at most 2,100 cycles | 381 (worst region 762 cycles over two rounds) |
| BIST run, March C- on 16 macros | at most 3,000 core cycles | 2,615 |
| static IR drop per rail | at most 3% | 2.11% (14.8 mV, fed every 20 um where the top's M8 crosses M7) |
| routing | signals to M7, M8 and M9 free | no wire above M7, 0 router violations, DRC and LVS clean |
| scan | 12 chains within 5% | 12 chains of 1,079 and 1,080 flops |
| testbench on RTL | passes, mutants caught | 9 runs pass; mutants 93% and 100% (control); 100% of lines and branches |
| sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff` and with `--release` |

## Status

Closed in 1.0:

- The specification, the reference model and its cases, the RTL, the testbench, constraints for the four modes, and
  the flow from synthesis through a post-route ECO stage to GDS and the hand-off views.
- The whole sign-off, with the outline goal in the limits, and the project's own checks in the same run: equivalence
  of the synthesized and the placed, scan-inserted netlist with the RTL (free and with registers paired by name), scan
  shift through all 12 chains, no unknown control output after reset, the floorplan check, the placed-cell and SLVT
  check, skew and insertion delay, the hand-off view check, the mutant proofs and the BIST record.
- The review of the changed architecture ([doc/design_review.rst](doc/design_review.rst)), with a test or run for
  every row.
- The BIST record on the RTL and the routed netlist ([runs/bist_record.rst](runs/bist_record.rst)).

Open or weak:

- Macro paths, power and IR drop are estimates, because the SRAM views are typical only.
- The mutant of the bank 3 register-file read enable is proved unobservable only at its memory collar; that no other
  reader of the register file uses a word without its own read was read from the RTL, not proved
  ([doc/mutant_proofs.rst](doc/mutant_proofs.rst)).
- The ECO stage's shift session cannot see func setup. On this layout its hold buffers cost the worst func path 7 ps
  in the flow's reading (see r09).
- The core-reset checks of the review's fault pass and subset cases drop the reset a fixed number of cycles after a
  region end, read once from the RTL's schedule. A change of that schedule would move the reset without the bench
  noticing.
- At power-up the three port handshake outputs are undefined for two clock edges; the interface notes require the
  partners to stay idle through them.
- The IR analysis assumes the top's M8 straps every 20 um; the integration notes state it.
- No ATPG was run, so scan gives shift and capture timing and a flushed chain, not a fault coverage.

Flat timing across a hierarchy does not apply, since the block is one flat level. Since the freeze at 7d3d7e1, 55bf20a
made the reset bypass a kit cell, as the sign-off crossings report asked, and 7f89de4 removed an unused localparam and
wire of the top level without changing its logic.

## Building

The project needs the installed sign-off command `signoff`, which is its sign-off, the tools listed in
[tools/README.rst](tools/README.rst) with the steps each one runs, and OpenROAD, KLayout, Yosys with ABC, Tcl with
tcllib and Python 3. Everything is built into `build/`. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | what CI runs: reference model, testbench with coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan check |
| `make model` | reference model self-test and check of every case file |
| `make bench` | the testbench runs on the RTL, through the sign-off command |
| `make synth` | synthesis at the slow corner |
| `make place`, `make cts`, `make global-route`, `make route` | the layout stages, each restarting from the saved database of the one before; `route` includes the post-route ECO |
| `make gds` | the GDS, with the kit's cell layouts merged |
| `make views` | every hand-off item in `build/views/`: database, DEF, GDS, LEF, Liberty and SPEF at SS and FF, the scan-inserted netlist, SDC by mode, and the timing, clock, IR and power reports |
| `make views-check` | reads the views as the chip top would |
| `make equiv`, `make scan-shift`, `make xprop`, `make bist-record`, `make mutant-proofs` | the project's own checks |
| `make signoff` | every stage from a clean checkout to GDS and views, the whole sign-off, then the project's own checks |
| `make readme-picture` | the placed and routed pictures in `runs/` |

A stage is redone when the content of its inputs changes, not their dates. `make signoff` takes about 75 minutes on
8 cores, half of it in the sign-off command. The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review in [doc/design_review.rst](doc/design_review.rst) and
what a chip integrator needs in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/README.rst).
