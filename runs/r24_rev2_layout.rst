r24: release 1.4, revision 2 in metal on release 1.3
====================================================

Release 1.4 flags a region that closed without its own region end, in solution bit 2 and in STATUS bit 5, and reads
revision 2. We made the change on 1.3's routed database (``build/spares/layout/final.odb``, DEF md5 cf4bde46) with
spare cells and the revision's tie cells alone, in the stage ``rev2/metal_eco.tcl`` (``make rev2``), and signed it off
with ``signoff/corby_ra_rev2.toml``. The stage and its inputs are those of commit 858eb57, unchanged up to the release
commit aaec5e2 and up to bce47aa, which r25 checked out.

The change
----------

The RTL is 1.3's with ``rev2/rtl.patch``. Capture ORs ``close_needed`` into the dropped bit of the metadata that a
close copies to its bank, and signals ``end_lost = close && close_needed`` to the register file, which keeps
``end_lost_seen`` and reads it at STATUS bit 5. Synthesis of the patched RTL is 1.3's, and serves the equivalence
proofs and sign-off's netlist checks.

The stage finds each net by structure and stops where a pattern does not match. What it printed::

    ECO close_needed _14974_, inverted _24307_
    ECO close _14980_ from remap2967
    ECO dropped flag enters 8 pins of 4 metadata gates
    ECO STATUS select _15423_ at _46856_
    ECO rdata[5] read value _15499_, service net2015 at _46890_
    ECO spare group spare_g09, 4.9 um from the cone's cells
    ECO spare group spare_g40, 8.1 um from the cone's cells
    ECO reset _14032_, driven 17.1 um from the NOR2
    ECO spare group spare_g40, 5.5 um from the cone's cells
    ECO revision 1 to 2
    ECO metal: 0 cells added, 0 resized, 0 moved, 0 removed
    ECO pins reconnected 43
    ECO nets rerouted 27 of 29 touched
    ECO routed: 0 cells added, 0 resized, 0 moved, 0 removed

