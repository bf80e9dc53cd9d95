r19: the three releases signed off again with the extended testbench
=====================================================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 988cff7, on 2026-12-21, with nothing else set
and the checkout beside the lock. 988cff7 holds the extended testbench and directed cases of r16 to r18, the six
mutant proofs, and three changes of the flow's own checks: the 1.1 insertion script uses the flow's cell bookkeeping,
the X and BIST record benches share one core clock file, and the build lane runs the three view checks' own tests and
1.1's mutant proofs. No RTL, constraint, flow setting or layout changed. The command built 1.0, the 1.1 ECO and the
1 GHz grade, their views, a whole ``signoff run --release`` of each configuration one at a time, and every own check.
It took 7,606 s (2 h 7 min) and ended with exit 0, 30 steps passed and none failed. The tree was unchanged after
it (``git status`` clean, so the regenerated feed-point files were identical to the committed ones).

The three layouts came out with the checksums of the releases: 1.0 b14ac52f (r09), 1.1 5d06ba87 (r11) and the grade
ffece158 (r15). The 1.1 insertion, now through the flow's bookkeeping, printed ``ECO insert: 229 cells added, 0
resized, 0 moved, 0 removed`` and ``ECO repair: 4 cells added``, as in r11.

Verdicts
--------

::

    === signoff-run        SIGNOFF PASS corby_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === eco-signoff-run    SIGNOFF PASS corby_ra-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === grade-signoff-run  SIGNOFF PASS corby_ra_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three ``report.json`` files say ``release: true``. In the grade's run ``frozen`` passed (4 of 4) and the record
check compared its figures with r14's rows (19 of 19), and in 1.1's ``frozen`` passed (5 of 5) with the record 19 of
19. The steps of the command, the whole runs in one lane on cores 0 to 6 and the rest in a second lane on 7 to 14::

    === route                passed after 320 s
    === gds                  passed after 27 s
    === ir-sources           passed after 12 s
    === eco-route            passed after 80 s
    === eco-gds              passed after 33 s
    === grade-route          passed after 340 s
    === grade-gds            passed after 58 s
    === grade-ir-sources     passed after 25 s
    === base-views           passed after 883 s
    === views-check          passed after 10 s
    === views-check-test     passed after 28 s
    === equiv                passed after 83 s
    === scan-shift           passed after 11 s
    === xprop                passed after 13 s
    === floorplan-check      passed after 9 s
    === targets-check        passed after 15 s
    === signoff-run          passed after 2479 s
    === mutant-proofs        passed after 969 s
    === bist-record          passed after 26 s
    === eco-views            passed after 939 s
    === eco-views-check      passed after 8 s
    === eco-views-check-test passed after 32 s
    === eco-checks           passed after 239 s
    === eco-mutant-proofs    passed after 919 s
    === eco-signoff-run      passed after 2421 s
    === grade-views          passed after 905 s
    === grade-views-check    passed after 10 s
    === grade-views-check-test passed after 22 s
    === grade-checks         passed after 186 s
    === grade-signoff-run    passed after 2342 s
    30 passed, 0 failed

Testbench and mutants
---------------------

The bench has the same nine runs. Lines from the three release reports:

==========================  ================  ================  ================
figure                      1.0               1.1               1.2 (1 GHz)
==========================  ================  ================  ================
bench runs                  13 of 13          13 of 13          13 of 13
gate-level runs             18 of 18          18 of 18          18 of 18
lines, branches             100%, 100%        100%, 100%        100%, 100%
mutants, all and control    93.3%, 100%       93.3%, 100%       93.3%, 100%
==========================  ================  ================  ================

The sign-off's own draw left the first draw's survivors 13 and 27 in 1.0 and 1.1 (proved by ``rf_read`` and
``analyzer_rows``, which the command does not read). The two extra draws on 1.1's sources, outside the sign-off, are
in r16 to r18: the held-out draw (``--seed 3``) 27 of 30 and 16 of 20 as it came, 28 of 30 and 18 of 20 after its
answers, and the second draw (``--seed 2``) 26 of 30 and 15 of 20 before the bench was extended, 28 of 30 and 19 of 20
after.

Own checks
----------

- Mutant proofs, six side by side on each RTL: ``mutant-proofs`` on 1.0's RTL 6 passed, 0 failed (969 s, bank_select
  the longest at 883 s of ABC time) and ``eco-mutant-proofs`` on 1.1's 6 passed, 0 failed (919 s). Their ``-test``
  targets are not part of ``make signoff``; they ran at 1ddade1 (``doc/mutant_proofs.rst``).
- View checks and their tests: ``views-check``, ``eco-views-check`` and ``grade-views-check`` PASS, and each
  ``-test`` target 2 passed, 0 failed, with every spoiled set failing (a cut slow Liberty, insertion delays 300 ps
  late, and for the grade the slow arcs of ``sol_data[40]`` moved).
- 1.0: equivalence 2/0, scan shift 13/0, X check 12/0, floorplan PASS, targets 2/0, BIST record 44/0.
- 1.1: eco-checks 7 passed, 0 failed (equivalence, scan shift with chains of 1,079 to 1,108, X check, floorplan,
  targets with 52,314 cells and 1.0% SLVT, clocks at SS and FF, BIST record 44/0).
- Grade: grade-checks 7 passed, 0 failed (equivalence, scan shift with chains of 1,082 and 1,083, X check 17/0,
  floorplan, targets with 52,081 cells and 1.6% SLVT, clocks at SS and FF, BIST record at 1 ns 44/0, longest run 2,625
  cycles).

CI
--

``.ci/run`` on a clean clone of 988cff7 with an empty HOME: 11 passed, 0 failed, 1,211 s (20 min 11 s), exit 0. It
ran beside this command's builds and its first whole run, so its time is not a measurement of CI alone.
