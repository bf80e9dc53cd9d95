corby-ra mutant proofs
======================

The sign-off mutants check draws one-bit mutants from the RTL and runs the testbench on each. A mutant that no run
catches must get a better test, or a proof that no port of ``corby_ra`` can ever see it. These notes give the proofs
that we wrote for the survivors of the last whole run and of the draws with seeds 2 and 3, and the directed case that
answered the one survivor that a port can see.

How a proof is made
-------------------

Each proof builds a miter of two copies of one unit, the original and a copy with the mutant, with all inputs shared
and the compared outputs joined in one assertion. A sed script under ``checks/mutant_proofs/`` makes the mutant copy
of each file it touches and renames the modules in it, so that both copies can be read together. The rest of the
design that the unit needs is its own RTL, unchanged.

- Both copies start from all zeros, as the sign-off check assumes. Every input, the resets and ``scan_en`` included,
  is free in every cycle. The one exception is ``scan_en`` in bank_select, which is held low.
- The clock gates keep their function. A small cell model (``clock_gate_model.v``) latches the enable while the clock
  is low, and the clock is a free input, so every gated register sees exactly the edges that the cell passes.
- A macro is modelled by the testbench model without its fault table (``regfile_model.v`` for the register file,
  ``sram_model.v`` for the map SRAM). The fault table is empty in every run that the mutants check makes.
- The miter is mapped to an AIG by Yosys and proved by ABC's ``dprove`` after signal correspondence. The
  correspondence merges the registers that it proves equal in both copies, among them the 4,096 memory bits of the
  register file and the 16,384 of the map SRAM. Only "Networks are equivalent" counts as equal. A counterexample is
  "differ", and a time-out (``MUTANT_PROOF_SECONDS``, 1200 s by default) or any other end is "undecided", which
  fails.
- The merged map SRAM still leaves 33,215 registers in the AIG, on which ``dprove`` does not end within the
  time-out. The map_read proof therefore runs ABC's ``pdr -t`` instead (``map_read_ENGINE``), which proves the
  property on an abstraction that drops the registers it does not need, and refines it after each false
  counterexample. Its "Property proved" counts as equal.

``make mutant-proofs`` runs every proof and fails unless each one ends equal. ``make mutant-proofs-test`` runs the
same miters with an observable mutant in place of the proved one (the ``_bad.sed`` scripts), and fails unless each
one ends differ. Work files go to ``build/mutant_proofs/``. Each proof takes several minutes on one core, so neither
target is part of CI.

The proofs read the RTL in ``MUTANT_PROOF_RTL``, which is ``rtl/`` (release 1.0) by default. ``make
eco-mutant-proofs`` and ``make eco-mutant-proofs-test`` run them on release 1.1's patched copy in
``build/eco/src/rtl/``, which the 1 GHz grade builds unchanged, with work files in ``build/eco/checks/mutant_proofs/``.
Release 1.1 changes only ``corby_ra.v`` and ``corby_reg_file.v``, which no proof reads, so every file that the
proofs read is the same in both folders.

Proofs
------

=============  ======  ====================================================  =================================
proof          mutant  unit and compared outputs                             observable mutant for the test
=============  ======  ====================================================  =================================
analyzer_rows  27      analyzer 3 (``INDEX`` 3, ``ANALYZERS`` 11) and the     ``rr_count`` counts every cycle
                       selector, the other analyzers free. Every analyzer
                       output, with row slots at and above ``res_nrows``
                       cleared, and every selector output
rf_read        13      the register-file collar (``KIND`` 3) with its         ``wen`` of the macro stuck at 1
                       macro and the BIST controller. ``bist_fail``,
                       ``busy``, ``done``, and ``rdata_q`` in every cycle
                       two after the macro read enable was high
map_read       13 of   a map collar (``KIND`` 0) with its macro and the       ``we_in`` of the macro stuck at 1
               seed 2  BIST controller. ``bist_fail``, ``busy``,
                       ``done``, and ``rdata_q`` in every cycle two after
                       the macro chip enable was high
analyzer_gate  105 of  analyzer 2 (``INDEX`` 2, ``ANALYZERS`` 11) and the    the gate closed while the compare
               seed 3  selector, the other analyzers free. Every analyzer    stage holds the last record
                       output and every selector output
bank_select    28 of   capture with the original and the mutant bank          ``cap_select`` one bank ahead of
               seed 2  control, ``scan_en`` low. Every bank control output,   the bank that is allocated
                       with collar write address and data masked by the
                       write enable and read address by the read enable,
                       every capture output, and the map and register-file
                       read data in every cycle in which capture uses them
