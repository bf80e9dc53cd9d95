r25: release 1.4, the five releases signed off
==============================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit bce47aa, on 2026-12-22, with nothing else set
and the checkout beside the lock, on a 15-core machine with empty build folders. bce47aa holds release 1.4 as its
release commit aaec5e2 recorded it (the metal stage, the patches and case files, ``signoff/corby_ra_rev2.toml`` and
the recorded figures in ``runs/signoff.csv``), and after it only ``tools/README.rst``, the records and documents of
r24 and of the review of 1.4, and one Makefile change that builds the sources of 1.1, 1.3 and 1.4 in one make before
their benches start side by side. The command built 1.0, the 1.1 ECO, the 1 GHz grade, 1.3 and 1.4, their views, a
whole ``signoff run --release`` of each configuration one at a time on cores 0 to 6, the layouts, views and own
checks on cores 7 to 14, and the six mutant proofs on both RTL folders with their bad miters on cores 11 to 14. It
took 6,553 s (1 h 49 min) and ended with exit 0, 48 steps passed and none failed. The tree was unchanged after it
(``git status`` clean).

The five layouts came out with the checksums of their releases (DEF md5): 1.0 b14ac52f (r09), 1.1 5d06ba87 (r11),
the grade ffece158 (r15), 1.3 cf4bde46 (r20, r21, r23) and 1.4 1b4b059c (r24; sha256 4b61a66911d7).

Verdicts
--------

::

    === signoff-run          SIGNOFF PASS corby_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === eco-signoff-run      SIGNOFF PASS corby_ra-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === grade-signoff-run    SIGNOFF PASS corby_ra_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === spares-signoff-run   SIGNOFF PASS corby_ra-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === rev2-signoff-run     SIGNOFF PASS corby_ra-rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

All five ``report.json`` files say ``release: true`` and list no check as not run. In every run the lock check
passed and the record check compared the run's figures with the configuration's rows in ``runs/signoff.csv`` (19 of
19). In 1.4's run ``frozen`` passed 5 of 5 against 1.3's DEF (base layers, ports, pins, pin order and outline, 0
changes each) and ``goals`` 8 of 8, among them cells added 0, cells moved 0 and cells removed 0 (at most 0 each).
The mutant check caught 28 of 30 and 20 of 20 (control) in each run; in 1.4's run the survivors are 13 (``ren`` of
bank 3's register file) and 27 (``add_row`` of analyzer 3), as in 1.3's, in code that 1.4 did not change. The steps::

    === route                passed after 197 s
    === gds                  passed after 11 s
    === ir-sources           passed after 4 s
    === eco-route            passed after 33 s
    === eco-gds              passed after 18 s
    === grade-route          passed after 150 s
    === grade-gds            passed after 14 s
    === grade-ir-sources     passed after 8 s
    === mutant-proofs        passed after 560 s
    === spares-route         passed after 153 s
    === spares-gds           passed after 14 s
    === spares-ir-sources    passed after 7 s
    === mutant-proofs-test   passed after 57 s
    === base-views           passed after 587 s
    === views-check          passed after 9 s
    === views-check-test     passed after 22 s
    === eco-mutant-proofs    passed after 623 s
    === equiv                passed after 55 s
    === scan-shift           passed after 4 s
    === xprop                passed after 7 s
    === floorplan-check      passed after 4 s
    === targets-check        passed after 4 s
    === eco-mutant-proofs-test passed after 65 s
    === bist-record          passed after 17 s
    === signoff-run          passed after 1290 s
    === eco-views            passed after 488 s
    === eco-views-check      passed after 4 s
    === eco-views-check-test passed after 17 s
    === eco-checks           passed after 96 s
    === grade-views          passed after 440 s
    === grade-views-check    passed after 4 s
    === grade-views-check-test passed after 15 s
    === grade-checks         passed after 105 s
    === eco-signoff-run      passed after 1157 s
    === spares-views         passed after 471 s
    === spares-views-check   passed after 4 s
    === spares-views-check-test passed after 14 s
    === spares-checks        passed after 118 s
    === rev2-synth           passed after 12 s
    === rev2-route           passed after 8 s
    === rev2-gds             passed after 13 s
    === rev2-views           passed after 492 s
    === rev2-views-check     passed after 6 s
    === rev2-views-check-test passed after 18 s
    === grade-signoff-run    passed after 1180 s
    === rev2-checks          passed after 464 s
    === spares-signoff-run   passed after 1208 s
    === rev2-signoff-run     passed after 1495 s
    48 passed, 0 failed

