r22: metal-only ECO rehearsal on release 1.3
============================================

Release 1.3 carries 48 spare groups and a revision held by tie cells so that a late change of function can be made
in metal alone. We rehearsed such a change on 1.3's routed database (``build/spares/layout/final.odb``, rebuilt from
fb47e89, DEF sha256 5d5d881e7bd1) to try the stage that the next real change will start from. The
rehearsal is not a release. Its files are in ``spares/rehearsal/``, and ``make spares-rehearsal`` builds it.

The change
----------

- The revision becomes 2 (ID bits 15:12). Bit 0 moves from its TIEHI to its TIELO cell and bit 1 the other way.
  The cell that gives up the bit takes the open net of its partner, so each pair keeps one cell in use and one
  spare.
- ``bist_error_seen``, a sticky copy of ``bist_error``, is set while ``bist_error`` is 1 and cleared by the core
  reset. It reads in STATUS bit 5.

STATUS bit 5 was taken in place of a free address such as 0x0020. Every decode in the read mux holds address bit 5
low, so 0x0020 would need a fresh compare of all 16 address bits, seven or eight spare gates from more than one
group, and a longer path on the register port. STATUS bit 5 reuses the select that bit 2 already has. The RTL
change is ``spares/rehearsal/rtl.patch`` on a copy of 1.3's sources, and it is synthesized as 1.3 is.

The stage
---------

``spares/rehearsal/metal_eco.tcl`` reads the routed database and finds every net by structure:

- ``bist_error``'s inverted output at its flop, and the STATUS select as the partner pin of ``bist_error`` in the
  AND-OR gate of the read mux whose output reaches ``rdata[2]``.
- The read value of ``rdata[5]`` as the one input of its AO32 load gate (behind a hold buffer) that is neither
  ``req_we``'s inverted output nor the inverse of the hold term.
- The core reset as the copy of the reset bypass mux's output, at its polarity, driven nearest the spare gate.
- The spare group nearest the four cells of the cone whose flop, AOI21, inverter and AO22 are unused.

The cone is ``next = AOI21(seen_n, bist_error_n, rst)`` into the spare flop, an inverter for the positive copy, and
``AO22(select, seen, old value, high tie)`` in place of the old value at the AO32. The spare flop keeps its clock
leaf, scan enable and chain place. Every net that gained or lost a pin loses its wires and is routed again
incrementally, with fill left in place. What the stage printed::

    ECO STATUS select _15423_ from _46813_ at _46856_
    ECO rdata[5] read value _15499_ at _46890_/A3
    ECO spare group spare_g41, 7.7 um from the cone's cells
    ECO reset _14032_, driven 26.9 um from the AOI21
    ECO revision 1 to 2
    ECO metal: 0 cells added, 0 resized, 0 moved, 0 removed
    ECO pins reconnected 17
    ECO nets rerouted 12 of 14 touched
    ECO routed: 0 cells added, 0 resized, 0 moved, 0 removed

The two touched nets that are not counted are the revision cells' open nets, with one pin each. The router
finished with 0 violations after two passes (2 in the first), and ``check_antennas`` found none. The one cell
violation that the router leaves out of its count (DRT-9916, an M2 end-of-line keep-out) is also in 1.3's own
stage 14 log. The stage took 11 s. A second build of the rehearsal from the committed files in another working tree gave the
same DEF (sha256 eefa05e5c171).

The first try took spare group g43, near the selector, 45 um away: the query treated a spare flop as used when its
output went to a hold buffer on its scan link, which is how g40's and g41's flops are stitched. Spare flop outputs
are now followed through buffers to the next scan input. On 1.0's database, which has no spares and a different
read mux, the stage stops at the select query (``bist_error enters _46602_/A3 with 2 partner pins``).

Sign-off
--------

``signoff run signoff/corby_ra_spares_rehearsal.toml --only frozen,equiv,rtl``::

    PASS  frozen       5 of 5 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  rtl          6 of 6 items passed, 173 s
    SIGNOFF PARTIAL corby_ra-spares-rehearsal (not signed off): 3 passed; ...

