corby-ra design review
======================

The plan was reviewed before any design work by readers who had only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets, and each finding below was shown with its failing case. The plan
was fixed for all ten. A second review of the fixed plan found four more cases (S1 to S4). The fix of S1 changed the
architecture of the analysis, and we checked it against the reference model and an exhaustive optimum, as given at the
end.

The bench runs named below are the plusargs of the testbench (``+test=directed``, ``random``, ``workload``, ``bist``,
``stall``, ``core_reset``, ``reg_reset`` and ``regport``). Directed cases are in ``tests/cases/directed.txt`` under the
names given, and their expected solutions come from the reference model.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Spare rows 0 and 1 are faulty and spare row 2 is good. Every analyzer binds spare row 0 by index, the replay
       forces a column that no slot is left for, and all 20 report unrepairable where spare row 1 costs nothing. A
       spare row with a word-line fault could be used at all.
     - high
     - A spare row with more than three failing bits, or a spare column with more than three failing rows, is
       unusable. The binding is now by subset (see S1), which tries every set of physical spares.
     - directed ``faulty_spare_row_by_index``, ``word_line_spare_row``
   * - R2
     - One bit line fails in all 2,048 rows. Each row is a distinct word, the 257th sets overflow, and one spare
       column would have repaired it.
     - high
     - A 2-bit distinct-row count for each of the 1,024 columns makes a fourth failing row must-repair, and words
       wholly inside must-repair columns are not stored. A fourth must-repair column makes the region unrepairable.
     - directed ``full_bit_line``, ``four_full_bit_lines``
   * - R3
     - Bank 0 is reused for a later region and its register file still holds an earlier spare-row fault. The merge ORs
       into it, and the analyzers are forced onto a column that no fail needs. Power-up, scan and an aborted BIST leave
       the same residue.
     - high
     - 48 valid bits a bank, cleared when the bank opens and by core reset. An invalid entry merges as zero and is
       never gathered.
     - directed ``bank_reuse`` (every bank twice), run ``bist`` (a region after BIST with a register-file fault in
       every bank, and one after a BIST aborted by core reset)
   * - R4
     - Two hits on one word in consecutive cycles. The second reads the map before the first merge is written and
       overwrites it, so a failing bit or a must-repair flag is lost.
     - high
     - A hit on the slot of a pending merge takes the pending merged word by a bypass, on the map RAM and on the
       register file.
     - directed ``double_hit``, ``triple_hit``, ``quadruple_hit_must_repair``, ``spare_row_hits``,
       ``hits_on_slot_255``
   * - R5
     - The six-cycle bound from a list read to a decision counted two edges in one cycle, and the decision fell on the
       seventh edge.
     - high
     - The second broadcast stage is removed. Stage A at the hub drives the analyzer input registers directly.
     - RTL assertions ``ram_read_meets_record`` (``corby_broadcast``) and ``main_decided`` (``corby_analyzer``) on
       the read-to-decision latency, and placed timing of the stage A to analyzer paths
   * - R6
     - Spare row 0 replaces row 100 and spare column 0 replaces (3, 7). The access (100, 3, 7) reads their crossing,
       and no record could report that cell.
     - medium
     - A spare-column record with map bit 3 set names a spare row and gives its failing crossings. A subset that uses
       a failing crossing is not allowed.
     - directed ``crossing_example``, ``crossing_diagonal``, ``crossing_with_unusable_row``
   * - R7
     - A short core reset clears the core's acknowledge while the request is still high, and the core then serves the
       same access again, restarting a BIST that the reset had aborted.
     - medium
     - The core-side acknowledge is kept through a core reset while the synchronized request is high.
     - run ``regport`` (core reset in each phase of a write and a read), run ``core_reset`` (access during the reset
       and in the first cycle after it)
   * - R8
     - Spare column 1 fails only at row 700, reported by 129 reads. Nothing merged them, the list filled, and the
       column was marked unusable.
     - medium
     - Capture keeps up to three distinct failing rows of each spare column, so repeats merge, and only a fourth
       distinct row makes it unusable.
     - directed ``spare_column_repeats``, ``spare_column_fourth_row``
   * - R9
     - A BIST start is served in the cycle in which a region's first record moves. The idle check passes and the record
       is lost.
     - medium
     - A start in that cycle is refused with bist_error, and after an accepted start capture takes nothing until BIST
       ends.
     - run ``regport`` (a start swept across the first record's cycle until both outcomes are seen), run ``bist``
   * - R10
     - With synchronous resets ``fail_ready`` still holds 1 at the first edge after reset asserts, so the port takes a
       record while the logic behind it is in reset.
     - medium
     - Every port's handshake outputs are gated by the domain's registered reset.
     - testbench monitors in every run, with resets in mid-traffic in ``core_reset``, ``reg_reset`` and
       ``regport``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The only spare fault is the crossing of spare row 0 and spare column 0, and the region needs one row and one
       column. The fixed binding rule sees no faulty line, binds row 0 and column 0 by index, uses the failing
       crossing and reports unrepairable. Ranking faulty lines by their fault count fails in the same way when the line
       with fewer faults is the one whose forced lines meet a failing crossing or leave no slot.
     - high
     - The binding at pass ends and the replay passes are replaced by one fault replay pass and an evaluation of
       all 64 subsets of physical spares in every analyzer. The binding is exact, and the limit of equal faulty lines
       is gone.
     - directed ``crossing_example``, ``crossing_diagonal``, ``spares_0_with_faulty_spares`` to ``spares_6``, runs
       ``random`` and ``workload`` against the model
   * - S2
     - A reset pin asserted asynchronously drops ``fail_ready``, ``sol_valid`` or ``reg_ack`` between clock edges,
       while the partner keeps running. The partner can sample the change at its own edge, so a record or solution
       moves on one side only.
     - medium
     - Resets are synchronized on assertion as well as release, and the handshake outputs are gated by the
       registered reset, so they change only after a clock edge.
     - runs ``core_reset`` and ``reg_reset`` in mid-traffic, with the reset monitors
   * - S3
     - The tester holds ``reg_req`` through a ``reg_rst_n`` pulse after its write was served. The cleared front end sees
       ``reg_req`` high and forwards it, and the core serves the write a second time.
     - medium
     - After a register-port reset the front end forwards nothing until ``reg_req`` has been sampled low.
     - run ``reg_reset`` (reset with the request high, with request and acknowledge high, and with the
       acknowledge high)
   * - S4
     - A core reset in mid-region empties the bank, and the rest of the region arrives with the same tag. Capture opens
       a new region on it and reports a repair of a partial fail list as if it were whole.
     - high
     - Bit 89 of a record marks the first record of a region. A region that opens without it has bit 2 of its
       solution set.
     - directed ``region_without_mark``, ``lone_end_without_mark``, ``mark_with_same_tag``, run ``core_reset``
       (reset in the middle of the largest region)

The change in the analysis
--------------------------

The subset evaluation of S1 changed the architecture. It replaced the binding by index and standing with a pass over
the spare-line faults and a broadcast of all 64 subsets, and it added the 64-cycle evaluation to every round. The
region time stays far inside the requirement (about 426 cycles a round against 2,100, by estimate).

We checked the new rules in the reference model against an exhaustive optimum (``model/brute_force.tcl``). It tries
all 64 sets of physical spares, adds the lines that the faults of the chosen spares force, and covers the remaining
cells by branching on row or column for each uncovered cell.

=========================================================================  ===============  ======================
regions                                                                    count            result
=========================================================================  ===============  ======================
random, 4 to 11 rows, 2 column groups, 5 bits, random spare faults         40,000           equal to optimum
random, 3 to 14 rows, 1 to 3 groups, 3 to 8 bits, random spare faults      40,000           equal to optimum
small directed regions                                                     53               equal to optimum
=========================================================================  ===============  ======================

No region gave the model more spares than the optimum, and none was reported unrepairable while a repair existed.
Every repaired solution of the model was also checked cell by cell against the raw fails. The check ran on the model
only. The RTL is held to the model by the testbench, which compares every solution of the directed, random and
workload cases with the model's.