Release 1.4
-----------

From 1.4's run (``build/signoff/corby_ra-rev2/report.json``):

========================  ==============  ==============  ==============
mode                      setup SS (ps)   hold SS (ps)    hold FF (ps)
========================  ==============  ==============  ==============
func                      +85.3           +44.2           +15.2
bist                      +85.3           +44.4           +15.3
shift                     +4,372.3        +44.6           +15.1
capture                   +85.3           +44.2           +15.2
========================  ==============  ==============  ==============

The worst setup at SS in func, bist and capture is +85.3 ps, as 1.3's in the same run; the worst hold is +15.1 ps at
FF in shift, above the flow's 10 ps margin. 52,924 placed cells (1.3's), power 108.56 mW on the workload run, static
drop 2.12% of VDD. The slack through the new nets was read by ``make rev2-slack`` on r24's run and is not part of
``make signoff``; the layout is the same (same DEF checksum), and r24 gives the figures.

1.4's own checks (``rev2-checks``, 16 passed, 0 failed): equivalence of the synthesized and the routed netlist with
1.4's RTL, free and paired (all four ``EQUIVALENT``); the scan shift of 13,084 flops on 12 chains of 1,090 and 1,091
with the used spare flop in place; the X check; floorplan, targets and clocks; the BIST record on the routed netlist;
the spare check with the list of spares in use (``SPARES PASS``, 48 groups, 1,056 spare cells, 10 in use, revision 2)
and its test (5 passed: the good case passes, and the copies without the west leg's groups, with a moved tie, with an
eleventh spare on the list that is still on its ties, and with a used spare left off the list each fail); the pairs
test (3 passed); the mask comparison (``MASKS PASS``, 12 of 39 layers differ, lowest changed V1) and its test, in
which the copies with a shape added on Active and on M1 failed; the model; the case files against their generator; and
the count of their changes against the locked ones with its test. ``rev2-views`` gave ``core_clk`` insertion 271.1,
281.2 and 303.3 ps at SS and 151.9, 160.4 and 173.0 ps at FF, as in r24. ``rev2-views-check`` timed every signal port
that the netlist reads (``VIEWS CHECK PASS``, closest ``reg_rdata[16]``, hold +26.1 ps at FF), and
``rev2-views-check-test`` 2 passed, 0 failed, the spoiled set failing.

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
==============  =====================  ==============  ==============  ==============  ============

The grade is timed against 1.000 ns, the others against 1.176 ns. The record check held each run's figures to its
rows in ``runs/signoff.csv``.
``make signoff`` also ran the own checks and view checks of 1.0, 1.1, the grade and 1.3, and every one passed.

Proofs and their tests
----------------------

``mutant-proofs`` and ``eco-mutant-proofs`` held every proof on 1.0's and 1.1's RTL (6 passed each), and
``mutant-proofs-test`` and ``eco-mutant-proofs-test`` found every bad miter different (6 passed each).

CI
--

CI (``.ci/run`` with an empty HOME) on a clean clone of bce47aa, beside this run: 11 passed, 0 failed, 726 s
(12 min 6 s). A first start of it with the whole environment cleared, not only HOME, stopped at synthesis (4 passed,
7 failed), because the synthesis script finds the kit's platform folder through the machine's ``FLOW_HOME``; CI runs
with the machine's environment and an empty HOME, as the second start did. ``signoff lock`` passed.

Not run here: the rehearsal of r22 and ``make rev2-slack``, which are not part of ``make signoff``. The commits after
bce47aa change only documents and records.
