r16: second mutant draw on release 1.1
======================================

The sign-off's mutant check draws its mutants from the RTL's text, so a second draw shows how far the bench reaches
beyond the draw it was tuned against. We ran it on release 1.1's sources (the configuration of the 1 GHz grade too),
outside the sign-off, at commit 5668a90 on 2026-12-21::

    make eco-src
    signoff run -j 8 signoff/corby_ra_eco.toml --only lock,design,bench,coverage,mutants --seed 2 \
        --out build/signoff/seed2

The bars are 26 of 30 drawn over all modules and 14 of 20 in control logic. The draw passed them at 26 of 30
(86.7%) and 15 of 20 (75%), with ten mutants set aside by the command's own rule (idle RAM pins, unused reads, order
of words, scan mode) and redrawn. Nine survived. The draw was not changed and no RTL was changed for it.

Survivors
---------

The mutated design is a flattened netlist without internal names, so each survivor was read from the RTL and then run
with the mutant on in the command's own mutated build (``+signoff_mutant=N``), against the directed cases below.

====  ========  ===============================  ==============================================  ==============================
 no.  draw      place                            change and what it does at the ports            answer
====  ========  ===============================  ==============================================  ==============================
   9  all       ``corby_broadcast.v:52``         ``low[0] & high[0]`` stuck at 0 at one node     killed, directed
                                                 of the word encoder. A word with one failing    ``word_bits_in_block_halves``
                                                 bit in each half of that node's block loses     (solution 402: a repair
                                                 its higher bit on the way to the analyzers,     instead of status 1)
                                                 so a region whose repair needs that bit is
                                                 solved as if it were missing
  13  all       ``corby_sram_256x64.v:11``       ``ce`` of the bank 3 map SRAM stuck at 1. The   proved, ``map_read``
                                                 macro reads on every edge. Only the collar's
                                                 capture flop follows it, in cycles that no
                                                 user reads
  28  all       ``corby_bank_ctrl.v:90``         ``cap_select`` loads bank 2 at a close instead  proved with ``scan_en`` low,
                                                 of no bank. Acts only while the next region     ``bank_select``
                                                 waits for a bank, when no capture enable is
                                                 high. With ``scan_en`` high in that window the
                                                 column counts take bank 2's word
  31  all       ``corby_capture.v:70``           one AND term of the bit count of new            killed, directed
                                                 must-repair columns stuck at 0. A word that     ``must_columns_at_once``
                                                 makes several columns must-repair at once,      (solution 303: status 0
                                                 split between the halves of one block, is       instead of 1)
                                                 counted one short, so a region with four
                                                 must-repair columns is analysed and repaired
                                                 instead of being unrepairable
  93  control   ``corby_analyzer.v:353``         ``cmp_kind == KIND_FCOL`` inverted in           killed, directed
                                                 analyzer 8's fault-column flags. The flags are  ``nine_uncovered_spare_row_``
                                                 written by the wrong records, so orders 8 and   ``fault_columns`` (solution
                                                 19 accept subsets whose spare rows leave fault  279: a three-spare false
                                                 columns uncovered                               repair)
  96  control   ``corby_sequencer.v:510``        reset value of ``rec_valid`` inverted. Two      not answered, see below
                                                 stale records reach the analyzers in the
                                                 second and third cycles after a core reset
  98  control   ``corby_sequencer.v:234``        ``4'(i) < ur_count`` stuck at 0 for index 4     killed, directed
                                                 of U_R. A spare-column fault row already at     ``merged_spare_column_fault_``
                                                 index 4 is appended again instead of merged,    ``row_of_index_4`` (solution
                                                 which changes the order of rows in the          284: spare rows 0 and 1
                                                 solution                                        swapped)
 100  control   ``corby_capture.v:518``          ``h1_key_equal`` stuck at 0. A main word        killed, directed
                                                 repeated exactly three cycles behind its first  ``repeat_distances_in_full_``
                                                 copy misses it and takes a second slot, so the  ``list`` (solution 410:
                                                 list holds one word more                        status 2 instead of 1)
 105  control   ``corby_analyzer.v:350``         ``cmp_row[3:0] == 4'(i)`` stuck at 0 for one    killed, directed
                                                 index of analyzer 8's fault-row flags. That     ``nine_uncovered_spare_``
                                                 fault row always counts as covered, so a        ``column_fault_rows``
                                                 cheaper false repair wins                       (solution 278)
====  ========  ===============================  ==============================================  ==============================

The solution numbers are those of the directed run at commit 90b608c, with the mutant on. Each killing case was also
run without the mutant, and every bench run passes on the RTL (``make bench`` and ``make eco-bench``, 13 of 13 each).

The cases follow from rules that the specification already states: the encoder hands the analyzers the first three
failing bits of every word, capture counts new must-repair columns exactly and a region with more than three is
unrepairable, every order judges every fault line of U_R and U_C, the gather merges a fault row into its U_R entry and
the solution lists rows in U_R order, and a repeated word merges into its slot at any distance. They are sweeps, not
cases for one node or index: the encoder and bit-count cases cover every aligned block of the map and every split of
one to four bits between its halves (63 blocks, 434 block-split pairs), the fault-line cases every index 0 to 8 in
every order, the merge cases U_R indices 0 to 6 (index 7 would need ten faults of usable spare columns, which have
nine at most, and index 8 cannot follow a ninth fault), and the repeat case distances 1 to 10 cycles with and without
idle cycles between. The directed run grew from 77 to 84 us of simulated time (about 6,000 core cycles more), a few tenths of a second.

Survivor 96 has no test and no proof. The two stale records can change analyzer registers, but every analysed round
starts with a START record that loads them again, and the selector reads results only after a round end behind that
START, so by reading no output shows it (``doc/mutant_proofs.rst``). The registers differ until the next START, so a
miter of the analysis side is not inductive, and a miter of the sequencer with all eleven analyzers was not tried.

Rerun with the new bench
------------------------

The same command at commit 90b608c (``--out build/signoff/seed2_new``), which holds every case above::

    PASS  bench        13 of 13 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 541 s
            note: survivor 13 (all): .../corby_sram_256x64.v:11: u_bank3.u_map.g_sram.g_map.u_sram.ce stuck at 1
            note: survivor 28 (all): .../corby_bank_ctrl.v:90: bit 2 of a constant inverted in 'if (close) begin'
            note: survivor 96 (control): .../corby_sequencer.v:510: bit 0 of a constant inverted in 'rec_valid <= 1'b0;'

==================  ================  ================
draw of seed 2      at 5668a90        at 90b608c
==================  ================  ================
all modules         26 of 30 (86.7%)  28 of 30 (93.3%)
control logic       15 of 20 (75%)    19 of 20 (95%)
survivors           9                 3 (13 and 28 proved, 96 open)
==================  ================  ================

The command does not read our proofs, so 13 and 28 still show as survivors in its report. The proofs are
``make eco-mutant-proofs`` on release 1.1's RTL, with their tests ``make eco-mutant-proofs-test``.