capture_idle   26 of   capture and the bank control, the sequencer and       ``cap_idle`` without its buffer
               seed 3  selector inputs held to what those units can do.      term
                       The term of ``cap_idle`` and ``first_accept`` that
                       the start decision takes, and the filling bank
                       state
=============  ======  ====================================================  =================================

Mutant numbers are those of the default draw, except where a seed is given.

Mutant 27, row slot write enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant sets ``add_row`` to 1 in the write enable of the row slots (``add_row && (rr_count == k)``), so slot
``rr_count`` takes ``cmp_row`` in every cycle that the analyzer clock runs, and not only when a row is added. Slots
below ``rr_count`` are written only when the count passes them, with the same value in both designs, and ``rr_count``
only rises by one or returns to zero. So the two designs differ only in slots at and above ``rr_count``. The selector
takes a row slot into the solution only below ``best_nrows``, which it loads in the same cycle as the slots. The
proof covers the whole path to the solution port. It compares the selector's outputs (``sol_valid``, ``sol_data``,
``sol_taken``, ``sol_overflow``, ``sel_ready``) and every analyzer output except the unused row slots.

Mutant 13, register-file read enable of bank 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant ties ``ren_in`` of the bank 3 register file to 1. The macro then reads on every edge, so its output
register, and two cycles later the collar's capture flop, follow the read address also in cycles without a read. In
a cycle two after a read, both designs hold the same word, because the writes and the memory are the same. The proof
shows this for the collar and the BIST controller together. ``bist_fail`` never differs, because a compare falls two
cycles after a BIST read of an address in range, and ``rdata_q`` is equal in every cycle two after the macro read
enable (function or BIST) was high.

The proof stops at the collar. The register-file word of a bank reaches only ``cap_rf_q`` and ``seq_rf_q`` in the
bank controller, and from there only ``old_word`` in capture and ``rf_work`` in the sequencer. That neither uses a word
without its own read two cycles earlier is a reading of the RTL, and it is not machine-checked.

- Capture uses the word in stage M only when ``m_use_rf`` is set, which needs a spare-row record that was in stage R
  two cycles earlier, where it drove ``cap_rf_ren``. Stage R holds a record for one cycle.
- The sequencer loads ``rf_work`` only in ``G_WAIT`` with ``rf_wait`` at 2, two cycles after it drove ``seq_rf_ren``.
- The bank controller selects the word by ``cap_select`` or ``read_select``. Capture closes a region only once its
  pipeline is drained, and the sequencer takes a bank before it starts its gather, so neither select changes between
  a read and its use.

Mutant 13 of the seed 2 draw, map SRAM chip enable of bank 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant ties ``ce_in`` of the bank 3 map SRAM (``fakeram_256x64`` in ``corby_sram_256x64``) to 1, so the macro
reads on every edge and writes whenever ``we_in`` is high. The collar never raises ``we_in`` without ``ce_in``,
because ``macro_we`` is ``bist_write`` or ``func_wen`` and each is a term of ``macro_ce``. The writes are therefore
those of the original, and only the extra reads remain. They pass to the macro output and one edge later to the
capture flop. In a cycle two after ``ce_in`` was high, both designs hold the same word, because both read the same
address of the same memory on that edge. A write cycle counts as a read here, since the macro returns the old word
while it writes.

The proof covers the map collar with its macro and the BIST controller. It compares ``bist_fail``, ``busy`` and
``done`` in every cycle and ``rdata_q`` in every cycle two after ``ce_in`` was high, in function or BIST mode. These
are all the outputs of the collar. A BIST compare falls two cycles after a BIST read or write, so ``bist_fail``
never differs.

The proof stops at the collar. The map word of a bank reaches ``cap_map_q`` in the bank controller, and from there
``old_word`` in capture, and ``map_q`` of the broadcast, where ``bank_map`` is selected by ``ana_bank``. That no user
takes a word without its own read two cycles earlier is a reading of the RTL, and it is not machine-checked.

- Capture uses the word in stage M only when ``m_use_map`` is set. That needs ``w_read`` one cycle earlier and
  ``r_map_read``, which drives ``cap_map_ren``, two cycles earlier. ``w_read`` and ``m_use_map`` are registers on
  the ungated core clock. Capture closes a region only once its pipeline is drained, so ``cap_select`` does not
  change between a read and its use.
