r13: 1 GHz grade, layouts to closure
=====================================

Five layouts of the grade, each from the trial's netlist (r12) on 1.0's floorplan and pins, through the tree,
global and detailed routing and the post-route ECO (``make grade-route``). Slack below is the flow's own reading on
extracted wires at SS (setup) and FF (hold) over all four modes, unless it says sign-off. The clock check is the
project's (``checks/clock_report.tcl``: skew over the ``core_clk`` registers at most 50 ps, each SRAM clock pin within
30 ps of the mean of its collar's capture flops).

========  ==============================================  ==========  ==========  ==========  ==============  ==========
layout    change                                          CTS (ps)    GRT (ps)    routed      hold FF (ps)    clock
                                                                                  (ps)                        check
========  ==============================================  ==========  ==========  ==========  ==============  ==========
L1        1.0's flow unchanged, one ECO session a mode    +8.5        +44.0       +34.1       +18.9           FAIL
L2        ECO with all four modes as scenes               +8.5        +44.0       +43.9       +13.4 (shift)   FAIL
L3        macro taps balanced at the tree                 -104.3      +0.5        +18.2       +14.5           PASS
L4        no hold buffers on the ``fail_data`` stems      -55.6       +26.6       +39.0       +15.7           PASS
L5        1.0's outline kept, not sized from the cells    -326.7      +26.4       +32.0       +13.7 (shift)   PASS
========  ==============================================  ==========  ==========  ==========  ==============  ==========

Global-route overflow was 12 or 13 tracks in every layout, all within the real capacity of their layers. The
router finished each layout with no violation and no antenna fault.

L1: 1.0's flow at 1 GHz
-----------------------

Setup met at every stage. The post-route ECO runs one session a mode, as at 1.0. Its shift session added 931 hold
buffers and resized 576 cells on the scan links, and the func session after it read 33.2 ps where the same routed
database reads 43.9 ps without them. The clock check failed::

    FAIL u_bank1.u_rf.g_rf.u_rf.u_macro/rclk is +35.9 ps from its capture flops
    FAIL u_bank1.u_rf.g_rf.u_rf.u_macro/wclk is +35.9 ps from its capture flops

The grade's tree has fewer levels than 1.0's. Each SRAM tap buffer branches from the net that feeds the leaf of the
nearest capture flop, and for banks 0 and 1 that is one level-3 net, which then carries ten tap buffers and a leaf.
The register file of bank 1 was clocked 37 ps after its collar's capture flops already at the tree.

L2: every mode in one ECO session
---------------------------------

``flow/eco_scenes.tcl`` loads func, bist, shift and capture as scenes at SS and FF, so a repair for one mode is
judged in every other. Hold is repaired only at ends that miss 13 ps. The ECO added 5 cells instead of 931, and func
setup kept its 43.9 ps. The tree was unchanged, so the clock check failed as in L1.

L3: macro taps balanced
-----------------------

With ``clock_macro_balance`` set, the tree script times each SRAM clock pin after the taps are placed, and moves a
tap that misses its collar's flops by more than 15 ps to the candidate net that brings it closest (the nets feeding
the leaves of the collar's capture flops, and the nets one level above). Bank 1's register file went from +37.5 to
+20 ps at the tree, and after routing every SRAM clock pin lies 5.8 to 19.6 ps after its flops at SS. Skew is 30.5 ps at SS.

Setup fell to +18.2 ps. The worst path was the one of 1.0's worst, the malformed-record check from ``fail_data[48]``
to ``u_capture.buffer_bad[0]``, with four hold buffers on the input's stem (103.6 ps at SS)::

     1    0.6   11.0    2.2  720.5 v fail_data[48] (in)
     1    0.6    8.5   17.9  738.3 v hold4806/Y (BUFx2_ASAP7_75t_SL)
     1    0.6    8.3   17.1  755.5 v hold4807/Y (BUFx2_ASAP7_75t_SL)
     1    0.6   15.0   38.3  793.7 v hold4808/Y (BUFx4_ASAP7_75t_R)
     1    0.7   11.2   30.3  824.0 v hold7302/Y (BUFx2_ASAP7_75t_R)
     4    2.9   13.1   20.0  844.1 v input44/Y (BUFx3_ASAP7_75t_SL)
     ...
                              18.2   slack (MET)

The hold delay is needed only by the short branches from the stem into ``u_capture.buffer_data``, whose flops are
clocked 30 ps after the mean arrival that the port budget counts from (148 against 118 ps at FF). A sign-off timing
run on L3 (``signoff run --only timing``, stopped after its slack check) read +24.3 ps setup and +12.8 ps hold.

L4a, stopped: the stems marked dont-touch for the whole flow
------------------------------------------------------------

The first try marked the nets from each ``fail_data`` port through its input buffer as dont-touch from the tree on.
Setup repair then passed over every path that starts on such a net: after the tree the fail stream group read
-210.7 ps over 107 endpoints, the placement reading before any repair. The run was stopped at global routing.

L4: hold repair kept off the stems
----------------------------------

``hold_free_inputs`` names the ports (``fail_data*`` for the grade), and the stems are marked only while hold is
repaired, at the tree, in the test-mode repairs, at global routing and in the post-route ECO. Hold delay then lands
on the short branches. The fail stream group rose from +18.2 to +50.1 ps, and the solution port now binds::

    stage 14_eco mode func wires extracted: 27 endpoints below 60 ps
    group                                        endpoints   worst ps   total ps
    port sol_* -> u_selector                            4       37.5      173.8
    port fail_* -> u_capture                           23       50.1     1301.9

``sol_ready`` enters ``u_selector``'s state update with 315 ps left after its 650 ps budget. The clock check passes
(skew 32.3 ps at SS and 24.2 ps at FF, SRAM clock pins 6.3 to 19.2 ps after their flops at SS). The SLVT share
stayed under 2%, so the Vt budget was not needed.

L5: 1.0's outline
-----------------

A whole sign-off run on L4 failed its ``[frozen]`` check, after 473 s::

    FAIL  frozen       2 of 4 items passed, 473 s
            fail pins: 277 changes: core_clk (was M5 76.944 0.0 76.968 0.084, is M5 77.184 0.0 77.208 0.084), ...
            fail outline: 2 changes: core (was 1.08 1.08 183.6 183.6, is 1.08 1.08 184.14 184.14), die (was 0.0 0.0
            184.68 184.68, is 0.0 0.0 185.22 185.22)

The floorplan sizes the box from the synthesized area at 54% of the L, and the grade's netlist is larger (8,018 um2
of cells against 1.0's 7,976 at the floorplan), so the box grew by two rows to 185.22 um (34,306 um2, over the
34,110 um2 goal too) and every pin moved with it. The run was stopped. ``outline_half`` now gives the core's half
side, and the grade sets 1.0's 91.26 um. The DIEAREA and PINS sections of L5's DEF are identical to 1.0's (compared
with ``diff``; the sign-off's ``[frozen]`` check is the judge). The tree came out deeper than in L4 (mean insertion
304.5 ps at SS against 248.8) with 38.4 ps of skew, and setup +32.0 ps. L5 is the layout that the grade's sign-off
reads (r14).

Not done: no RTL change was needed, so none was made. Useful skew was not tried, since no report asked for it.
