r15: release 1.2 sign-off
=========================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 019e1e1, on 2026-12-21, with nothing else set.
One command built 1.0, the 1.1 ECO on 1.0's routed database and the 1 GHz grade, their views, a whole
``signoff run --release`` of each configuration one at a time, and the project's own checks on each layout. The
whole runs went in one lane on cores 0 to 6, the layouts, views and own checks in a second lane on cores 7 to 14. The
command took 7,927 s (2 h 12 min) and ended with exit 0. The tree was unchanged after it (``git status`` clean, so all three
regenerated feed-point files were identical to the committed ones).

A first start of the same command on the same commit was stopped after 45 minutes: its clean checkout stood where
the sign-off command finds no lock to compare, so 1.0's run passed with ``lock`` not applicable (28 passed). The
checkout was made again beside the lock, and this record is of the second start. CI ran on another clean clone of
019e1e1 while the 1.1 and then the grade's whole runs of this command were going (see the end of this record).

The three layouts came out byte-identical to those of the earlier runs: the 1.0 DEF with r09's checksum
(b14ac52f), the 1.1 DEF with r11's (5d06ba87) and the grade's with that of r14's L5 (ffece158).

Verdicts
--------

::

    === signoff-run        SIGNOFF PASS corby_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === eco-signoff-run    SIGNOFF PASS corby_ra-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === grade-signoff-run  SIGNOFF PASS corby_ra_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three ``report.json`` files say ``release: true``. In the grade's run the record check compared its figures with
the rows that r14 wrote (``PASS record 19 of 19``), and ``frozen`` passed (``PASS frozen 4 of 4``: ports, pins, pin order and outline of 1.0). The
steps of the command::

    === route                passed after 265 s
    === gds                  passed after 26 s
    === ir-sources           passed after 12 s
    === eco-route            passed after 86 s
    === eco-gds              passed after 35 s
    === grade-route          passed after 324 s
    === grade-gds            passed after 29 s
    === grade-ir-sources     passed after 20 s
    === base-views           passed after 838 s
    === views-check          passed after 6 s
    === equiv                passed after 61 s
    === scan-shift           passed after 8 s
    === xprop                passed after 10 s
    === floorplan-check      passed after 8 s
    === targets-check        passed after 10 s
    === mutant-proofs        passed after 455 s
    === bist-record          passed after 28 s
    === signoff-run          passed after 2337 s
    === eco-views            passed after 1004 s
    === eco-views-check      passed after 10 s
    === eco-checks           passed after 272 s
    === grade-views          passed after 1047 s
    === grade-views-check    passed after 12 s
    === grade-checks         passed after 230 s
    === eco-signoff-run      passed after 2618 s
    === grade-signoff-run    passed after 2657 s
    26 passed, 0 failed

Figures
-------

==========================  ================  ================  ================
figure                      1.0               1.1               1.2 (1 GHz)
==========================  ================  ================  ================
period                      1.176 ns          1.176 ns          1.000 ns
worst setup slack           +107.8 ps         +107.5 ps         +39.0 ps
worst hold slack            +18.1 ps          +11.4 ps          +10.8 ps
placed cells, SLVT          52,081, 1.0%      52,314, 1.0%      52,081, 1.6%
power (workload, TT)        108.4 mW          108.3 mW          127.1 mW
static IR drop              2.11%             2.11%             2.48%
==========================  ================  ================  ================

1.0 and the grade have the same count of placed cells, 52,081, by coincidence: their netlists differ (44,201 and
44,592 synthesized cells) and so do their repairs and trees.

The grade's own checks in the same command: view check on every signal port PASS (closest ``sol_data[22]``, hold
+13.8 ps at FF), equivalence, scan shift (12 chains of 1,082 and 1,083), X check, floorplan, targets (52,081 cells,
851 SLVT), clocks (skew 38.4 ps at SS and 22.5 ps at FF) and the BIST record at 1 ns (44 passed, 2,625 cycles):
7 passed, 0 failed. 1.0's own checks: views check, equivalence 2/0, scan shift 13/0, X check 12/0, floorplan,
targets 2/0, mutant proofs 2/0, BIST record 22/0 and 44/0; 1.1's: views check and 7 passed, 0 failed.

``make signoff`` does not run the view checks' own tests. The grade's (``make grade-views-check-test``: the good set
passes, and a copy with the delay values of ``sol_data[40]``'s slow arcs 1,000 ps later fails on that bit) passed
in the working tree at 747171d on the same layout, 2 passed, 0 failed.

CI
--

``.ci/run`` on a clean clone of 019e1e1 with an empty HOME: 11 passed, 0 failed, 1,155 s (19 min 15 s), exit 0. It
shared the machine with the 1.1 and the grade's whole runs of this command, so its time is not a measurement of CI
alone.