- The sequencer raises ``seq_map_ren`` together with ``issue_kind`` at ``KIND_MAIN`` in ``S_PASS1``, and
  ``rec_from_ram`` follows two cycles later. ``ana_bank`` and ``read_select`` are loaded only at ``seq_take``.
- ``issue_kind`` has no reset. A core reset in ``S_PASS1`` leaves it at ``KIND_MAIN``, so ``rec_from_ram`` stays
  high with ``rec_valid`` low until the next start record, and stage A of the broadcast then loads a word that
  differs in the mutant. An analyzer takes such a body only into stages whose valid flag (``in_valid``, then
  ``cmp_valid``) is low, and every update of its cover state and results needs one of these flags, so the body
  reaches no output.
- A BIST start is accepted only when every bank is free, capture is empty and analysis is idle, so no function
  read is waiting for its word when the collar changes mode.

Mutant 28 of the seed 2 draw, bank select after a close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant makes a region close load ``cap_select`` with bank 2 instead of no bank, so from the close to the next
allocation the capture enables and read data of the collars are routed to bank 2. When the next bank is free, the
allocation falls in the cycle of the close and wins, so the mutant acts only while the next region waits for a bank or
no record follows the close.

Capture opens a region only with an allocation, and a close waits until the pipeline and the write queue are drained.
No record is taken between the close and the next allocation, so every capture enable stays low. The register-file
read data of bank 2 does reach stage M in the first cycle after the close, because ``m_use_rf`` can still be set from
the valid bits of the closed region. It goes into ``s_merged``, ``s_bits`` and ``s_count``, and a cycle later into
``h1_merged`` and the must-repair bit of stage T. Every use of these is gated by a valid bit that is low then.

The proof has one capture, which drives both the original and the mutant bank control and takes its read data from the
original. The sed script gives a copy of capture two outputs, ``map_used`` and ``rf_used``, which are ``m_valid`` with
``m_use_map`` and with ``m_use_rf``. The read data are compared in the cycles in which these are high. That capture
reads ``map_q`` and ``rf_q`` only in ``old_word``, and that the word of stage M reaches no register or output without
a valid bit when ``m_valid`` is low, is a reading of the RTL. With both, the one capture stands for the two captures
of the two designs. A first miter with two whole copies of capture and the bank control ended undecided after
1200 s, because signal correspondence merged almost nothing.

``scan_en`` is held low because a high ``scan_en`` opens every clock gate of capture. The column counts of one group
would then take ``count_new`` of the stage M word in the first cycle after a close, which differs between the two
designs, and the next allocation does not clear them. In the netlist a high ``scan_en`` shifts the scan chains, and
the sign-off configuration holds it low in function (its ``[[inserted]]`` table), which is also how the sign-off
treats a mutant that shows only when a clock gate's test pin rises. This proof therefore answers the mutant for
function with ``scan_en`` low, and not for every input.

Mutant 26 of the seed 3 draw, capture idle with a region open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant drops ``!region_open`` from ``cap_idle``, so capture counts as idle whenever its intake buffer is empty.
``cap_idle`` feeds only ``first_accept`` in capture and ``bist_idle`` in ``corby_ra``, and the register file takes
both only in ``start_accepted``, as ``bist_idle && !first_accept``. No register of capture reads either. The two
designs therefore keep the same state in every cycle, and differ only if ``bank_state == 0 && cap_idle &&
!first_accept`` differs. That needs a region open with every bank free. A region opens only with an allocation,
which makes the bank at the fill pointer filling, and closes only with the close that makes it full. The sequencer
takes only a full bank (``seq_take`` needs ``head_valid``) and the selector frees only the analysing bank at the free
pointer, after its solution has moved, so the filling bank keeps its state while the region is open.

Each side of the miter has its own capture, the original or the mutant, with a bank control. Both compare the start
term. The mutant side also gives a second output, which is 1 when no region is open or the bank behind the fill
pointer is filling, and the original side gives the constant 1 there. The miter thus asserts this lemma as well, which
makes the property inductive. ``seq_take`` is the free request with ``head_valid`` and without the core reset, as in
the sequencer, and ``sol_taken`` is the free request only when the bank at the free pointer is analysing. That the
selector gives one ``sol_taken`` for each bank taken, in the same order, is a reading of the RTL and is not
machine-checked. Without the lemma, ``dprove`` had no verdict after a few minutes, and ``pdr -t`` was still at frame
13 after 150 s.

