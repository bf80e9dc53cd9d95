r17: held-out mutant draw on release 1.1
========================================

After the bench had been extended for the second draw (r16), we ran one more draw with a seed that nothing in the
bench was written against, on release 1.1's sources at commit 90b608c on 2026-12-21::

    make eco-src
    signoff run -j 8 signoff/corby_ra_eco.toml --only lock,design,bench,coverage,mutants --seed 3 \
        --out build/signoff/seed3

This record gives the draw as it came, before any change for its survivors. Their answers and the rerun are in r18.

Result
------

::

    PASS  bench        13 of 13 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 531 s

==============  ==============  ==========
draw            caught          bar
==============  ==============  ==========
all modules     27 of 30 (90%)  26 of 30
control logic   16 of 20 (80%)  14 of 20
==============  ==============  ==========

No mutant was set aside by the command's own rule in this draw.

Survivors
---------

The places and changes as the command printed them (paths in ``build/eco/src/rtl/``).

====  ========  ==========================  ===================================================================
 no.  draw      place                       change
====  ========  ==========================  ===================================================================
   5  all       ``corby_mem_collar.v:140``  ``u_bank0.u_rf.g_range.range_read`` stuck at 0
  25  all       ``corby_capture.v:70``      ``level[n][k-1] | (a[i] & b[k-i])`` stuck at 0, in the logic of
                                            ``u_capture.t_must_repair``
  26  all       ``corby_capture.v:193``     ``!region_open`` stuck at 1, in the logic of ``u_capture.cap_idle``
  90  control   ``corby_sequencer.v:158``   ``uc_cols[10*i +: 10] == rf_column`` stuck at 0, in the logic of
                                            ``u_sequencer.uc_hit``
  96  control   ``corby_capture.v:809``     ``s_key[1:0] == 2'(k)`` stuck at 0 in
                                            ``end else if (s_valid && !s_main) begin``, in the logic of
                                            ``u_capture.row_bits``
  99  control   ``corby_analyzer.v:353``    ``cmp_valid && (cmp_kind == KIND_FCOL)`` stuck at 1 in the fault-column
                                            flags of analyzer 5 (``g_analyzer[5].u_analyzer.uncov_c``)
 105  control   ``corby_analyzer.v:73``     ``g_analyzer[2].u_analyzer.in_valid`` stuck at 1 in
                                            ``rec[83] || in_valid``, in the logic of its ``clock_enable``
====  ========  ==========================  ===================================================================

The mutant list of the run is kept with the build (``mutants/mutants.csv``) and is not committed.
