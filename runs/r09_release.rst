r09: release 1.0 sign-off
=========================

``make signoff`` on a clean checkout of commit 47def88, followed by ``signoff run signoff/corby_ra.toml
--release`` on its result. The code is that of 3388f85, and 47def88 adds the sign-off record
(``runs/signoff.csv``) that ``signoff run --record`` wrote for the same layout built from 3388f85, whose first whole
run had failed only the record check (setup moved from the r08 record's +141.5 ps to +107.8 ps). The RTL is
frozen at 7d3d7e1 with ANALYZERS 11, with the later changes that the README lists. Every stage was rebuilt from the checkout, and the layout came out identical to the one that the
record was taken from (same ECO changes, same figures).

Verdicts
--------

::

    $ make signoff  (its sign-off step)
    SIGNOFF PASS corby_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    $ signoff run signoff/corby_ra.toml --release
    SIGNOFF PASS corby_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks ran in the same ``make signoff``::

    === route            CLOCKS PASS (SS and FF; core_clk skew 30.5 ps at SS, 24.1 ps at FF)
    === views-check      VIEWS CHECK PASS
    === equiv            2 passed, 0 failed (four proofs EQUIVALENT, exit 0: free and paired, synthesized and placed)
    === scan-shift       13 passed, 0 failed (12 chains of 1,079 and 1,080 flops)
    === xprop            12 passed, 0 failed
    === floorplan-check  FLOORPLAN CHECK PASS
    === targets-check    2 passed, 0 failed (52,081 placed cells, 1.0% SLVT)
    === mutant-proofs    2 passed, 0 failed
    === bist-record      44 passed, 0 failed
    13 passed, 0 failed

Lines from the ``--release`` report::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  slack        72 of 72 items passed
    PASS  electrical   25 of 25 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    figures: bench_region_cycles=762 bench_bist_cycles=2615 synth_cells=44201 die_area_um2=34107
    cell_area_um2=8880.7 power_mw=108.39 setup_slack_ns=0.10782 hold_slack_ns=0.018105

Headlines of the hand-off reports that ``make views`` wrote in the same run (``build/views/reports/``)::

    timing_func_slow     setup wns   94.4 ps  hold wns 45.5 ps  failing endpoints 0
    timing_func_fast     setup wns  309.2 ps  hold wns 18.5 ps  failing endpoints 0
    timing_bist_slow     setup wns  108.8 ps  hold wns 45.5 ps
    timing_shift_fast    setup wns 4915.3 ps  hold wns 18.5 ps
    timing_capture_slow  setup wns   94.4 ps  hold wns 45.8 ps
    clocks_slow          core_clk insertion 254.1 / 268.6 / 284.5 ps, skew 30.5 ps; reg_clk 123.9 ps mean, skew 5.7 ps
    ir_power             108.4 mW on test=workload; drop VDD 2.1137 %, VSS 2.0909 % against 0.70 V, 121 feed points a rail

The view reports time each mode on the view's own SPEF, extracted by the flow, and read the worst func setup path
13 ps lower than the sign-off command (94.4 against 107.8 ps). Hold agrees within 0.4 ps.

What changed since r08
----------------------

- A post-route ECO stage (``flow/eco.tcl``) repairs each mode on extracted parasitics, one session a mode, and routes
  its changes incrementally. On this layout func, bist and capture needed nothing. Shift at FF read 10.1 ps of hold
  in the flow against the stage's target of 13 ps (the 10 ps margin plus the 1 to 2 ps by which sign-off reads hold
  below the flow), and the stage added 995 hold buffers and resized 445 cells.
- Synthesis now gives the RTL's reads past the end of a vector one fixed value and writes a word-level reference,
  so that equivalence is proved with registers paired by name. The netlist grew by 125 cells.
- The testbench gained a check for every row of the changed-architecture review, and a directed case that catches
  the control mutant that survived r08. The workload run is about 1,300 cycles longer, which moves the power figure.

