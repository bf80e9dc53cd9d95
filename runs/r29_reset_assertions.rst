r29: two assertions mended for a core reset in analysis, the six releases signed off again
==========================================================================================

The locked testbench's ``core_reset`` run now ends with a core reset of the least width, the pin low for three
periods, at three points of ``workload_0``'s first pass (``reset_least_width_in_pass1``). On the RTL of 397f203 the
bench stopped there at an assertion. When the run goes on past failed assertions (the probe below), the bench's
own checks after each reset (the STATUS read and the next region's solution) pass on that RTL, so the function was
not at fault. Commit 86c13ef mends the two assertions that fired and copies the bench in from the lock.
Commit bf2238f corrects five places in the interface notes and the specification and changes no design file.

Cause and fix
-------------

- ``ram_read_meets_record`` in ``corby_broadcast`` (``$past(seq_map_ren, 2) |-> ram_record``) had no reset term. A
  core reset that reaches the sequencer one or two edges after a pass-1 map read clears ``rec_valid``, so the read
  has no record to meet.
- ``main_decided`` in ``corby_analyzer`` has ``disable iff (rst)``, but its antecedent is ``load_main`` two edges
  back. Stage A has no reset, so at the reset's second edge it hands the analyzers a main record that their reset
  discards, and at the first edge after ``core_reset`` falls the assertion still expected it to be decided.

Both antecedents now also require the core reset low at the two edges that they look back over
(``!$past(rst, 2) && !$past(rst, 1)``), and ``corby_broadcast`` takes the core reset as an input for its assertions
alone. The other assertions with ``$past`` expect nothing that a reset cancels: ``ram_record_was_read`` looks for
a read behind every record, and a reset only clears ``rec_valid``; ``stage_a_holds_main`` checks stage A, which
follows ``rec_valid`` without a reset. No function changed.

The bench of 1.0's configuration (``signoff run --only lock,design,bench``) before and after:

====================================  ==================  ==========================================================
RTL                                   bench               first failure
====================================  ==================  ==========================================================
397f203                               12 of 13, FAIL      ``core_reset``: ``corby_broadcast.v:90``
                                                          ``ram_read_meets_record`` at 10,932 ns
broadcast mended alone                12 of 13, FAIL      ``core_reset``: ``corby_analyzer.v:384`` ``main_decided``
                                                          in ``g_analyzer[0]`` at 10,934 ns
86c13ef, both mended                  13 of 13, PASS      none
====================================  ==================  ==========================================================

With 86c13ef the benches of 1.1, 1.3 and 1.4, with their patches, passed 13 of 13, 13 of 13 and 14 of 14.

Netlists
--------

Synthesis does not read the assertions. Each release's synthesis on 86c13ef gave netlists identical to those of
397f203, every stage file included (md5 prefixes of the final netlist: 1.0 77aab188, 1.1 f205e6ac, grade 56aee4b9,
1.3 e5d08db4, 1.4 and 1.5 99f0789f). The free and paired equivalence proofs of 1.0's synthesized and placed
netlists against the changed RTL were EQUIVALENT. No layout, ECO or metal change was needed.

Reset sweep
-----------

``runs/r29_reset_sweep.sh`` builds the locked bench with ``runs/r29_reset_sweep.patch``, which replaces
``reset_least_width_in_pass1`` by a core reset of three periods at every cycle 0 to 400 after ``workload_0``'s region
starts (capture, with the stream cut), and of three and of four periods at every offset 0 to 1,000 after its region
end (analysis, the solution's hand-over and the idle time after it), 2,403 resets in all, each followed by the next
region and its solution. It runs the ``core_reset`` run with the simulator's error limit raised, so that every failed
assertion is counted, and it fails on any. It is a probe, outside ``make signoff`` and CI, and ran on 1.0's RTL:

==============================  ==========  ==============================================  ============  ==========
RTL                             analyzers   assertion failures                              bench checks  script
==============================  ==========  ==============================================  ============  ==========
397f203                         11          2,233 ``ram_read_meets_record``,                pass          fails
                                            6,633 ``main_decided``
397f203                         20          1,209 ``ram_read_meets_record``,                pass          fails
                                            6,940 ``main_decided``
86c13ef                         11          0                                               pass          passes
86c13ef                         20          0                                               pass          passes
==============================  ==========  ==============================================  ============  ==========

Each ``main_decided`` failure is counted once for each analyzer that it fires in.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit bf2238f, on 2026-12-23, with nothing else set
and the checkout beside the lock, on a 15-core machine with empty build folders. It started at 05:33:55 and took
8,368 s (2 h 19 min), ending with exit 0, 57 steps passed and none failed; CI ran beside it for its first 13 minutes,
so the time is not a measurement of the command alone (r28: 7,605 s). The tree was unchanged after it (``git
status`` clean).

The six layouts came out with the checksums of their releases (DEF md5): 1.0 b14ac52f, 1.1 5d06ba87, the grade
ffece158, 1.3 cf4bde46, 1.4 1b4b059c and 1.5 9d694e7c, as in r28.

::

    === signoff-run          SIGNOFF PASS corby_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === eco-signoff-run      SIGNOFF PASS corby_ra-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === grade-signoff-run    SIGNOFF PASS corby_ra_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === spares-signoff-run   SIGNOFF PASS corby_ra-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === rev2-signoff-run     SIGNOFF PASS corby_ra-rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    === compact-signoff-run  SIGNOFF PASS corby_ra_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All six ``report.json`` files say ``release: true`` and list no check as not run. In every run the lock check passed
(0 of 19 locked files missing or changed) and the record check compared the run's figures with the configuration's
rows in ``runs/signoff.csv`` (19 of 19), so every recorded figure came out as recorded. In every run the bench's
``core_reset`` run passed on the RTL, and the gate-level ``core_reset`` runs passed on the synthesized and the
routed netlist from all four starting states. The mutant check caught 28 of 30 and 20 of 20 (control) in each run,
survivors 13 and 27 as in r28.

======================  ===========  ===========  ===========  ===========  ===========  ===========
figure (r29)            1.0          1.1          grade        1.3          1.4          1.5
======================  ===========  ===========  ===========  ===========  ===========  ===========
worst setup, SS (ps)    +107.8       +107.5       +39.0        +85.3        +85.3        +141.1
worst hold, FF (ps)     +18.1        +11.4        +10.8        +15.2        +15.1        +16.1
power (mW)              108.39       108.32       127.07       108.58       108.56       107.69
IR drop                 2.11%        2.11%        2.48%        2.12%        2.12%        1.88%
placed cells            52,081       52,314       52,081       52,924       52,924       52,532
======================  ===========  ===========  ===========  ===========  ===========  ===========

Own checks in the same run: ``compact-checks`` 13 passed, 0 failed (scan 12 chains of 1,088 and 1,089),
``rev2-checks`` 16/0, ``spares-checks`` 9/0, ``eco-checks`` 7/0, ``grade-checks`` 7/0, 1.0's equivalence, scan
shift, X check, floorplan, targets and BIST record, every view check and its test, and the mutant proofs on 1.0's
and 1.1's RTL with their tests (6 passed, 0 failed each). The longest steps::

    === signoff-run          passed after 1145 s
    === eco-signoff-run      passed after 1403 s
    === grade-signoff-run    passed after 1334 s
    === spares-signoff-run   passed after 1454 s
    === rev2-signoff-run     passed after 1522 s
    === compact-signoff-run  passed after 1305 s
    === rev2-views           passed after 682 s
    === compact-views        passed after 636 s
    === eco-mutant-proofs    passed after 573 s

CI
--

``.ci/run`` on a clean clone of bf2238f with an empty HOME, beside the release run: 12 passed, 0 failed, 766 s,
exit 0. Its mutant check caught 28 of 30 and 20 of 20 (control), survivors 13 and 27 as before.

Not run
-------

The sweep did not run on the patched RTL of 1.1 to 1.5, whose assertions are those of 1.0; their benches ran the
locked bench's three resets. No ANALYZERS value other than 11 and 20 was simulated.