``spare_g09`` (at capture's metadata) gives NAND2(!dropped, !close_needed) for the four AO32 gates that load each
bank's dropped bit, and the lost-end signal, INV(NAND2(close, close_needed)). ``spare_g40`` (at the register file)
gives the flag, next = NOR2(AOI21(seen, NAND3(select, service, !write), lost), reset), and STATUS bit 5 =
AO22(select, seen, old value, high tie). Its BUFx2 goes ahead of ``rdata[13]``'s data pin, for the shift hold path that
revision 2 opens (+5.6 ps in r22). The router finished with 0 violations after two passes, and ``check_antennas``
found none. The stage took 10 s. The DEF has md5 1b4b059c and sha256 4b61a66911d7, the same in both builds of it in the
working tree and in r25's clean checkout.

Checks
------

``signoff run signoff/corby_ra_rev2.toml --record`` (whole, 2,372 s) wrote 1.4's 17 rows of ``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 262 s
    PASS  equiv        6 of 6 items passed, 1294 s
    PASS  mutants      2 of 2 items passed, 2354 s
            note: survivor 13 (all): ... corby_rf_64x64.v:12: u_bank3.u_rf.g_rf.u_rf.ren stuck at 1 ...
            note: survivor 27 (all): ... corby_analyzer.v:342: g_analyzer[3].u_analyzer.add_row stuck at 1 ...
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS corby_ra-rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found cells added, removed, resized and moved 0 and 29 nets rerouted (the stage's 27 and the two
revision nets that lost their last load), with base layers, ports, pins, pin order and outline kept and no
``except``. The mutant draw on 1.4's RTL caught 93.3% and 100% (control), and its two survivors are 1.3's, in files
that the patch does not touch. The bench ran its ten runs on the RTL and the routed netlist (``gatesim``).

The project's own checks (``make rev2-checks``, 16 steps) all passed: equivalence free and paired on the synthesized
and the routed netlist (EQUIVALENT; the paired proof with ``spare_g40_SDFHx1_0`` renamed to
``u_reg_file.end_lost_seen``), scan shift through the 12 chains (13 passed), the X check (17 passed), floorplan,
targets (52,924 cells, 1.0% SLVT), clocks, the BIST record on the RTL and the routed netlist (44 passed), the spare
check with the stage's list (10 in use, remaining stock 43.85 um at worst and 15.84 um at the 95th percentile) and its
test (5 passed, the list without its last entry failing on ``spare_g40_SDFHx1_0``), the pairs test (3 passed), the mask
comparison and its test, the model, and the case checks. Without the pairs file the free proof of the routed netlist
was inconclusive after 816 s, while the paired one matched the spare flop by itself.

``make rev2-masks``, 1.3's stream against 1.4's::

    layers that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 (drawing)
    lowest changed metal: V1
    MASKS PASS 12 of 39 layers differ, lowest changed V1 drawing, 136 s

``make rev2-masks-test`` failed the copy with a box on Active (``lowest changed Active drawing``) and the one with a
box on M1 below V1, and passed the good pair.

Timing
------

Worst setup is +85.3 ps at SS in func, bist and capture, as 1.3's (+85.3 ps), and worst hold +15.1 ps at FF in shift
and +15.2 ps in func and capture, +15.3 ps in bist (1.3: +15.2 ps). Slack through the new nets and at their
endpoints, from ``make rev2-slack`` on the record run's parasitics, and for 1.3 from the same script on 1.3's
layout and its sign-off parasitics:

==================================================  ==========  ==========  ==========  ==========
through or at                                       setup SS    setup SS    hold FF     hold FF
                                                    1.3 (ps)    1.4 (ps)    1.3 (ps)    1.4 (ps)
==================================================  ==========  ==========  ==========  ==========
lost-end signal, capture to ``end_lost_seen``       n/a         +603.9      n/a         +97.0
metadata dropped bit (NAND2 output)                 n/a         +631.4      n/a         +71.0
``u_bank_ctrl.meta[3][18]`` (worst of the four)     +264.3      +216.2      +45.9       +45.8
STATUS bit 5 read (``status_read_5``)               n/a         +476.4      n/a         +34.0 (shift)
``rdata[5]``                                        +515.3      +476.4      +30.5       +34.0 (shift)
``rdata[13]``                                       +493.8      +453.8      +21.5       +15.9 (shift)
``sol_data[2]`` (port)                              +298.4      +301.2      +41.9       +43.5
==================================================  ==========  ==========  ==========  ==========

The metadata's dropped bit lost 48 ps of setup at the slowest bank, since the close net now also drives the lost-end
NAND2, and keeps more than 200 ps. The spare buffer took the shift hold into ``rdata[13]`` from +5.6 ps (r22, the
revision change alone) to +15.9 ps, above the flow's 10 ps margin, in metal alone. Its 1.3 figure (+21.5 ps) has ID
bit 13 on a constant, which the timer does not time through.

Views
-----

``make rev2-views`` built 1.4's set. The clock tree is 1.3's (core_clk insertion 271.1, 281.2 and 303.3 ps at SS,
151.9, 160.4 and 173.0 ps at FF, skew 32.2 and 21.2 ps). ``make rev2-views-check-test``: 2 passed, 0 failed, every
signal port timed, closest ``reg_rdata[16]`` hold +26.1 ps at FF, the spoiled set failing on ``sol_data[40]``. Power
108.6 mW, static drop 2.12% of VDD.

Not run or not checked here
---------------------------

- The record run is not a release run. r25 ran 1.4 with ``--release`` beside the other four (SIGNOFF PASS
  corby_ra-rev2, 30 passed).
- ``make rev2-slack`` is not part of ``make signoff``. It reads a sign-off run's parasitics and was run on this one.
- The spare check's distance bounds hold on the remaining stock, but no check says that a later change can still be
  made from it. That depends on the change.
