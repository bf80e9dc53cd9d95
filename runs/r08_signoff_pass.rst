r08: sign-off pass
==================

``make signoff`` on a clean worktree of commit 74eccdc (RTL frozen at 7d3d7e1 apart from the reset bypass cell of
55bf20a, ANALYZERS 11). The sign-off command ran every check on the routed layout; its verdict::

    SIGNOFF PASS corby_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in this flat block, ASAP7 has no antenna
rules, and ``record`` was written by this run (``runs/signoff.csv``). Lines from the report::

    PASS  crossings    12 of 12 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_region_cycles=762 bench_analyzers=11 bench_bist_cycles=2615 synth_cells=44076
    die_area_um2=34107 cell_area_um2=8794.2 power_mw=108.31 setup_slack_ns=0.14153 hold_slack_ns=0.005374

==================================  ==============  ==============
figure                              r07 (7d3d7e1)   r08 (74eccdc)
==================================  ==============  ==============
setup slack, worst mode, SS (ps)    +77.6           +141.5
hold slack, worst mode (ps)         +11.5           +5.4
static IR drop, VDD                 3.33%           2.12%
slew violations                     47 pins         0
crossings failing                   2               0
placed cells                        n/a             51,131
==================================  ==============  ==============

The worst hold is in shift mode at FF (func and bist +14.4 ps). Mutants caught 93% over all modules and 95% in
control logic, and coverage was 100% of lines and branches. Macro timing and power rest on the kit's typical-only
SRAM views with a 10% derate, so the macro paths, the power and the IR drop are estimates.

The project's own checks then ran in the same worktree: scan shift (12 chains of 1,079 and 1,080 flops, all shift
correctly), floorplan check, target check (51,131 placed cells, 1.1% SLVT) passed. The equivalence check and the
RTL X check failed at first, because neither read a model of the kit cell that the reset bypass now instantiates.
Both make fragments were mended (commits after 74eccdc) and then passed on this same layout: equivalence of the
synthesized and of the placed, scan-inserted netlist against the RTL (both proved), and no unknown
control output after reset in RTL and netlist.

Clock report of the routed layout (``checks/clock_report.tcl``, SS, extracted wires), registers and SRAM clock pins::

    registers core_clk  12896 pins  insertion  235.6  242.3  262.4 ps  skew  26.8 ps
    registers reg_clk      60 pins  insertion   89.8   91.1   91.9 ps  skew   2.2 ps
    macro_pin                                       arrival    flops   offset
    u_bank0.u_map.g_sram.g_map.u_sram.u_macro/clk     264.7    256.1     +8.6
    u_bank1.u_rf.g_rf.u_rf.u_macro/rclk               270.6    244.2    +26.4
    u_bank2.u_map.g_sram.g_map.u_sram.u_macro/clk     256.1    248.4     +7.7

Every SRAM clock pin arrives 4 to 27 ps after the capture flops of its own collar, since each has a tap buffer
branched beside that leaf.
