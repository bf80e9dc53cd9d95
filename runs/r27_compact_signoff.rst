r27: release 1.5, the kept layout signed off
============================================

The kept floorplan of r26 (plan 5) was laid out by ``make compact-route`` at commit 5d4a4d3 and signed off with
``signoff run -j 8 signoff/corby_ra_compact.toml --record`` on 2026-12-22, which wrote its figures to
``runs/signoff.csv``. The run was not a release run.

Hold margin
-----------

The run before it, on the layout of commit 17eb4da, passed, but read the shift-mode hold at FF at +10.0 ps (9.997)::

    Startpoint: u_reg_if.req_wdata[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by reg_clk)
    Endpoint: u_reg_file.bist_start$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
                                            0.0100   slack (MET)

The flow's own figure for that layout was +13.4 ps, so sign-off read 3.4 ps lower on this path between the two trees,
against the 1 to 2 ps that 1.0's ECO margin of 13 ps allows for. 1.5's ECO repairs to 16 ps instead. It added 37
buffers and resized 12 cells, and sign-off then read +16.1 ps in every mode.

Results
-------

``SIGNOFF PASS corby_ra_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``

==========================================  ======================  ======================  ======================
figure                                      1.5 (r27)               1.4 (r25)               1.0 (r25)
==========================================  ======================  ======================  ======================
box                                         28,934 um2              34,107 um2              34,107 um2
utilization, floorplan check, placed        66.3%                   56.4% (1.3)             55.7%
utilization, floorplan check, routed        68.9%                   not recorded            58.5%
worst setup at SS (func, bist, capture)     +141.1 ps               +85.3 ps                +107.8 ps
worst hold at FF                            +16.1 ps                +15.1 ps                +18.1 ps
power, workload run                         107.69 mW               108.56 mW               108.39 mW
clock network power                         4.12 mW                 5.0 mW (1.3)            not recorded
static IR drop                              1.88% (13.1 mV)         2.12%                   2.11%
placed cells                                52,532                  as 1.3                  as r09
cell area                                   8,819 um2               9,004 um2               not recorded here
SLVT share                                  1.2%                    1.0% (1.3)              not recorded here
BIST cycles, region cycles a round          2,615, 381              2,615, 381              2,615, 381
mutants (all, control)                      93.3%, 100%             93.3%, 100%             not recorded here
==========================================  ======================  ======================  ======================

The drop is sign-off's, against 3% of the 0.70 V at which it judges; it is 2.09% of 0.63 V. The specification
estimated about 2.5% from the current density. The drop came out lower than 1.4's instead, and we have not traced
why; the grid, its feeds and the macro powers are 1.4's. Power fell by 0.9 mW, about what the clock network lost
through a shallower tree (4.12 against 5.0 mW, mean ``core_clk`` insertion 243 ps at SS against 281 ps) on less wire
(427,668 um in total).

The worst setup paths at SS are no longer the DROPPED counter's carry or the ``sol_ready`` handshake that set 1.3's and
1.4's +85.3 ps (r21). They are capture's row bits (``u_capture.s_bits[59]`` to ``row_bits[2][1]``, +141.1 ps), the
OVERFLOWS counter's carry (``overflows[4]`` to ``overflows[31]``, +143.0 ps) and the sequencer's masks
(``rf_work[60]`` to ``uc_masks[16]``, +157.0 ps), all on short wires, so no RTL change was made. The mutants'
survivors are 13 (``corby_rf_64x64.v:12``) and 27 (``corby_analyzer.v:342``), as in 1.3 and 1.4.

Own checks
----------

``make compact-checks`` on the r27 layout: 13 passed, 0 failed. It ran the free and paired equivalence proofs of the
synthesized and routed netlists (all four EQUIVALENT), scan shift through the 12 chains of 1,088 and 1,089 flops, the
X check (17 passed), the floorplan check on the routed DEF and its test (5 passed), the targets check and its test,
the clocks at SS and FF (PASS), the BIST record on the RTL and the routed netlist (44 passed), the spare check and its
test (7 passed), and the revision timing check and its test. ``make compact-views-check-test``: 2 passed, the good set
passing on every port and the copy with ``sol_data[40]`` moved failing at -990.9 ps.

=====================================  ==================================================================
spare check                            figure
=====================================  ==================================================================
groups                                 35 of 22 cells (27 grid, pitch 27.99 um, and 8 hot), 780 cells with
                                       the reg_clk group
distance to each kind                  worst 24.0 um, 95th percentile 16.9 um at most (bounds 48, 18)
reg_clk group (``spare_g35``)          10 cells within 1.5 um of a reg_clk flop (bound 10 um); the farthest
                                       reg_clk flop is 32.9 um from a reg_clk spare flop; its flops 23rd
                                       and 24th of chain 0's 61 reg_clk flops, ahead of ``scan_lockup``
=====================================  ==================================================================

The revision timing check times the read paths into ``rdata[15:12]`` from both tie cells of every bit (the open cell
with the bit's net moved onto it in the session, its wire a placement estimate of 2 to 4 um): setup +517 to +522 ps at
SS, hold +33 to +34 ps at FF in shift. Outside shift those paths start at ``reg_clk`` flops and have no hold check
(``constraints/crossings.sdc``). The test's run without ``constraints/revision.sdc`` failed on the four bits at 0.

Not checked in this run: the other five releases (rebuilt with their DEF checksums b14ac52f, 5d06ba87, ffece158,
cf4bde46 and 1b4b059c by their make targets on the same scripts, but not signed off again here) and CI.
