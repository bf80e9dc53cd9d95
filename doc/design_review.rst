corby-ra design review
======================

The plan was reviewed before any design work by readers who had only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets, and each finding below was shown with its failing case. The plan
was fixed for all ten. A second review of the fixed plan found four more cases (S1 to S4). The fix of S1 changed the
architecture of the analysis, and we checked it against the reference model and an exhaustive optimum, as given below.
The changed architecture was then reviewed in the same way, and its result is the last section.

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

Review of the changed architecture
----------------------------------

A review of the changed architecture (S1 to S4), made from the requirements, the specification and the interface
notes alone, worked the five cases W1 to W5 through it. It found one fault (F1) and five points that the documents
left unclear (U1 to U5). We read each of them against the RTL. The five cases pass as worked, so the design was left
alone. F1 is closed by a rule in the interface notes, and U1 to U5 by clearer text in the specification and the
interface notes, which now state what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case or case worked
     - severity
     - fix or reason for none
     - covered by
   * - W1
     - A full region through both rounds at 11 analyzers. Spare row 2 fails at column (7, 3), spare column 1 at DUT
       row 500, and the crossing of spare row 0 and spare column 0 fails. Main fails are row 100 group 0 bits 0 to 3,
       column (5, 17) in rows 1 to 4, (500, 2, 1) and (800, 7, 3). Order 4 ends pass 1 with rows 100 and 500 and
       columns (5, 17) and (7, 3), and subset 30 (spare rows 1 and 2, spare columns 0 and 1) is valid at cost 4, the
       optimum. Round 2 does not beat it, and analyzers 9 and 10 are idle there.
     - none
     - None needed. The case passes, and the design was left alone. The analyzer tests the counts for equality and
       keeps only a strictly cheaper subset, and the selector keeps a round-1 winner unless round 2 is strictly
       cheaper.
     - directed ``faulty_spares_through_both_rounds``, the records of the case. The model and the RTL give status
       0 with bit 2 clear, spare rows 1 and 2 on rows 100 and 500 and spare columns 0 and 1 on (5, 17) and (7, 3).
       A round-2 winner alone is covered by directed ``order_11_alone`` to ``order_19_alone``.
   * - W2
     - Region A is in the round-1 subset broadcast on bank 0 when B's region end arrives on bank 1. Capture closes B
       and queues bank 1, and the sequencer takes it after A. The worst wait from B's region end is three full
       regions, about 2,343 cycles against 4,200.
     - none
     - None needed. The case passes, and the design was left alone. How long B waits is U1.
     - run ``workload`` for back-to-back full regions and the time of a queued region. After its figures, the
       check ``queued_region_end`` of that run sends ``workload_0`` and then ``workload_1``, whose region end moves
       361 cycles after the full region's, in its round-1 subsets (cycles 314 to 377), with the port ready. The two
       solutions must come in order and equal the model's, and the second must be handed over within 2,100 cycles
       a round (4,200) of the first. It is handed over 310 cycles after it.
   * - W3
     - A core reset falls during the fault pass or the subset broadcast. The ports stop from the third edge, banks,
       STATUS and counters are cleared, the analysed region's solution is lost, and a pending register access is
       served once after the reset. The rest of a cut region, without bit 89, gives a flagged solution.
     - none
     - None needed. The case passes, and the design was left alone.
     - run ``core_reset`` covers the access during the reset and the record and access in the first cycle after
       it. Its check ``reset_in_analysis`` then sends ``workload_0`` with the port ready and drops ``core_rst_n``
       for five core periods 302 cycles after its region end, in the fault pass (cycles 296 to 313 of round 1), and
       in a second pass 344 cycles after it, in the subsets (314 to 377). The bench sees only the ports, so the
       times follow the sequencer's schedule for that region. The reset monitors check ``fail_ready`` and
       ``sol_valid`` low from the third edge and ``fail_ready`` high in the first cycle after the reset. The check
       expects no solution for the lost region, STATUS and REGIONS at 0, and the model's solution of the next
       region.
   * - W4
     - Region A on bank 0 stores 256 words and overflows. The bank goes to the selector without analysis and stays
       analysing until its solution moves. Four regions later the bank is reused, and only the new stored count,
       scl count and valid register-file entries are read.
     - none
     - None needed. The case passes, and the design was left alone. What is cleared at a close is U3.
     - directed ``overflow`` (status 2) and ``overflow_then_merges_make_four_columns`` (status 1). The directed run
       plays every case in one stream after the power-up reset, so these take banks 1 and 2, which are next used by
       ``malformed_main_empty_map`` and ``malformed_spare_row_index``, four regions later, each compared with the
       model.
   * - W5
     - Cycle budget of a full region at 11 analyzers with the 64-cycle subset broadcast: about 8 + 46 + 2 x 340 +
       2 x 7 + 2 x 16 + 1 = 781 cycles, against 4,200 for two rounds. The six-cycle path from a list read to a
       decision is unchanged.
     - none
     - None needed. The case passes, and the design was left alone.
     - run ``workload`` (``FIGURE region_cycles`` over twelve back-to-back regions, four of them with 256 stored words
       and nine entries in each fault list, port ready), and the RTL assertions of R5
   * - F1
     - Both reset pins are low from power-up, with ``sol_ready``, ``fail_valid`` (a legal record) and ``reg_req``
       high. The synchronized resets are flops without a reset, so they are unknown until two edges have sampled the
       pin, and so are ``fail_ready``, ``sol_valid`` and ``reg_ack``. A garbage solution or record can move, or
       ``reg_ack`` rise with no access, while the pins hold the block in reset.
     - medium
     - The design keeps S2. The interface notes require each reset pin to be held low for three periods of its clock
       with the clock running, state that the three outputs are undefined at the first two edges after power-up, and
       require the partners to keep their handshakes idle through them. Setting the synchronizers asynchronously
       from the pin would let a reset drop an output between edges, which S2 removed. Three periods give two clean
       samples in any phase, and the RTL needs two edges of reset (U4).
     - every bench run: from time zero the testbench holds ``fail_valid``, ``sol_ready`` and ``reg_req`` low until
       both resets have taken hold, and its reset monitors check ``fail_ready``, ``sol_valid`` and ``reg_ack`` low
       from the third edge with the pin low
   * - U1
     - The sequencer keeps one pair of fault lists, and the selector reads them while it forms a solution. The
       documents did not say whether the next bank's gather waits for it.
     - low
     - Documents clarified. The next bank is taken only at the first edge after the solution ahead has moved, so a
       stalled port also stalls analysis.
     - run ``stall``. While the first solution waits with ``sol_ready`` low and the stream has stopped, STATUS
       bits 15:8 must read 0xAB (bank 0 analysing, banks 1 to 3 full) with bits 4 and 3 clear.
   * - U2
     - The documents did not say which bank the first region after a core reset takes, so STATUS 15:8 could not be
       predicted.
     - low
     - Documents clarified. A core reset restarts the rotation at bank 0, and BIST leaves it where it was.
     - run ``core_reset``, check ``reset_in_analysis``. After each five-period reset the next region's first
       record (bit 89 set) is sent alone, and 20 core cycles later STATUS 15:8 must read 0x01 with bit 3 set. The
       region lost to the reset had bank 1 in the second pass. Run ``bist`` expects 0x04 from the first record of
       the region after one region on bank 0 and a BIST run, and 0x01 after a BIST aborted by a core reset.
   * - U3
     - Clearing at region open was stated for the register-file valid bits only.
     - low
     - Documents clarified. Capture's region state is one set of registers, cleared at every close and by core reset,
       and the specification lists it. The macros are never cleared and are read only below the stored counts and
       at valid entries.
     - directed ``bank_reuse`` for the valid bits and spare-row totals, and ``list_full_without_overflow``, which
       follows ``overflow_then_merges_make_four_columns`` and would give status 2 with a kept word count or overflow
       flag. Directed ``cleared_unrepairable_region_state``, ``cleared_two_rows_after_region_state``,
       ``cleared_unrepairable_region_state_again`` and ``cleared_row_and_column_after_region_state`` are regions
       A, B1, A and B2 back to back. A has a failing crossing of spare row 0 and spare column 0, spare column 0
       failing in rows 700 to 703, column (7, 7) in rows 40 to 42, must-repair columns (1, 1) to (4, 4) in rows 10
       to 13 and word (20, 6) bit 0, so status 1. B1 gets spare rows 0 and 1 on rows 20 and 30, and B2 spare row 0
       on row 20 and spare column 0 on (1, 1), as the model gives. A kept crossing, unusable column or column count
       changes B1 or B2.
   * - U4
     - No minimum width was given for a reset pulse.
     - low
     - Documents clarified. Each pin is held low for three periods of its clock. The RTL needs two edges of internal
       reset, because the stage A registers of the broadcast and the collars' BIST fail flags clear one edge behind
       it.
     - run ``bist``. With BIST_FAIL at 0x8412 after the run with faults, a read of BIST_FAIL is raised and
       ``core_rst_n`` is held low for exactly three core periods from the register edge that samples the request,
       so the read waits out the reset. It must read 0. With a one-period pulse the same check reads 0x8412 and
       fails. Every other core reset in the testbench lasts four periods or more. Two register-port resets are
       shorter than the rule and check the register side beyond it: the one-period case of run ``reg_reset`` and
       the reset of both pins in run ``regport`` (12 core periods, about 2.8 register periods).
   * - U5
     - A region closed by a mark or a tag change had no start for its region time, and the specification (close, then
       wait for a bank) and the interface (close and next open share a cycle) read differently.
     - low
     - Documents clarified. The close never waits for a bank and queues the bank at once, and the open follows in the
       same cycle only when the next bank is free. Such a region is timed from the handshake of the record that
       closes it, which is where the testbench starts its time.
     - directed ``tag_change_closes_region`` and ``mark_with_same_tag`` for the solutions. Run ``stall``, check
       ``close_without_bank``, after a core reset and with ``sol_ready`` low, sends directed
       ``close_without_free_bank_1`` to ``close_without_free_bank_4``, the fourth without a region end, then the
       records of ``close_without_free_bank_5`` from its first (bit 89 set). Because ``fail_ready`` falls only once
       the intake buffer holds two records, the following records are kept on the port. 50 cycles after the first
       record has moved, STATUS 15:8 must read 0xAB with bit 3 clear and ``fail_ready`` must be low. ``sol_ready``
       then rises, and the five solutions must come in order, equal to the model's.

