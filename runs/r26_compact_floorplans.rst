r26: release 1.5, floorplans of the compact L
=============================================

Release 1.5 lays 1.4's function out in an L of 311 rows a half side (die 170.10 um, box 28,934 um2, against 1.0's
34,107 um2). Every floorplan below has that box, 1.4's netlist (44,522 cells, 12,989 registers, 63.8% of the L by the
floorplan script's measure) and the flow's 0.25 capacity adjustment at global route. Each was judged at placement and
global route on 2026-12-22, the stages run with eight threads. The gate before detailed routing was 1.3's: no edge over
a layer's real capacity and no more than 1.3's 49 overflowing tracks.

Floorplans
----------

=====  ========================================================  ==============  =============  ==============  ===================
plan   banks                                                     overflow        setup placed   setup at GRT    hot spot
                                                                 (after repair)
=====  ========================================================  ==============  =============  ==============  ===================
1      south leg as 1.0 (map RAM west of each channel, register   306 (295)       +148.1         +106.0          x 110 to 130, y 0
       file and spare-column RAM below), west leg side by side                                                   to 50 (H, M6)
2      bank 0 mirrored: its address RAM and register file next    122 (103)       not run        +108.7          x 80 to 100, y 20
       to the hub                                                                                                to 85 (H, M6)
3      plan 2 with bank 0's register file on the core's south     49 (32)         not run        +117.3          x 90, y 0 to 20
       edge, a 12 um gap under the address RAM                                                                   (H)
4      plan 3 with bank 0's register file under its map RAM       1365 (1391)     not run        +99.4           x 100 to 120, whole
                                                                                                                 height (H)
5      plan 2 with bank 0's register file in the hub's            21 (12)         +141.9         +142.9          none above 2 tracks
       southeast corner (kept)
=====  ========================================================  ==============  =============  ==============  ===================

Overflow is in tracks over the adjusted capacity at the end of the first global route, and in brackets after the
stage's repair and incremental route. No edge of any plan went over a layer's real capacity (GRT-9010, "all have free
tracks"). Setup is the worst at SS in func mode, with scan flops, clock gates, 5% OCV and 35 ps of uncertainty: placed
after the placement repair with ideal clocks (``place_timing_func``), and at global route on the stage's saved
database with the tree and global-route parasitics (``grt_timing_func``). The placement report was not made for plans
2 to 4, whose global route was run straight from the macro stage, and plan 4's figure is the stage log's worst slack
after its repair. Every plan was within 5% of the period at placement and at global route but plan 4, which read
-472.8 ps before its repair.

.. image:: r26_floorplans.png

The picture shows plans 1 to 5 from the left, cell density in grey, macros in green and the edges still over their
capacity after the stage's repair in red. Plans 1 and 2 were run again for it from commit 6a55572's scripts with their
macro placement put back (269 and 97 tracks after repair; 295 and 103 when first run, before the tree balanced its
macro taps a second time).

Cause and fix
-------------

The fakeram macros close M1 to M4, and only M6 runs horizontally above them. The south leg's channels run north to
south and end at the northeast quarter, so every wire from the hub to bank 1 crosses bank 0 (plan 1). In 1.3's larger
L the strip under the banks was 17 um high. Here it is 10 um, and the overflow sat in it under bank 0's register file.
Mirroring bank 0 (plan 2) put both map RAMs together, with only their 6 um spare-column RAMs under them, so a band 22 um
high opened under both maps for the way to bank 1. The overflow moved to bank 0's west column (address RAM and register
file), which the hub's wires into bank 0's channel must cross. Plan 3 put the register file on the south edge and
opened a 12 um gap under the address RAM, which met the gate (49 tracks), with its overflow over the register file at
the south edge, where seven ``sol_`` pins lay under it. Plan 4 put the register file under the map RAM and closed the
way to bank 1 altogether. Plan 5 puts it in the hub's southeast corner, clear of every pin, so the way into the leg is
40 um high under bank 0's address RAM.

The first routed layout (plan 3, commit 6a55572) failed the macro clock check once, bank 1's register file read clock
32.5 ps after its capture flops against 30 ps, with its tap balanced before the tree's repairs. The tree now balances
macro taps again on the final placement (``clock_macro_rebalance``). Its spare check failed the 95th-percentile bound
for every kind (19.7 to 21.1 um against 18 um), because the banks fill most of both legs and a 6 um clearance kept the
groups out of the channels. Four grid lines a half side (20.99 um) gave 18.8 to 19.7 um on the placed design. A 2.5
um clearance with three lines gave 15.7 to 16.8 um and added 8 tracks of overflow (57 against 49), so the pitch stayed
at 27.99 um.

Kept layout
-----------

Plan 5 with the reg_clk spare group, the revision cells together at the register file, a placement density of 0.66
and a pin keep-out of 4.044 um (commit 17eb4da, ``make compact-route``):

==========================================  ================================================
figure                                      value
==========================================  ================================================
box                                         170.10 um, 28,934 um2
utilization, floorplan check (placed)       66.3% of the L (1.0: 55.7%, 1.3: 56.4%)
utilization, floorplan check (routed)       68.9%
global route overflow                       21 tracks, 12 after repair (M2 4, M4 12, M6 21
                                            before repair)
setup at placement, SS, ideal clocks        -108.0 ps before repair, +141.9 ps after
setup after routing and ECO, SS             +124.7 ps func, bist and capture
hold after routing and ECO, FF              +13.4 ps (shift), +13.6 ps func
clocks                                      PASS at SS and FF, ``core_clk`` skew 33.8 ps SS
spares                                      36 groups, 780 cells, PASS (see r27)
==========================================  ================================================

The flow's figures are its own. The sign-off figures of this layout are in r27. The pictures of the kept layout are
``corby_ra_compact_placed.png``, ``corby_ra_compact_routed.png`` and ``corby_ra_compact_congestion.png``.