The frozen check (base layers, ports, pins, pin order and outline, against 1.3's DEF) gave cells added, removed,
resized and moved 0 and nets rerouted 12, with no entry under ``except``. equiv and rtl compare with ``scan_en`` and
``test_mode`` at 0, as for 1.3, so the spare flop is proved as the RTL's ``bist_error_seen`` under its own name.

A first run added ``goals`` to the list. The three ECO goals passed (0 at most 0), but the run failed on the four
goals of the locked limits (analyzer count, region and BIST cycles, die area), which have no figure in a run
without the bench and the layout checks::

    ERROR goals        3 of 7 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; it has cells_added, cells_moved, ...

The goals are therefore judged in a whole run only, and ``make spares-rehearsal-signoff`` leaves them out.

``signoff run signoff/corby_ra_spares_rehearsal.toml --only timing``::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    PASS  corners      17 of 17 items passed
    PASS  slack        72 of 72 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  clocks       32 of 32 items passed
    PASS  sdc          43 of 43 items passed
    figures: period_ns=1.176 setup_slack_ns=0.085289 hold_slack_ns=0.005615 ...
    hold/shift/FF 0.005615 ns (at least 0), u_reg_if.req_addr[1]$_DFFE_PP_/QN to u_reg_file.rdata[13]$_DFFE_PP_/D

Slack at the touched endpoints, read by the sign-off's own timing session (SS for setup, FF for hold) on its
extraction of each layout. The 1.3 figures come from a whole sign-off run of 1.3 on a layout with the same DEF
checksum, whose worst setup was +85.3 ps and worst hold +15.2 ps.

=======================================  ===========  ===========  ===========  ===========  ===========  ===========
endpoint                                 setup func   setup func   hold func    hold func    hold shift   hold shift
                                         1.3 (ps)     r22 (ps)     1.3 (ps)     r22 (ps)     1.3 (ps)     r22 (ps)
=======================================  ===========  ===========  ===========  ===========  ===========  ===========
``spare_g41_SDFHx1_0/D``                 tied         +936.4       tied         +36.7        tied         +36.7
``u_reg_file.rdata[5]/D``                +515.3       +478.7       +56.2        +56.2        +30.6        +35.4
``u_reg_file.rdata[12]/D`` (ID bit 12)   +493.2       +539.1       +44.2        +44.2        +17.8        +17.9
``u_reg_file.rdata[13]/D`` (ID bit 13)   +494.2       +493.8       +43.9        +43.9        +21.6        +5.6
``u_reg_file.bist_error/D``              +487.4       +487.5       +88.2        +95.1        not read     not read
whole block, every mode                  +85.3        +85.3        +15.2        +15.2        +15.2        +5.6
=======================================  ===========  ===========  ===========  ===========  ===========  ===========

The new read term costs rdata bit 5 37 ps of setup, of some 480 ps to spare. The revision change is the one that
matters for hold. With ID bit 13 now on a TIEHI cell, the timer no longer sees that bit's ID term as a constant 0,
so a short path in shift mode from ``req_addr[1]`` through the ID decode reaches ``rdata[13]`` and becomes the
worst hold path of the block at +5.6 ps. It still passes sign-off, which asks for 0, but it lies below the flow's
own 10 ps margin for timing flat with the chip top. A real change that sets an ID bit should be timed for this
before release, and a spare buffer on the decode's branch into that bit would restore the margin in metal alone.

Not run
-------

- The bench, gatesim and the layout and deck checks were not run on the rehearsal, and neither was a whole
  sign-off run, so the goals are unjudged there. The GDS is built but unchecked.
- No testbench case reads STATUS bit 5, and the bench's ID check expects revision 1, so the bench would fail on
  the patched RTL. The model and bench are unchanged, because the rehearsal is not a release.
- The spare check (``checks/spare_check.py --revision 2``) reads revision 2 from the tie cells, and fails its tie
  and open-output items on the four spares taken into use. It has no list of spares in use yet.