Mutant 96 of the seed 2 draw, record valid in reset (not proved)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant sets the sequencer's ``rec_valid`` to 1 while the core reset is applied, so the broadcast hands the
analyzers valid records in the second and third cycles after the reset ends. Their kind and body are whatever
``stage_kind`` and the list registers hold, because those have no reset: END after a finished analysis, and MAIN,
FCOL or SUBSET after a reset in mid-analysis. The analyzers are held in reset while it lasts, so only those two
records act. They can change ``rr_count``, ``cc_count``, the step count, the failed flag, ``best_valid``, the
uncovered flags and the round state. Every analysed round starts with a START record that loads all of these again,
the selector reads results only after a round end that follows that START, and a bank with status 1 or 2 reaches the
selector without analysis. By this reading no output ever shows the mutant. It is not machine-checked. The analyzer
registers really differ until the next START, so a miter of the analysis side is not inductive, and one with the
sequencer and all eleven analyzers was not tried. The mutant therefore stays a survivor.

Mutant 105 of the seed 3 draw, analyzer clock gate always open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant ties the ``in_valid`` term of the clock enable of analyzer 2 to 1, so its clock runs in every cycle in
which the analyzer is active. Analyzer 2 runs orders 2 and 13 and is active in both rounds. The extra edges fall only
where the original gate is closed, with no record in ``rec``, the input register or the compare stage. On such an
edge the input register and the compare stage registers load the idle record, and ``last_row`` and ``last_cols``
return to 0. Every other register of the analyzer needs a valid flag or ``rst`` to change.

The idle body stays behind low valid flags, and the cover state, the best subset and the uncovered flags are updated
only from a valid record in the compare stage. ``last_row`` and ``last_cols`` are read only together with
``cmp_row_ahead`` and ``cmp_ahead``, which are set only when the record ahead was in the compare stage one cycle
earlier. Between two such records every edge is enabled in both designs. So no analyzer output, and nothing that
the selector reads, differs. A high ``scan_en`` opens both gates alike.

The proof is the miter of analyzer_rows on analyzer 2, with every analyzer output compared and no field masked.
``dprove`` stopped undecided after 113 s, when its inner PDR run reached its own 60 s limit, so the proof runs
``pdr`` alone (``analyzer_gate_ENGINE``). Its bad mutant drops the ``cmp_valid`` term, so the last record of a
burst is never decided.

Mutant 98, fault column 6 of analyzer 9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This survivor is seen at the solution port, so it got a directed case instead of a proof. The mutant affects only
``uncov_c[6]`` of analyzer 9, which it rewrites in every cycle in which ``cmp_row[3:0]`` is 6, whatever the record.
In the subset pass that is every subset whose selection vector has bits 3 and 4 set and bits 2 and 5 clear, and the
rewrite marks fault column 6 as uncovered. Analyzer 9 runs order 9 (RCCCRR) in the first round. The directed case
``covered_fault_column_of_index_6`` has spare rows 0 and 1 with faults that no order covers and spare row 2 failing in
the three columns of the C steps of order 9, which become fault columns 5 to 7. Only order 9 succeeds, with spare row
2 and all three spare columns (subset 60), so the mutant gives status 1 instead of that repair. The generator checks
that order 9 alone succeeds.

Mutant 25 of the seed 3 draw, must-repair flag of a stored word (not proved)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant removes one AND-OR term of the bit count that gives a stored word its must-repair flag (``t_must_repair``,
popcount of the merged word above 3), so for one split of a word's bits between the halves of one block the flag is
not set. We found no input on which the flag shows at a port. A word with four or more failing bits can never take a
C step, because the columns already held and its uncovered bits are always more than three, so an order repairs it by
a row with the flag or without it, and both keep to three rows. The model, run twice on each region with the flag as
computed and with every flag cleared, gave the same solution on 20,000 small random regions with one four-bit word and
on 60,000 larger ones with several words of four or five bits and random spare faults. This is evidence and a reading
of the rules, not a proof, and no miter of the solution port was tried, so the mutant stays a survivor.