Review of release 1.3's spare cells and revision
------------------------------------------------

Release 1.3 adds spare cells and a revision held by tie cells (Spare cells and design revision in the
specification). A review made from the requirements, the specification, the interface and integration notes and the
rehearsal's record alone worked later changes of function through the scheme and recomputed its figures. It found no
case that the scheme must serve and cannot, six points where a check or a document would fail or mislead (R1 to R6),
and unclear text (R7). The layout was already built and signed off when it reported, so the fixes below are to the
documents, and the rest stand in the README's open list with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case or case worked
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Revision 1 to 2 moves ID bit 13 from its TIELO to its TIEHI cell. The timer took the TIELO output as a constant
       in 1.3, so the path from ``req_addr[1]`` through the ID decode into ``rdata[13]`` was never timed. After the
       move its shift-mode hold is +5.6 ps, under the flow's 10 ps margin. Bits 14 and 15 are alike.
     - medium
     - Not fixed in 1.3's layout, which passes sign-off as built. The specification now says that a change of the
       revision is timed again with its change, and that a spare buffer can restore the margin. Timing 1.3 with all
       four bits at 1 (revision 15) would cover every value and is left to the next layout.
     - run r22's timing run
   * - R2
     - After any change that takes spares into use, the spare check fails on their inputs and outputs (r22's four
       spares), and it does not say whether spares in use count for the distance bounds.
     - medium
     - Not fixed. The specification states the limit. The fix is a list of spares in use, written by the change's
       stage and read by the check, which then checks every other spare and measures free ones only.
     - r22's run of the check
   * - R3
     - A fix in the register port's ``reg_clk`` side that needs one more flop. No ``reg_clk`` spare exists, and a
       ``core_clk`` spare moved onto ``reg_clk`` stays in a ``core_clk`` chain, where the 170 ps between the trees
       breaks hold on its scan link. The introduction and the integration notes promised any later change in metal.
     - medium
     - Documents fixed: the promise covers small changes of the ``core_clk`` logic, and a ``reg_clk`` change needs
       base layers, with the reason. Two ``reg_clk`` spare flops at the head of chain 0 are left to the next layout.
     - specification, integration notes
   * - R4
     - A metal change reroutes nets (12 in r22), and the LEF's routing obstructions follow the block's wires, so the
       LEF can change while the notes said the top takes only timing views and a GDS.
     - medium
     - Integration notes fixed: the top takes a new LEF with the new timing views and GDS. Pins and outline stay, as
       the ``[frozen]`` check holds them.
     - integration notes
   * - R5
     - The grid figures were given without the core size. On a 180 um box the row and column at 91 um fall into the
       northeast quarter (33 groups), and on the empty L the outer corners lie farther than 18.4 um from a point.
       The 44 um and 48 um figures follow from the macros' places, which the grid text does not give.
     - medium
     - Specification fixed: the core is 1.0's, 182.52 um, with seven lines each way and 40 points; the corner
       distance (18.7 um) and the spread of a group are stated, and the 43.9 um channel figure is given as measured
       in r20, with the bounds' margins over it.
     - specification, ``make spares-check``
   * - R6
     - A change the size of the 1.1 insertion (33 flops) near the register file needs 17 groups at two flops each,
       only 8 of them within 48 um, spread over a third of the L, and the mix has no AND2, OR2, OA211 or AO33.
     - medium
     - Specification fixed: it states that the stock serves small changes, a few flops and some tens of gates near
       one unit, and that a change of 1.1's size takes base layers.
     - specification
   * - R7
     - "Every spare input is tied" and "outputs are open" do not hold for the flops' CLK, SE, SI and QN; "the L less
       its northeast quarter" and "the register file's read path" as a unit were unclear.
     - low
     - Specification reworded.
     - specification

