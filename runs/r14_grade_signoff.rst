r14: 1 GHz grade, whole sign-off of L5
======================================

``signoff run signoff/corby_ra_1ghz.toml --record`` (``make grade-signoff-run``) on the L5 layout of r13, built in
the working tree from commit cf9900a, with the locked 1 GHz limits, the locked testbench and the ``[frozen]`` start at
1.0's routed DEF. It took 2,812 s and wrote the grade's rows of ``runs/signoff.csv``. Commit cf9900a was a working
commit that was not kept in the history; the release run r15 rebuilt this layout from the committed sources with the
same DEF checksum (ffece158), and its record check compared its figures with these rows.

::

    PASS  frozen       4 of 4 items passed, 483 s
    PASS  equiv        6 of 6 items passed, 814 s
    PASS  slack        72 of 72 items passed, 924 s
    PASS  bench        13 of 13 items passed, 1757 s
    PASS  power        4 of 4 items passed, 2348 s
    PASS  ir           2 of 2 items passed, 2705 s
    PASS  drc          3 of 3 items passed, 2784 s
    PASS  mutants      2 of 2 items passed, 2812 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_region_cycles=762 bench_analyzers=11 bench_bist_cycles=2625 synth_cells=44592 die_area_um2=34107
    core_area_um2=33314 cell_area_um2=8872.4 wire_length_um=4.2083e+05 power_mw=127.07 period_ns=1
    setup_slack_ns=0.038992 hold_slack_ns=0.010
    SIGNOFF PASS corby_ra_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================  ==============  ==============  ==============
mode                      setup SS (ps)   hold SS (ps)    hold FF (ps)
========================  ==============  ==============  ==============
func                      +39.0           +47.5           +16.2
bist                      +39.0           +47.5           +16.2
shift                     +4,062          +47.7           +10.8
capture                   +39.0           +47.5           +13.5
========================  ==============  ==============  ==============

Sign-off read setup 7.0 ps better than the flow (+32.0) and shift hold at FF 2.9 ps worse (+13.7). Clock skew is
36.4 ps and port skew 26.2 ps. The static drop is 2.48% on VDD (17.4 mV, at bank 1's SCL macro) and 2.46% on VSS, on
127.1 mW of the workload run at 1 ns, of which 112.4 mW are the macros at the specification's scaled figures. The
mutant draw on the grade's sources has the same two survivors as 1.0 and 1.1 (13 and 27).

The project's own checks on the same layout (``make grade-views grade-views-check grade-views-check-test
grade-checks``), all passing:

- view check on every signal port (``VIEW_PORTS=all``): VIEWS CHECK PASS; closest port ``sol_data[22]`` with
  13.8 ps of hold at FF; the test with ``sol_data[40]``'s slow arcs moved fails on that bit, as it must;
- equivalence, free and paired, of the synthesized and the routed netlist with the grade's RTL: 2 passed;
- scan shift: 12,988 flops on 12 chains of 1,082 and 1,083 (0.1% apart), 13 passed;
- X check on the RTL, the synthesized and the routed netlist at 1 ns: 17 passed;
- floorplan check: PASS; placed cells and SLVT: 52,081 cells, 851 SLVT (1.6%);
- clocks: ``core_clk`` insertion 293.0, 304.5 and 331.3 ps at SS (skew 38.4 ps) and 166.0, 174.2 and 188.5 ps at
  FF (skew 22.5 ps), every SRAM clock pin 0 to 18 ps after its collar's capture flops at SS;
- BIST record at 1 ns on the RTL and the routed netlist: 44 passed, longest run 2,625 cycles against 3,000.

Not run here: the clean-checkout release run, which r15 records.
