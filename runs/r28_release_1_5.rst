r28: release 1.5, the six releases signed off
=============================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit e15c2da, on 2026-12-22, with nothing else set
and the checkout beside the lock, on a 15-core machine with empty build folders. e15c2da holds release 1.5 as its
layout commit 5d4a4d3 left it for r27, and after it only records and documents: r27's recorded figures in
``runs/signoff.csv``, the records of r26 and r27 and their pictures, the specification, the review, the integration
notes and the README. The command built 1.0, the 1.1 ECO, the 1 GHz grade, 1.3, 1.4 and
1.5, their views, a whole ``signoff run --release`` of each configuration one at a time on cores 0 to 6, the layouts,
views and own checks on cores 7 to 14, and the six mutant proofs on both RTL folders with their bad miters on cores
11 to 14. It started at 22:10:44 and took 7,605 s (2 h 6 min 45 s), ending with exit 0, 57 steps passed and none
failed. The tree was unchanged after it (``git status`` clean). An earlier start of the same command on bb933b9 was
cut off in its sixth whole run when its machine stopped; nothing of it is used here.

The six layouts came out with the checksums of their releases (DEF md5): 1.0 b14ac52f (r09), 1.1 5d06ba87 (r11),
the grade ffece158 (r15), 1.3 cf4bde46 (r20, r21, r23), 1.4 1b4b059c (r24) and 1.5 9d694e7c (r27).

Verdicts
--------

::

    === signoff-run          SIGNOFF PASS corby_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === eco-signoff-run      SIGNOFF PASS corby_ra-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === grade-signoff-run    SIGNOFF PASS corby_ra_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === spares-signoff-run   SIGNOFF PASS corby_ra-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === rev2-signoff-run     SIGNOFF PASS corby_ra-rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === compact-signoff-run  SIGNOFF PASS corby_ra_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All six ``report.json`` files say ``release: true`` and list no check as not run. In every run the lock check
