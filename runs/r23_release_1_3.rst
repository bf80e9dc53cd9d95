r23: release 1.3, the four releases signed off
==============================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit e48fa14, on 2026-12-22, with nothing else set
and the checkout beside the lock. e48fa14 holds release 1.3 (spare cells, revision cells, its configuration and own
checks), the metal-only ECO stage of r22, and the proofs' own tests in ``make signoff``. The command built 1.0, the
1.1 ECO, the 1 GHz grade and 1.3, their views, a whole ``signoff run --release`` of each configuration one at a time
on cores 0 to 6, the layouts, views and own checks on cores 7 to 14, and the six mutant proofs on both RTL folders
with their bad miters on cores 11 to 14. It took 9,708 s (2 h 42 min) and ended with exit 0, 40 steps passed and
none failed. The tree was unchanged after it (``git status`` clean).

The four layouts came out with the checksums of their releases: 1.0 b14ac52f (r09), 1.1 5d06ba87 (r11), the grade
ffece158 (r15), and 1.3 cf4bde46, the layout of r20 and r21.

Verdicts
--------

::

    === signoff-run          SIGNOFF PASS corby_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === eco-signoff-run      SIGNOFF PASS corby_ra-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === grade-signoff-run    SIGNOFF PASS corby_ra_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === spares-signoff-run   SIGNOFF PASS corby_ra-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four ``report.json`` files say ``release: true``. In 1.3's run ``frozen`` passed (4 of 4, ports, pins, pin order
and outline against 1.0's DEF) and the record check compared its figures with r21's rows (19 of 19). The steps::

    === route                passed after 389 s
    === gds                  passed after 31 s
    === ir-sources           passed after 14 s
    === eco-route            passed after 81 s
    === eco-gds              passed after 33 s
    === grade-route          passed after 407 s
    === grade-gds            passed after 33 s
    === grade-ir-sources     passed after 30 s
    === mutant-proofs        passed after 1237 s
    === mutant-proofs-test   passed after 115 s
    === spares-route         passed after 346 s
    === spares-gds           passed after 30 s
    === spares-ir-sources    passed after 21 s
    === base-views           passed after 921 s
    === views-check          passed after 9 s
    === views-check-test     passed after 30 s
    === eco-mutant-proofs    passed after 1035 s
    === equiv                passed after 83 s
    === scan-shift           passed after 8 s
    === xprop                passed after 13 s
    === floorplan-check      passed after 9 s
    === eco-mutant-proofs-test passed after 105 s
    === targets-check        passed after 11 s
    === bist-record          passed after 25 s
    === signoff-run          passed after 2420 s
    === eco-views            passed after 853 s
    === eco-views-check      passed after 9 s
    === eco-views-check-test passed after 47 s
    === eco-checks           passed after 266 s
    === grade-views          passed after 877 s
    === grade-views-check    passed after 8 s
    === grade-views-check-test passed after 22 s
    === grade-checks         passed after 186 s
    === eco-signoff-run      passed after 2206 s
    === spares-views         passed after 900 s
    === spares-views-check   passed after 10 s
    === spares-views-check-test passed after 27 s
    === spares-checks        passed after 243 s
    === grade-signoff-run    passed after 2274 s
    === spares-signoff-run   passed after 2363 s
    40 passed, 0 failed

Release 1.3
-----------

========================  ==============  ==============  ==============
mode                      setup SS (ps)   hold SS (ps)    hold FF (ps)
========================  ==============  ==============  ==============
func                      +85.3           +42.7           +15.2
bist                      +85.3           +44.4           +15.3
shift                     +4,370.8        +43.1           +15.2
capture                   +85.3           +42.7           +15.2
========================  ==============  ==============  ==============

The figures are r21's, from the same layout: setup +85.3 ps against 1.0's +107.8 ps (the loss is read from its paths
in r21), hold +15.2 ps, the hold from ``sol_ready`` +31.3 ps at FF (1.1: +11.4 ps), chains of 1,090 and 1,091 flops,
108.58 mW on the workload run and 2.12% static drop with the spare flops' clock load. Bench 13 of 13, gate-level runs
18 of 18, coverage 100%, mutants 93.3% and 100% (control) with survivors 13 and 27 in files that are byte-identical to
1.1's, where the proofs hold.

1.3's own checks (``spares-checks``, 9 passed): equivalence of the synthesized and the routed netlist with the RTL,
free and paired; the scan shift of all 12 chains; the X check; the floorplan check; placed cells (52,924) and SLVT
share (1.0%); the clock reports; the BIST record on the routed netlist; the spare check (48 groups, 1,056 cells,
worst distance 43.9 um and 15.5 um at the 95th percentile, revision 1) and its test, in which the copy without the
west leg's groups and the copy with a moved tie both failed. ``spares-views-check`` timed every port (closest
``reg_rdata[27]``, hold +26.1 ps at FF), and its test failed on the spoiled arc of ``sol_data[40]``.

Proofs and their tests
----------------------

``mutant-proofs`` and ``eco-mutant-proofs`` held every proof on 1.0's and 1.1's RTL (6 passed each), and
``mutant-proofs-test`` and ``eco-mutant-proofs-test``, run by ``make signoff`` for the first time, found every bad
miter different (6 passed each)::

    bank_select with bank_select_bad.sed: differ, Output 0 of miter "miter" was asserted in frame 7.
    map_read with map_read_bad.sed: differ, Output 0 of miter "miter" was asserted in frame 5.

CI
--

CI (``.ci/run`` with an empty HOME) on a clean clone of e48fa14, beside this run: 11 passed, 0 failed, 1,311 s
(21 min 51 s). It now runs 1.1's and 1.3's benches side by side (``spares-bench``: bench 13 of 13) and the grade's
and 1.3's syntheses side by side. ``signoff lock`` passed.

Not run here: the rehearsal of r22 is not part of ``make signoff``. The commits after e48fa14 change only documents
and records.