Mutant 90 of the seed 3 draw, U_C merge with a high entry (not proved)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant removes the compare of one ``uc_hit`` entry, so a column that is already that entry of ``U_C`` is
appended again instead of merged. The directed cases ``merged_spare_row_fault_column_of_index_0`` to ``_5`` kill
the mutant at entries 0 to 5, which we checked on the RTL with a copy of the sequencer for each entry. Entries 6 to 8
never hit. A hit needs a column that an earlier spare row listed, read from a later spare row's entry, and the gather
reads the register file in entry order 16k + g. Every entry that is listed before spare row k is read comes from the
usable spare rows below k, which have at most three faults each. For k = 2 that is at most six entries (indices 0 to
5), and for k = 1 at most three, so an entry of index 6 or more is always a column of spare row 2 and is never met
again. By this reading the mutant at entries 6 to 8 shows at no output. It is not machine-checked, and the draw does
not say which entry it changed, so the mutant stays a survivor.

Results
-------

The table gives the runs of ``make mutant-proofs`` and ``make mutant-proofs-test`` on release 1.0's RTL (``rtl/``)
and of ``make eco-mutant-proofs`` and ``make eco-mutant-proofs-test`` on release 1.1's (``build/eco/src/rtl/``), at
commit 1ddade1, with the six proofs of each target side by side on one core each, and ABC's own time. Each target
ended 6 passed, 0 failed.

======================================  ===  =========  ============================================
run                                     RTL  verdict    ABC result
======================================  ===  =========  ============================================
analyzer_rows                           1.0  equal      networks are equivalent, 84 s
rf_read                                 1.0  equal      networks are equivalent, 338 s
map_read                                1.0  equal      property proved, 134 s
bank_select                             1.0  equal      networks are equivalent, 883 s
capture_idle                            1.0  equal      networks are equivalent, 195 s
analyzer_gate                           1.0  equal      property proved, 259 s
analyzer_rows, ``rr_count`` mutant      1.0  differ     output asserted in frame 1
rf_read, ``wen`` mutant                 1.0  differ     output asserted in frame 5
map_read, ``we_in`` mutant              1.0  differ     output asserted in frame 5
bank_select, ``cap_select`` mutant      1.0  differ     output asserted in frame 7
capture_idle, buffer term mutant        1.0  differ     output asserted in frame 3
analyzer_gate, no ``cmp_valid`` term    1.0  differ     output asserted in frame 7
analyzer_rows                           1.1  equal      networks are equivalent, 83 s
rf_read                                 1.1  equal      networks are equivalent, 342 s
map_read                                1.1  equal      property proved, 132 s
bank_select                             1.1  equal      networks are equivalent, 889 s
capture_idle                            1.1  equal      networks are equivalent, 186 s
analyzer_gate                           1.1  equal      property proved, 264 s
analyzer_rows, ``rr_count`` mutant      1.1  differ     output asserted in frame 1
rf_read, ``wen`` mutant                 1.1  differ     output asserted in frame 5
map_read, ``we_in`` mutant              1.1  differ     output asserted in frame 5
bank_select, ``cap_select`` mutant      1.1  differ     output asserted in frame 7
capture_idle, buffer term mutant        1.1  differ     output asserted in frame 3
analyzer_gate, no ``cmp_valid`` term    1.1  differ     output asserted in frame 7
======================================  ===  =========  ============================================

The miters of analyzer_gate and map_read were then made instances of the analyzer_rows and rf_read units, with the
analyzer index, the row-slot mask and the collar kind as parameters, in place of their own copies of those units.
The four proofs and their tests were run again on both RTL folders: every proof equal (analyzer_rows 61 and 62 s,
rf_read 238 and 234 s, map_read 100 and 103 s, analyzer_gate 215 and 214 s on 1.0's and 1.1's RTL), every bad miter
differing, analyzer_gate's at frame 9 now, where PDR found a longer trace than before.

Before ``dprove`` we tried ABC's ``pdr`` alone. It proved analyzer_rows after 823 s without signal correspondence
and 406 s with it, and had not finished rf_read after 700 s.

On map_read, ``dprove`` reached no verdict within 1200 s, and ``pdr`` without abstraction had not ended after
880 s. Gate-level abstraction (``&gla``) kept about 420 registers but gave false counterexamples, at frame 25 after
20 frames and at frame 137 after 80. A macro model with 4 words ended equal under ``dprove`` in 114 s. We did not
keep it, because the step from 4 words to 256 would rest on a reading of the collar.

The directed case was run on the RTL and on a copy of the RTL with mutant 98. The original passes every bench run,
and the mutant fails the directed run at solution 267 (case ``covered_fault_column_of_index_6``), where it gives
``00000000000000000059`` (status 1) against the expected ``5354c52f864000002058``.