passed (0 of 19 locked files missing or changed; in 1.5's run also 0 locked limits files of its name not included)
and the record check compared the run's figures with the configuration's rows in ``runs/signoff.csv`` (19 of 19).
In 1.5's run ``goals`` passed 5 of 5, among them the box, 28,934 um2 at most 29,000, and the BIST's 2,615 cycles at
most 3,000; in 1.4's run ``frozen`` passed 5 of 5 against 1.3's DEF and ``goals`` 8 of 8 with cells added, moved
and removed 0. The mutant check caught 28 of 30 and 20 of 20 (control) in each run; in 1.5's the survivors are 13
(``ren`` of bank 3's register file) and 27 (``add_row`` of analyzer 3), as in 1.3 and 1.4. The steps::

    === route                passed after 210 s
    === gds                  passed after 15 s
    === ir-sources           passed after 6 s
    === eco-route            passed after 32 s
    === eco-gds              passed after 14 s
    === grade-route          passed after 165 s
    === grade-gds            passed after 16 s
    === grade-ir-sources     passed after 10 s
    === spares-route         passed after 155 s
    === spares-gds           passed after 26 s
    === spares-ir-sources    passed after 18 s
    === mutant-proofs        passed after 672 s
    === mutant-proofs-test   passed after 74 s
    === base-views           passed after 532 s
    === views-check          passed after 7 s
    === views-check-test     passed after 25 s
    === equiv                passed after 54 s
    === scan-shift           passed after 7 s
    === xprop                passed after 12 s
    === floorplan-check      passed after 7 s
    === targets-check        passed after 7 s
    === eco-mutant-proofs    passed after 584 s
    === bist-record          passed after 21 s
    === eco-mutant-proofs-test passed after 70 s
    === signoff-run          passed after 1234 s
    === eco-views            passed after 535 s
    === eco-views-check      passed after 7 s
    === eco-views-check-test passed after 33 s
    === eco-checks           passed after 153 s
    === grade-views          passed after 510 s
    === grade-views-check    passed after 7 s
    === grade-views-check-test passed after 26 s
    === eco-signoff-run      passed after 1273 s
    === grade-checks         passed after 142 s
    === spares-views         passed after 466 s
    === spares-views-check   passed after 6 s
    === spares-views-check-test passed after 23 s
    === spares-checks        passed after 170 s
    === rev2-synth           passed after 15 s
    === rev2-route           passed after 13 s
    === rev2-gds             passed after 16 s
    === grade-signoff-run    passed after 1164 s
    === rev2-views           passed after 504 s
    === rev2-views-check     passed after 6 s
    === rev2-views-check-test passed after 24 s
    === rev2-checks          passed after 437 s
    === compact-synth        passed after 17 s
    === compact-route        passed after 123 s
    === compact-gds          passed after 14 s
    === compact-ir-sources   passed after 9 s
    === compact-views        passed after 475 s
    === compact-views-check  passed after 6 s
    === spares-signoff-run   passed after 1174 s
    === compact-views-check-test passed after 21 s
    === compact-checks       passed after 288 s
    === rev2-signoff-run     passed after 1268 s
    === compact-signoff-run  passed after 1247 s
    57 passed, 0 failed

Release 1.5
-----------

From 1.5's run (``build/signoff/corby_ra_compact/report.json``):

========================  ==============  ==============  ==============
mode                      setup SS (ps)   hold SS (ps)    hold FF (ps)
========================  ==============  ==============  ==============
func                      +141.1          +41.0           +16.1
bist                      +141.1          +41.0           +16.1
shift                     +4,168.2        +41.0           +16.1
capture                   +141.1          +41.0           +16.1
========================  ==============  ==============  ==============

==========================================  ======================  ======================  ======================
figure                                      1.5                     1.4                     1.0
==========================================  ======================  ======================  ======================
box                                         28,934 um2 (170.10 um)  34,107 um2 (184.68 um)  34,107 um2
worst setup at SS (func, bist, capture)     +141.1 ps               +85.3 ps                +107.8 ps
worst hold at FF                            +16.1 ps                +15.1 ps                +18.1 ps
power, workload run                         107.69 mW               108.56 mW               108.39 mW
clock network power                         4.12 mW                 5.00 mW                 4.86 mW
macro power                                 95.81 mW                95.81 mW                95.81 mW
static IR drop (VDD)                        1.88% (13.1 mV)         2.12% (14.8 mV)         2.11% (14.8 mV)
placed cells                                52,532                  52,924                  52,081
cell area                                   8,819 um2               9,004 um2               8,881 um2
wire length                                 427,668 um              424,325 um              418,692 um
==========================================  ======================  ======================  ======================

Every figure is the one r27 recorded, on the same layout (same DEF checksum). The floorplan check's routed
utilization (68.9%) and the SLVT share (618 cells, 1.2%) are from ``compact-checks`` in this run; its placed
utilization (66.3%) is from CI's placement of 1.5 beside this run (``compact-floorplan-placed``).

Where the drop sits
~~~~~~~~~~~~~~~~~~~

The specification estimated about 2.5% for 1.5 by scaling 1.4's drop with the current density, and r27 measured
1.88% without tracing why. ``runs/r28_ir_read.py`` read this run's VDD voltage files of 1.4 and 1.5 and the supply
points that each used (the top's M8 straps assumed every 20 um, where they cross our M7 straps):

==========================================  ======================  ======================
VDD, from r28's voltage files               1.5                     1.4
==========================================  ======================  ======================
supply points                               96                      121
worst drop                                  13.14 mV, bank 0's      14.82 mV, bank 1's
                                            scl SRAM, 6.2 um from   scl SRAM, 7.4 um from
                                            the nearest point       the nearest point
second worst                                12.79 mV, bank 1's      13.55 mV, bank 0's
                                            scl SRAM, 6.2 um        scl SRAM, 7.0 um
other two scl SRAMs                         9.94 and 8.97 mV        9.80 and 8.08 mV
register file macros                        5.4 to 7.3 mV           6.7 to 7.5 mV
worst other instance                        6.53 mV                 7.12 mV
other instances, median                     1.02 mV                 0.68 mV
other instances, 99th percentile            4.12 mV                 4.68 mV
==========================================  ======================  ======================

The other instances are every instance but the 16 macros: logic cells, fillers, taps and row-end cells (108,246 in
1.5, 124,653 in 1.4), so their median is one of places in the rows rather than of logic cells alone. The drop that
sign-off reports is set at the scl SRAMs of banks 0 and 1 in both releases, not in the rows. The macros draw 95.81 of
the 107.69 mW, the same in both, so the estimate's scaling by area does not apply to the worst point. The rows'
median drop rose by half (0.68 to 1.02 mV), more than the 18% by which the estimate scaled the current density, and
that was not traced further; their worst stays below the macros'. The two worst macros of 1.5 stand 6.2 um from their
nearest supply point, against 7.4 and 7.0 um in 1.4, which is consistent with their lower drop; the current drawn
through each macro's pins and the straps between were not read, so this is a reading of where the drop sits, not a
proof of why it fell. The drop also rests on the assumed M8 pitch, on which the top decides.

Own checks
----------

``compact-checks`` (13 passed, 0 failed): the free and paired equivalence proofs of the synthesized and routed
netlists with 1.4's RTL (all four EQUIVALENT); scan shift through the 12 chains of 1,088 and 1,089 flops; the X check
(17 passed); the floorplan check on the routed DEF (northeast quarter empty of rows, cells, pins, wires, closed to
placement and routing; pins on their edges; 96 ``fail_data`` pins ascending from the south; 16 macros at R0 or MY;
signals and clocks to M7; chains spread 0.1%) and its test (5 passed); the targets check (52,532 placed cells against
50,000 within 10%, SLVT 1.2%) and its test, on which a ten-cell copy failed both; the clocks at SS and FF (PASS,
``core_clk`` insertion 229.5, 243.3 and 269.0 ps at SS and 131.4, 139.0 and 152.1 ps at FF, ``reg_clk`` 84.6 to 87.4
and 46.5 to 49.2 ps); the BIST record on the RTL and the routed netlist (44 passed); the spare check (35 groups of 22
and the ``reg_clk`` group, 780 spare cells, worst 24.02 um, 95th percentile at most 16.89 um) and its test (7 passed:
the good DEF passes, and the copies without the west leg's groups, with a moved tie, with a stale used spare, with
the ``reg_clk`` group moved, clocked by ``core_clk`` or behind the lockup latch each fail on their own item); and the revision timing check (REVISION TIMING PASS, every ``rdata[15:12]`` read
path timed from both tie cells of its bit) and its test, which failed on the four bits at 0 without
``constraints/revision.sdc``. ``compact-views-check``: VIEWS CHECK PASS on every port; ``compact-views-check-test``
2 passed, the copy with ``sol_data[40]`` moved failing at -990.9 ps.

The earlier releases
--------------------

==============  =====================  ==============  ==============  ==============  ============
release         configuration          setup SS (ps)   hold FF (ps)    power (mW)      IR drop
==============  =====================  ==============  ==============  ==============  ============
1.0             ``corby_ra``           +107.8          +18.1           108.39          2.11%
1.1             ``corby_ra-eco``       +107.5          +11.4           108.32          2.11%
1.2 (1 GHz)     ``corby_ra_1ghz``      +39.0           +10.8           127.07          2.48%
1.3             ``corby_ra-spares``    +85.3           +15.2           108.58          2.12%
1.4             ``corby_ra-rev2``      +85.3           +15.1           108.56          2.12%
1.5             ``corby_ra_compact``   +141.1          +16.1           107.69          1.88%
==============  =====================  ==============  ==============  ==============  ============

The grade is timed against 1.000 ns, the others against 1.176 ns. ``make signoff`` also ran the own checks and view
checks of 1.0, 1.1, the grade, 1.3 and 1.4 (``rev2-checks`` 16 passed), and every one passed. ``mutant-proofs`` and
``eco-mutant-proofs`` held every proof on 1.0's and 1.1's RTL (6 passed each), and their tests found every bad miter
different (6 passed each).

CI
--

CI (``.ci/run`` with HOME an empty folder) on a clean clone of e15c2da, started beside this run at 22:11:24: 12
passed, 0 failed, 813 s (13 min 33 s), with 1.5's synthesis, placement, early sign-off run and floorplan check among
its lanes. ``signoff lock`` passed after this record landed.

Not run here: the rehearsal of r22 and ``make rev2-slack``, which are not part of ``make signoff``. The commits after
e15c2da change only documents and records.