The cases that pass as worked: the counts (48 groups of 22, 1,056 cells, 2.07% of the placed cells, 43 data inputs a
group with 14 on the high tie and 29 on the low), the open-grid figures (18.38 um and 15.58 um), the 6 um clearance
against the 10 um bank channels and 1.0's overflow, the chain lengths with the spare flops, a spare flop with D low
in shift, capture and the X check, a tie net of 29 loads, a new flop with a synchronous reset from an AOI21, a mux from
AO22 and an inverter, an XOR, a change over two groups, every revision value 0 to 15 in metal, the equivalence
checks before and after a change, and the distance from the rehearsal's change to its group (7.7 um).

Review of release 1.4 (revision 2)
----------------------------------

Release 1.4 flags a region closed without its own region end, in solution bit 2 and in STATUS bit 5, and reads
revision 2 (Release 1.4 in the specification). We reviewed it from the requirements, the specification, the interface
and integration notes, r24, the patches in ``rev2/`` and the stage's queries. We worked every case of the change's
text through the RTL cycle by cycle and the gate equations through the stage, and we compared 1.4's hand-off views
with 1.3's. The function is right in every case we tried. We found one layout effect that the documents denied (R1), a
case in which the flag can be lost (R2), cases of the text that no test sends (R3, R4), and points where the documents
disagreed with each other or with the code (R5 to R10). The review read the documents as they stood after r24 and
before r25. The document fixes below are made; the layout and the bench were not changed after the release commit, so
R1's layout effect, R2's missing test and R3's cases stay open in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case or case worked
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The stage takes the flag's reset from ``_14032_``, the output of ``u_core_reset.u_bypass`` (the root of the
       core reset tree, whose only load in 1.3 was the INVx6 ``_45421_``), 17.1 um from the NOR2. The extra branch
       delays the whole reset distribution. In 1.4's slow Liberty the reset arc of ``fail_ready`` moves from 589.2 to
       602.1 ps (rise) and from 591.0 to 605.9 ps (fall), and ``sol_valid``'s moves by 12.9 and 14.8 ps. At FF both move
       by about 6 ps. The view check's setup slack on ``fail_ready`` falls from 804.4 to 791.6 ps. The integration
       notes say "No port changes" and that the Liberty views differ by under 0.01 fF at a pin.
     - medium
     - Made: the integration notes give the two arcs and the view check's figure. The margins stay large, so the
       layout stands. A later stage must take a copy of the reset near a leaf of its tree, never the bypass output
       (specification, Release 1.4).
     - comparison of ``build/spares/views`` and ``build/rev2/views``, ``view_check_top.log``
   * - R2
     - A register-port reset falls after the core has served a STATUS read. The read clears ``end_lost_seen``
       (``status_read`` is taken from ``serve``), ``reg_ack`` goes low before the tester has the data, and the retried
       read returns 0. The interface notes say that a register-port reset leaves bit 5 alone, that no event is lost,
       and that after a reset in mid-access the tester reads back what it must know. A read-to-clear bit cannot be
       read back.
     - medium
     - Made: the interface notes give the case in the table of meeting requests (bit 5 can be lost, and solution bit
       2 still flags each region). Open: a test in the end-lost run with a register-port reset in each phase of a
       STATUS read.
     - none yet. The end-lost run resets the register port with no access in flight.
   * - R3
     - No case file sends a region end with bit 89 while a region is open (a row of the interface's table), a region
       end with another tag, or a malformed record with bit 89 or a new tag that closes a region. All the closes
       without a region end in the directed, random and end-lost files are by main, spare-row or spare-column
       records. By the RTL each case closes the open region with ``close_needed`` high, so it is flagged, and the
       region opened by a marked region end closes on it unflagged.
     - low
     - We ran 1.4's RTL bench (``+test=directed``) on a file of four such regions written by the patched model. It
       passed, and with bit 2 of the first solution cleared it failed on that solution. Open: the regions belong in
       ``rev2/gen_end_lost.tcl``.
     - the review's run only
   * - R4
     - A core reset in the cycle of a close, and a write to STATUS, are not tested. A close is gated by the reset in
       capture and the reset comes first in the flag's flop, so the flag is 0 after any reset. A write never clears,
       because ``status_read`` needs ``!req_we``.
     - low
     - None needed. The RTL decides both by structure, and the paired proof holds the flag's next state to the RTL.
     - equivalence, run ``end_lost`` (reset after a close)
   * - R5
     - The README still names 1.3 as the current release, with 1.3's figures, no ``rev2`` targets in its command
       table, and in its open list a list of spares in use for the spare check, which 1.4 has. r24 names r25 twice,
       as the release run of 1.4 and as the run that checked out aaec5e2, and no r25 exists in ``runs/``. The
       documents therefore do not say whether 1.4 is released.
     - medium
     - Made with r25: the README names 1.4 as the current release with r25's figures, its targets and its open
       points, and r25 is in ``runs/``.
     - README, runs table
   * - R6
     - The layout's net ``u_capture.end_lost`` is NAND2 and INV of the AND3 that feeds the wipe, which is the close
       before its reset gate. It can pulse in the first cycle of a core reset, where the RTL's ``end_lost`` cannot.
       The specification gives it as ``close && close_needed``.
     - low
     - Made: the specification names the net as the ungated close. It is harmless now, because the NOR2 takes the
       reset, but a later change that taps it must gate it.
     - specification
   * - R7
     - Every served STATUS read clears bit 5, the polls of the BIST sequence and any poll of bank states or bit 4
       included. Solution bit 2 also flags malformed and unmarked regions, so bit 5 is the only sign of a lost region
       end as such.
     - low
     - Made: the interface and integration notes say that software keeps bit 5 from every STATUS read it makes.
     - none needed
   * - R8
     - The specification says that 1.3's sign-off times no path through revision bits 13 to 15. In 1.4 bit 13 reads 1
       and bit 12 reads 0, so bits 12, 14 and 15 are untimed. A revision that sets bit 12 again opens a path whose
       wires 1.4 has moved. Timing with every bit at 1 (R1 of the 1.3 review) is still open.
     - low
     - Made: the specification is reworded, and the item stays in the open list.
     - none
   * - R9
     - The interface's table of meeting requests has no row for a close and a served STATUS read in the same cycle,
       though the outcome is given in the register map's text. That text also carries the sentence on when
       UNREPAIRABLE counts.
     - low
     - Made: a row in the table, and the UNREPAIRABLE sentence moved to a paragraph of its own.
     - run ``end_lost``, the aimed sweep
   * - R10
     - The bench sets its expected flag at the closing record's handshake and clears it at the acknowledge of a
       STATUS read, not at the close and the service. It is exact only while no STATUS read overlaps a close. The
       stream runs read STATUS only when idle, and the aimed sweep judges each pair of reads alone, so nothing is
       misjudged now. The model's check "flags of closes by mark, tag and end" flags its third region for the open
       without bit 89, not for a close.
     - note
     - None needed. A later test that reads STATUS in traffic must track the core events.
     - none

The cases that pass as worked:

- A close by mark or tag while the next bank is busy. ``do_close`` clears ``region_open``, so ``close_needed`` is low
  while the record waits, and the flag and the metadata bit are set once. Run ``end_lost`` reads bit 5 twice with
  the record still waiting.
- A malformed region end followed by a tag change, and a close in the cycle of a served STATUS read (the set wins, so
  the next read returns 1). Both are in run ``end_lost``.
- BIST. No close can happen while it runs, because the start needs capture idle and ``fail_ready`` stays low.
- The gate equations. NAND2 of the inverted ``dropped`` and ``close_needed`` gives their OR. The flag's next state,
  NOR2(AOI21(seen, NAND3(select, serve, !we), lost), reset), gives the RTL's order: reset, then set, then clear.
  AO22(select, seen, old value, high) adds the flag to bit 5, which read 0 at STATUS in 1.3. The spare flop
  stores ``next`` and its inverter restores ``seen`` from QN.
- What the proofs leave out, which hold ``scan_en`` and ``test_mode`` at 0. With ``scan_en`` high the used flop
  shifts like every other chain flop, and the inverter on its QN is timed on the scan link. With ``test_mode`` high
  the flag's reset is the bypass output, so it follows the pin as the RTL does. The hold buffer on ``rdata[13]``
  changes no function.
- The counts: 43 pins reconnected, 27 nets rerouted and 2 revision nets left with their driver alone, 10 spares, and
  12 mask layers from V1 to M7.

Review of release 1.5's floorplan
---------------------------------

Release 1.5 lays 1.4's function out in a box of at most 29,000 um2 (Release 1.5, the compact derivative, in the
specification). The plan already answered five points that a reading against the budgets had raised (P1 to P5). A
reader with no part in the plan then worked it against the budgets on the first routed layout of commit 6a55572 and
found nine faults (F1 to F9). That reading came after the first three floorplans had been tried at global route and the
first one routed, and before the floorplan that was kept. Every fix below is in that floorplan, whose runs are r26 and
r27.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case or case worked
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - A box sized from 54% utilization of the L is 1.0's 34,107 um2, so a box target of 29,000 um2 cannot come from a
       utilization. Two measures of utilization differ by about 3 points.
     - medium
     - The half side is the floorplan's setting (311 rows, 28,934 um2), and utilization is a reported figure. The
       README reports the floorplan check's placed measure and gives 1.0's by the same measure.
     - sign-off ``die_area_um2``, floorplan check
   * - P2
     - 1.5 fills about 68% of its rows against 53% for 1.3, so its global route may overflow where 1.3's did not, and
       a lower capacity adjustment would hide it.
     - medium
     - The gate before detailed routing is 1.3's: the flow's 0.25 adjustment, no edge over a layer's real capacity,
       and overflow no worse than 1.3's 49, with the hub and each bank's channel read on the congestion picture.
     - r26 (21 tracks, 12 after repair)
   * - P3
     - If no floorplan closes in 29,000 um2, the derivative's run cannot pass with ``--release``.
     - low
     - After three well-founded floorplans the smallest that closes is kept, ``die_area_um2`` goes into
       ``signoff/pending`` and the run ends SIGNOFF OPEN. Not needed: the first floorplans met the box.
     - r27
   * - P4
     - 1.3's fixed 26 um spare pitch leaves about 25 um to the far edges of a 167.94 um core and drops a line past the
       middle in both legs.
     - medium
     - The pitch is derived from the half side (three lines a half side, 27.99 um), lines half a pitch from the
       middle and from the far edges.
     - spare check
   * - P5
     - A ``reg_clk`` spare group cannot be held to the grid's all-cell distance, and a wrong group (far away, on
       ``core_clk``, behind the lockup latch) would pass a check that only counts cells.
     - medium
     - The group has its own mix and a bound on its distance from the ``reg_clk`` flops (10 um), and the check holds
       its clock and its place in chain 0 ahead of the latch.
     - spare check and its test (three bad copies)
   * - F1
     - The spare check failed its 95th-percentile bound for every kind (19.7 to 21.1 um against 18 um). The banks
       fill most of both legs, and a 6 um clearance keeps every group out of their channels, whose cells are then
       the farthest. Four lines a half side gave 19 to 20 um.
     - high
     - The clearance is 2.5 um, just outside the 2 um halo, so groups pushed off a bank take sites in its channel.
       The pitch stays at 27.99 um.
     - spare check on the routed layout
   * - F2
     - With bank 0's register file on the south edge at x 87 to 95 um, seven ``sol_`` pins lay under it and nine
       under it or its halo, and most of the global route's overflow lay there.
     - medium
     - The register file moved into the hub's southeast corner (x 74.69 um), where no pin lies under it, and the
       overflow there went.
     - r26, global route of the kept floorplan
   * - F3
     - The floorplan check read 1.0's settings only, so on 1.5 it held the placed design to 54% and failed, and no
       target ran it on 1.5.
     - medium
     - The check reports utilization without a target when the settings give none, 1.5's checks read 1.0's settings
       with 1.5's overrides, and CI runs it on 1.5's placement (``compact-floorplan-placed``). 54% is 1.0's sizing and
       not a target of 1.5, whose box is.
     - CI, ``compact-floorplan-check``
   * - F4
     - With feeds every 20 um from y 10 um, the M7 straps run 15 to 19 um past their last feed at the inner edges,
       against 2 to 14 um in 1.4, which by the strap model adds up to 8 to 13 mV there.
     - medium
     - None needed. The sign-off IR analysis, which feeds the straps at those points, measured 1.88% of 0.70 V
       (13.1 mV) on the first layout, below 1.4's 2.12%.
     - sign-off ``ir``, r27
   * - F5
     - Bank 1's capture flops lie 53 to 70 um (median) from their macros, round (84, 41) in the hub, and no analyzer
       stands in the west leg. The regions table of the plan is not what the placer made.
     - medium
     - Not fixed. 1.3's placement does the same (bank 1's capture flops centred at x 109 um against a channel at
       x 148 um), and timing and the macro clock check pass. A region for each bank's flops is left open.
     - README open list
   * - F6
     - The cells fill 62.05% of the free rows, above the placer's target density of 0.62, which the router's placer
       raised by itself.
     - low
     - ``place_density`` is 0.66 for 1.5.
     - global placement log
   * - F7
     - The ``reg_clk`` spare group was missing and had no distance bound.
     - low
     - Made as P5.
     - spare check
   * - F8
     - The pins at the corners of the L stand at 3.996 um, 4 nm inside the 4 um keep-out, as in 1.0 to 1.4.
     - low
     - 1.5's keep-out is 4.044 um, the first track past 4 um. 1.0 to 1.4 keep their pins.
     - floorplan DEF, README open list
   * - F9
     - The plan cited floorplan trials in a run with no record.
     - low
     - r26 records every floorplan tried.
     - r26
