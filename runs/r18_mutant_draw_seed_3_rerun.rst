r18: held-out mutant draw, answers and rerun
============================================

The held-out draw of r17 (``--seed 3`` on release 1.1's sources) left seven survivors. Each was read from the RTL and
run with the mutant on in the command's own mutated build (``+signoff_mutant=N``), and then answered by a test or a
proof, or left open with its reason. The draw was not changed and no RTL was changed for it.

Answers
-------

====  ========  ==========================  ==============================================  ===========================
 no.  draw      place                       what it does at the ports                       answer
====  ========  ==========================  ==============================================  ===========================
   5  all       ``corby_mem_collar.v:140``  bank 0's register file is never compared by     killed, bist run: BIST with
                                            BIST, so a fault in it never sets BIST_FAIL     a fault in every macro
                                            bit 12                                          (reads 0000EFFF)
  25  all       ``corby_capture.v:70``      one split of a word's bits loses the stored     open, see below
                                            word's must-repair flag. No input was found
                                            on which that shows
  26  all       ``corby_capture.v:193``     capture counts as idle with a region open.      proved, ``capture_idle``
                                            The start decision also needs every bank
                                            free, which an open region never allows
  90  control   ``corby_sequencer.v:158``   one entry of the U_C merge never hits, so a     open, see below
                                            column forced by two spare rows is listed
                                            twice
  96  control   ``corby_capture.v:809``     the failing-bit total of spare row 2 is not     killed, directed
                                            kept, so a row with sixteen faults counts as    ``unusable_spare_row_of_``
                                            usable and sixteen U_C entries wrap its count   ``sixteen_faults_2``
  99  control   ``corby_analyzer.v:353``    analyzer 5 rewrites fault-column flag 2 in      killed, directed
                                            every cycle with ``cmp_row`` 2, so a subset     ``covered_fault_columns_``
                                            that the flag should allow is rejected          ``tie_order_5_open_0``
 105  control   ``corby_analyzer.v:73``     analyzer 2's clock gate stays open. The extra   proved, ``analyzer_gate``
                                            edges load only records behind low valid
                                            flags
====  ========  ==========================  ==============================================  ===========================

Mutant 99 could not be shown by a region where one order alone succeeds. Orders 5 and 16 end in RC, and a region
that only they solve takes three rows, which select every fault column, so the flag that the mutant rewrites is never
left out. The cases instead tie an order that ends in RC with the next order on cost, with the chosen subset using a
spare row whose fault columns are held but one, for every such order (2, 5, 7, 11, 13, 16) and each place of the open
column. The index was read off the mutated netlist (the mutant's select bit is ANDed with ``cmp_row[3:0] == 2``).

The other new cases follow the same rules as those of r16: the unusable rule of capture counted over four groups of
one spare row for each spare row, and the U_C merge at each index 0 to 5 that a later spare row can meet. The BIST case
faults all sixteen macros at the first and last address of the 64-word ones, which the specification's BIST_FAIL rule
covers. The proofs are in ``doc/mutant_proofs.rst`` and run in ``make mutant-proofs`` and ``make eco-mutant-proofs``.

Open survivors
--------------

- 25 has no test and no proof. A word of four or more failing bits can never take a C step, so an order repairs it
  by a row with or without the flag. The model, run with every flag as computed and with every flag cleared, gave the
  same solutions on 80,000 random regions. A miter of the solution port was not tried.
- 90 is killed by the new cases at entries 0 to 5 of U_C, checked on RTL copies for each entry, and the drawn
  mutant still passes, so it is at entry 6, 7 or 8. Before spare row k is read, U_C holds only columns of the usable
  rows below it, six at most, so an entry at index 6 or more is a column of spare row 2 and is never met again. That
  is a reading of the RTL, not machine-checked.

Rerun
-----

The same command on the bench of commit 6896884, which holds every case above (``--out build/signoff/seed3_final``)::

    PASS  bench        13 of 13 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  mutants      2 of 2 items passed, 523 s
            note: survivor 25 (all): .../corby_capture.v:70: ... in the logic of u_capture.t_must_repair
            note: survivor 26 (all): .../corby_capture.v:193: '!region_open' stuck at 1, in the logic of u_capture.cap_idle
            note: survivor 90 (control): .../corby_sequencer.v:158: 'uc_cols[10*i +: 10] == rf_column' stuck at 0
            note: survivor 105 (control): .../corby_analyzer.v:73: g_analyzer[2].u_analyzer.in_valid stuck at 1

==================  ===============  ================
draw of seed 3      as it came       with the answers
==================  ===============  ================
all modules         27 of 30 (90%)   28 of 30 (93.3%)
control logic       16 of 20 (80%)   18 of 20 (90%)
survivors           7                4 (26 and 105 proved, 25 and 90 open)
==================  ===============  ================

The command does not read our proofs, so 26 and 105 still show as survivors in its report.

The second draw was run again on the same bench (``--seed 2``, ``--out build/signoff/seed2_final``) and gave what
r16 recorded at 90b608c: 28 of 30 and 19 of 20, survivors 13, 28 and 96.
