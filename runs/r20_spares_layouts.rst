r20: release 1.3, first layouts with spare cells
================================================

``make spares-route`` builds release 1.1's RTL with the revision cells (``spares/revision.patch``) through 1.0's
stages in ``build/spares``, with the spare stage between the scan swap and global placement and 1.0's outline. Three
layouts were routed on 2026-12-21 and 22, each from the stage that changed. Each took about five minutes on eight
cores.

Synthesis gave 44,455 cells, 12,988 of them registers, 12,403.7 um2. The eight revision tie cells came through as
written, and each revision bit reached the read mux as the net of its tie cell, not as a constant.

Layout 1: the spare stage placed 48 groups of 22 cells. Routing closed with 0 violations, but the clock report failed
on bank 1's register file, clocked 31.3 ps (read) and 32.1 ps (write) after its capture flops, over the 30 ps that
the clock check allows::

    FAIL u_bank1.u_rf.g_rf.u_rf.u_macro/rclk is +31.3 ps from its capture flops
    FAIL u_bank1.u_rf.g_rf.u_rf.u_macro/wclk is +32.1 ps from its capture flops

The grade's first layout had missed the same pin by 37 ps, and its setting ``clock_macro_balance`` moves the taps of
a macro that misses its flops by half the limit. Layout 2 set it in ``spares/settings.tcl`` and passed the clock
report.

The spare check, written against layout 1, then showed that 19 grid groups lay more than 10 um from their points,
up to 81 um. Three of them, aimed at x 170 um and y 40 to 92 um, sat together near y 11 um, and the cells at the
east edge of the south leg (x 183 um, y 88 um) were 66 to 68 um from the nearest spare of each kind. The stage tried
one site per free stretch of a row, the one nearest the target, and dropped the whole stretch when that site lay
inside the 6 um clearance of a macro. Layout 3 counts each macro, grown by the clearance, as a taken stretch of the
rows it covers, so a group takes the first free sites past it. In layout 3, 11 groups lie more than 10 um from their
points, up to 56 um, every one of them a group whose point falls on a bank or within the clearance of one.

======================================  ===============  ===============  ===============
layout                                  1                2                3
======================================  ===============  ===============  ===============
spare placement                         first            first            fixed
macro clock balance                     off              on               on
flow setup, SS func (ps)                +105.9           +84.0            +78.1
flow hold, FF (ps)                      +14.6            +13.6            +16.1
router DRC                              0                0                0
clock report                            FAIL             pass             pass
spare check worst / 95th pct (um)       67.0 / 20.8      not run          43.9 / 15.5
======================================  ===============  ===============  ===============

The worst distance of layout 3 is from cells in the west leg's bank channel (x 79.6 um, y 130 um), which the
clearance closes to spares. Every kind of spare has 48 or 96 cells, every group its full mix, every spare input its
tie, and the revision cells read 1. The test of the check passed: a copy without the 12 groups of the west leg failed
on the group count and on distance (worst 95.7 to 96.8 um), and a copy with one NAND2 input moved to the low tie
failed on the ties.

Layout 3's chains hold 1,090 and 1,091 flops, the 96 spare flops among them. ``core_clk`` reaches 13,025 register
pins with 271.1, 281.1 and 303.3 ps of insertion at SS (skew 32.2 ps), and every SRAM clock pin lies within -16.4 to
+20.8 ps of its capture flops. Its congestion report lists 35 overflowing gcells at the last global route, 33 of them
within 6 um of a macro, against 22 for release 1.0. Equivalence (both netlists, free and paired), the scan shift of
every chain, the X check, the floorplan check, the targets check, the clock reports and the BIST record all passed.
The paired equivalence proof first stopped undecided on the 96 spare flops, which have no RTL register to pair with,
until its netlist copy replaced each unused one by a wire from SI to QN, as it does for the lockup latch.

Not done here: the whole sign-off of layout 3 is r21.