Worst paths
-----------

Setup is at SS, hold at FF, each the worst endpoint of its mode as sign-off reports it.

========  =====  ========  ===============================  ==================================  =============================
mode      check  slack     start                            end                                 limited by
========  =====  ========  ===============================  ==================================  =============================
func      setup  +107.8    ``fail_data[10]`` (port)         ``u_capture.buffer_bad[1]``          the 470 ps input budget, three
                                                                                                hold buffers (110 ps) and the
                                                                                                malformed-record OR tree
bist      setup  +116.4    ``fail_data[10]`` (port)         ``u_capture.buffer_bad[0]``          the same path
shift     setup  +4,195.7  ``scan_en`` (port)               ``u_sequencer.ur_rows[80]``          the 10 ns shift clock
capture   setup  +107.8    ``fail_data[10]`` (port)         ``u_capture.buffer_bad[1]``          as func
func      hold   +18.1     ``u_selector.sol_data[40]``      ``u_selector.sol_data[41]``          a short flop-to-flop link
                                                                                                between neighbours
bist      hold   +18.1     as func                          as func                             as func
shift     hold   +18.1     as func                          as func                             as func
capture   hold   +18.1     as func                          as func                             as func
========  =====  ========  ===============================  ==================================  =============================

Hold at SS is +45.9 ps in func, bist and capture and +48.1 ps in shift. The worst setup path starts at the fail
stream port, whose minimum input delay of 0 ps against a port register clock of about 270 ps needs the three hold
buffers that now lie on the setup path. One of them (``hold7809``) was added by the ECO's shift session, which cannot
see func setup: the flow read func setup 109.4 ps before the ECO and 102.4 ps after it, so the stage did not keep all
of its setup margin. The sign-off figure stays 107.8 ps.

Next on these paths we would try moving the input hold delay behind the fan-out of ``fail_data`` into the malformed
check, so that it delays only the capture flops' short branch, and letting the ECO's shift session see func setup by
repairing shift hold with ``-setup_margin`` taken from a func session, or by running func after shift with a setup
target equal to its reading before the ECO.

Global routing
--------------

The first global route ended with 23 tracks over the adjusted capacity (a quarter of each layer held back), 20 of
them on M6, and the incremental route after repair with 22. Every such gcell edge still had free tracks, and the
tightest area was at 101% of what detailed routing can fill. Detailed routing ended with 0 violations, and DRC and LVS passed.

Against r08
-----------

====================================  ==============  ==============
figure                                r08 (74eccdc)   r09
====================================  ==============  ==============
setup slack, worst mode, SS (ps)      +141.5          +107.8
hold slack, worst mode, FF (ps)       +5.4            +18.1
static IR drop, VDD                   2.12%           2.11%
power, workload (mW)                  108.3           108.4
synthesized cells                     44,076          44,201
placed cells                          51,131          52,081
cell area (um2)                       8,794           8,881
die area (um2)                        34,107          34,107
global-route overflow (tracks)        12              22
mutants caught, all / control         93% / 95%       93% / 100%
router violations                     0               0
====================================  ==============  ==============

A new user's run
----------------

A clean clone of 3388f85 (the code of the release) was run as a new user would, with an empty HOME. ``.ci/run``
installed its packages and ran ``make ci``, which ended ``8 passed, 0 failed`` after 13 minutes on 7 cores. ``make
views views-check`` in the same clone then built every hand-off item from that checkout and ended ``VIEWS CHECK
PASS`` after 21 minutes. The one dependency that the README did not name, ``jq`` in the IR and power summary, had
been replaced by Python before the trial.

Not run or weak
---------------

- Macro timing, power and IR drop rest on the kit's typical-only SRAM views and are estimates.
- The mutant proof of the bank 3 register-file read enable stops at the memory collar. That no other reader uses a
  word without its own read two cycles before was read from the RTL, not proved.
- No ATPG was run.
