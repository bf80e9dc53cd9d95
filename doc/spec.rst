corby-ra specification
======================

corby-ra is the redundancy analyzer of one DUT site in our memory-tester fail processor. The ASIC carries eight of
them. The block takes the fail records of the site's pattern comparators, keeps the fails of each DUT region in a
fail-list bank, and searches for the repair that uses the fewest spare lines while the next region is captured. Every
spare line of the DUT can be faulty itself, and the search takes that into account. A shared March C- BIST tests the
block's own sixteen SRAM macros at speed, and full scan covers the logic.

The block is one flat level, ``corby_ra``, in ASAP7 at 850 MHz, with about 50,000 placed cells and 16 macros inside an
L-shaped outline. Ports, record formats and registers are specified in the interface notes (``interface.rst``), and
what a chip integrator needs is in the integration notes (``integration.rst``).

Release 1.1 is an ECO on the routed layout of 1.0. It adds a count of unrepairable solutions (UNREPAIRABLE) to the
register file and the design revision to ID. The register file takes the count's event from the solution port's own
handshake and status bits, so the selector and every other unit are unchanged. The change stands as patches on the
frozen RTL, model and testbench in ``eco/unrepairable``, and the model counts the status-1 solutions of a run.

Release 1.2 is a 1 GHz grade of release 1.1's function, laid out afresh in the same outline and on the same pins.
Against 850 MHz only the core clock (1.000 ns in func, bist and capture), the crossing and reset bounds (one core
period, now 1.000 ns) and the macro power (4.71 mW for an active 256-word macro, 2.36 mW for a 64-word one) change.
The port budgets stay in nanoseconds, because the comparators' and the host's delays do not scale with the clock.
Every cycle count of this specification holds at 1 GHz as it stands, and the register map is release 1.1's.

Release 1.3 is release 1.1's function laid out afresh at 850 MHz, again in 1.0's outline and on 1.0's pins, with spare
cells and a design revision that metal alone can change (see Spare cells and design revision). A later small change
of the ``core_clk`` logic can then be made on its routed database without new base layers. It reads revision 1, like
1.1 and 1.2.

Release 1.4 (revision 2) is a change of metal on release 1.3's routed database. A region closed by a record with the
first-record mark or another tag, and so without its own region end, has bit 2 of its solution set and sets STATUS
bit 5 (end lost). The spares chosen and every other solution bit are unchanged, and the revision reads 2. Only spare
cells and the revision's tie cells are taken into use, so 1.3's base layers stand (see Release 1.4).

The analysis method follows two reference documents. From *At-Speed BISR Analyzer for Embedded Word-Oriented
Memories* we take the parallel sub-analyzers that each try one fixed order of spare rows and columns (the part on
CRESTA and its algorithm) and the column repair vector that settles a multi-bit word in one step (the part on the
proposed algorithm for linear memories). From *Infrastructure IPs for Testing and Repairing RAMs in Network-on-Chips*
we take one BIST controller shared by many RAMs (chapter 3, section 3.1).

Names
-----

=====================  =====================================================================================
item                   names
=====================  =====================================================================================
level and top module   ``corby_ra``
clocks                 ``core_clk`` 850 MHz (1.176 ns), ``reg_clk`` 200 MHz and asynchronous to ``core_clk``
resets                 ``core_rst_n``, ``reg_rst_n``, active low
modes                  ``func`` (main), ``bist``, ``shift``, ``capture``
port prefixes          ``fail_``, ``sol_``, ``reg_``, ``scan_``, and ``test_mode``
sizing parameter       ``ANALYZERS``, legal 10 to 20, set to 11 at RTL freeze
=====================  =====================================================================================

DUT geometry
------------

A DUT region has 2,048 rows and 16 column groups of 64-bit words, so 1,024 columns. It has three spare rows and three
spare columns. A spare row replaces one DUT row across all groups. A spare column replaces one bit of one column group.
The comparators test the spare lines first and then the main array, and they send one record for each failing word
they see, so the same word can arrive many times.

Data flow
---------

Records enter on the west edge, one a cycle. Capture checks the format, opens and closes regions, merges repeated
fails of one word and keeps the counts that make rows and columns must-repair. Each region is written into one of four
fail-list banks. Banks are used in turn, so one bank is filled while another is analysed.

When a region closes, its bank joins the analysis queue. The sequencer reads the bank's list and sends one record a
cycle through the broadcast stage to every analyzer. Each analyzer tries one order of spare rows and columns, then
checks every set of physical spares against the faults of the spare lines themselves. The selector returns the repair
with the fewest spares on the solution port, in region order.

========================  ==========================================================================================
unit                      job
========================  ==========================================================================================
``corby_capture``         stream intake, format check, region open and close, bank choice, merges, must-repair counts
``corby_merge_cam``       256-entry address CAM (row and group) of the bank being filled
``corby_bank_ctrl``       bank states, analysis queue, and the owner mux of each bank (capture or sequencer)
``corby_bank``            the four collars of one bank
``corby_mem_collar``      macro wrapper, BIST input mux, read capture flop and comparator of one macro
``corby_sequencer``       gather, rounds, list reads, fault replay, subset broadcast, order table
``corby_broadcast``       stage A at the hub, one copy of each record for each leg of the L
``corby_analyzer``        one spare order, its cover state, decisions and best subset
``corby_selector``        fewest-spares choice over analyzers and rounds, solution record, ``sol_`` handshake
``corby_reg_if``          ``reg_clk`` side of the register port
``corby_reg_file``        core-side registers, BIST start check, counters
``corby_mbist``           March C- controller shared by all sixteen macros
``corby_reset_sync``      reset synchronizer of one domain
``corby_sync``            two-flop synchronizer
``corby_clock_gate``      wrapper of the ASAP7 clock gate
========================  ==========================================================================================

SRAMs, clock gates and synchronizers sit behind wrappers. ``corby_ra`` instantiates the banks by name (``u_bank0`` to
``u_bank3``) with collars ``u_map``, ``u_adr``, ``u_scl`` and ``u_rf``, so every macro's instance path names its bank
and kind.

Memories
--------

A bank is one macro of each kind. The word layouts are given here because the testbench injects macro faults by address.

======================  =====  ================  ==========================================================================
macro                   count  size (um)         use
======================  =====  ================  ==========================================================================
``fakeram_256x64``      4      16.72 x 42.00     map RAM. Slot *s* holds the merged fail map of list word *s*
``fakeram7_256x32``     4      8.36 x 42.00      adr RAM. Slot *s* holds {16'b0, must_repair, group[3:0], row[10:0]}
``fakeram7_64x28``      4      14.63 x 6.00      scl RAM. Spare-column fail list, two 14-bit entries {mask[2:0], row[10:0]}
                                                 a word, entry 2w in bits 13:0 of word w and 2w+1 in bits 27:14
``fakeregfile_64x64``   4      8.36 x 28.00      rf. Entry 16k+g holds the merged fail map of spare row k in group g
======================  =====  ================  ==========================================================================

The three ``fakeram`` kinds are single-port. The register file has a write port and a read port, both clocked by
``core_clk``, and is written with a full mask.

Capture owns the filling bank and the sequencer owns the analysing bank, so no macro is shared between them. A main
word merge is a read-modify-write on the single-port map RAM (read, capture, write on three edges). A following hit on
the slot of a pending merge takes the pending merged word by a bypass, never the stale read. Spare-row words merge
through the register file's two ports with the same kind of bypass.

Capture keeps a valid bit for each of the 48 register-file entries of the filling bank, and the close copies them into
the bank's metadata. An invalid entry merges as zero and is never gathered, because the macro keeps whatever an earlier
region, BIST or scan shift left in it.

Read timing is the same for every collar. A read requested in cycle *t* (``ren`` sampled at the edge that ends *t*) is
in the collar's capture flop during cycle *t+2*.

Capture rules
-------------

These rules and the analysis rules below are exact. The reference model (``model/corby_model.tcl``) follows them, the
RTL follows them, and the testbench compares the RTL's solutions with the model's on the same record streams.

Capture handles every accepted record in this order.

1. Region rules come first. If a region is open and the record's tag differs from it or the record carries the
   first-record mark, the open region is closed. The close waits only until the records ahead have left the merge
   pipeline, never for a free bank, so the closed bank joins the analysis queue at once. If no region is open, one is
   opened with this record's tag on the next bank in turn. When that bank is free, the close and the open fall in the
   same cycle. Otherwise the record waits at the head of the intake buffer until the bank is freed. A region opened by
   a record without the mark has its dropped flag set. A well-formed region end then closes the region, so a lone
   region end gives an empty region.
2. A malformed record (rules in the interface notes) is dropped, counted and sets the open region's dropped flag.
   Nothing else happens, so a malformed region end leaves its region open.
3. A main word (row *R*, group *g*, map *M*) looks up (*R*, *g*) in the CAM. The old map is the slot's merged map, or
   zero on a miss, and the added bits are ``M & ~old``. For each added bit *b*, in ascending order, column
   *c* = (*g*, *b*) is skipped if it is already must-repair. Otherwise, if its count of distinct failing rows is 3, it
   becomes must-repair, and if not, its count is raised by one. If the region would then hold more than three
   must-repair columns it is unrepairable and the new ones are not kept. Otherwise they are appended in ascending bit
   order.
4. On a hit the merged map ``old | M`` is written with ``must_repair = popcount(merged) > 3``. On a miss, a word with
   no failing bit outside the must-repair columns of its group (after this word's update) is not stored. Otherwise,
   if 256 words are stored, the overflow flag is set and the word is dropped. Otherwise the word takes the next slot
   with ``must_repair = popcount(M) > 3``. A word dropped at overflow is not entered in the CAM, so a repeat of it
   misses again and raises the column counts again. This can turn an overflowed region into an unrepairable one.
5. A spare-row word (spare row *k*, group *g*, map *M*) merges into rf entry *e* = 16k + g, reading the old entry as
   zero when it is invalid. The entry is then valid. The spare row's failing-bit total is raised by the number of
   added bits, and a total above 3 makes spare row *k* unusable.
6. A spare-column record for DUT row *R* with mask *m* (map bit 3 clear) is handled bit by bit, *j* ascending over the
   set bits of *m*. If *R* is already one of spare column *j*'s distinct failing rows, nothing happens. Otherwise, if
   column *j* is unusable or already has three rows, it becomes unusable. Otherwise *R* joins its rows and bit *j* is
   set in a new mask. A non-zero new mask appends the list entry {new mask, *R*} to the scl RAM.
7. A spare-column record with map bit 3 set names spare row *k* (the row field), and its mask bits *j* set the failing
   crossings of spare row *k* and spare column *j*.
8. A well-formed region end closes the region. At the close the region's metadata goes to its bank and the bank joins
   the analysis queue, which is served in region order. From revision 2, a close by the mark or the tag (rule 1) also
   sets the dropped flag in the metadata, and signals the register file to set STATUS bit 5.

Capture holds the state of the region being filled in one set of registers, which the four banks share. Every close
and every core reset clears it, so each region opens with the following state:

- no CAM entry valid, a stored word count of zero and the overflow flag clear
- every column count at zero, no must-repair column and the unrepairable flag clear
- every register-file valid bit clear and every spare-row failing-bit total at zero
- no spare-column failing row, no unusable spare column, no failing crossing and an scl entry count of zero

The tag and the dropped flag are loaded by the record that opens the region. The close copies the state into the
bank's metadata, which the sequencer reads when it takes the bank. The macros themselves are never cleared. The
sequencer reads only the slots below the stored word count, the scl entries below their count and the valid
register-file entries, so nothing that an earlier region, BIST or scan shift left in a macro is read.

A word with more than three failing bits is must-repair because three spare columns can never cover it. A column
with four failing rows is must-repair because three spare rows can never cover it. The two unusable rules are exact
for the same reason, because such a spare line could only be used with more than three spares of the other kind. The
distinct-row counts are 2 bits for each of the 1,024 columns and three rows for each spare column, so one failing bit
line costs three list slots, and repeats of one spare-column fail cost nothing.

A region that can be repaired never fills the list. Its stored words lie in at most three replaced rows (48 words) or
have all their failing bits in at most three replaced columns, and each such column takes at most three stored words
before it becomes must-repair and filters the rest. That is at most 57 words, so an overflow is only ever reported for
a region that is beyond repair anyway.

Analysis rules
--------------

A bank whose capture found it unrepairable goes to the selector without analysis (status 1). Else a bank that
overflowed goes there with status 2. Every other bank is analysed in one or two rounds.

Gather
~~~~~~

Once for each bank the sequencer builds two lists of the faults of usable spare lines, each at most nine entries long.
A usable spare line has at most three faults, so the gather reads at most nine register-file entries and five scl
words, in parallel, and takes at most about 46 cycles.

- ``U_C``, columns that a used spare row forces. For each usable spare row *k* and each group *g* whose entry 16k+g is
  valid, in ascending entry order 16k+g, each set bit *b* of the entry, in ascending order, merges column (*g*, *b*)
  into ``U_C`` with mask bit *k*, or appends it.
- ``U_R``, rows that a used spare column forces. For each scl list entry in order and each bit *j* of its mask in
  ascending order with spare column *j* usable, DUT row *R* merges into ``U_R`` with mask bit *j*, or is appended.

The sequencer keeps one pair of lists, and the selector reads them again while it forms the solution after the last
round. The sequencer therefore takes the next bank from the queue only once the selector is free, which is at the first
edge after the solution ahead has moved on the solution port. The next bank's gather starts there. While a solution
waits on a stalled port, no other bank is analysed.

A subset *s* = {Sc[2:0], Sr[2:0]} of physical spares is allowed when it uses no unusable spare row or column and no
failing crossing of a spare row in Sr with a spare column in Sc.

Orders and rounds
~~~~~~~~~~~~~~~~~

The 20 orders are the sequences of three R and three C in lexicographic order, R before C, so order 0 is RRRCCC,
order 1 is RRCRCC and order 19 is CCCRRR. There are ceil(20 / ANALYZERS) rounds. In round *r* analyzer *i* runs order
r * ANALYZERS + i, and an analyzer whose order number is 20 or more is idle for that round (clock-gated and never
successful). With 20 analyzers there is one round, and with 10 to 19 there are two.

An analyzer starts a round with no rows (``RR``), the must-repair columns as its columns (``CC``), no steps used and no
failure.

Pass 1
~~~~~~

The sequencer streams the stored words in slot order. An analyzer that has failed ignores them. For each word (*R*,
*g*, *M*, must-repair flag) it computes the uncovered bits ``U = M`` less the bits whose columns (*g*, *b*) are in
``CC``, and does exactly one of the following.

- The word is covered (*R* is in ``RR``) or ``U`` is zero. Nothing happens.
- The word is must-repair. *R* takes a row slot without using an order step, or the analyzer fails if all three are
  taken.
- All six steps are used. The analyzer fails.
- Otherwise the next step of its order decides. R gives *R* a row slot, or fails if none is left. C gives a column
  slot to every bit of ``U`` in ascending bit order as one step, or fails if ``|CC| + popcount(U)`` would exceed 3.

A C step settles a multi-bit word at once, which is the column repair vector of the word-oriented method. Must-repair
rows stay outside the order, so the 20 orders reach every sequence of decisions that a repair with three rows and three
columns can make.

Fault replay pass
~~~~~~~~~~~~~~~~~

``U_R`` and ``U_C`` are streamed once through the same pipeline. Each analyzer marks ``uncovR[i]`` when ``U_R[i]``'s
row is not in ``RR`` and ``uncovC[i]`` when ``U_C[i]``'s column is not in ``CC``.

Subset evaluation
~~~~~~~~~~~~~~~~~

The sequencer then broadcasts all 64 subsets, one a cycle, in the order *s* = 8 Sc + Sr from 0 to 63, each with its
allowed bit and its selection vectors. For subset *s*:

- ``nR = popcount(Sr)``, ``nC = popcount(Sc)``
- ``selR[i]`` is set when ``U_R[i]``'s mask meets Sc, ``selC[i]`` when ``U_C[i]``'s mask meets Sr
- *s* is valid for an analyzer that has not failed when *s* is allowed,
  ``|RR| + popcount(uncovR & selR) == nR`` and ``|CC| + popcount(uncovC & selC) == nC``

The analyzer keeps the first valid subset of least cost ``nR + nC``, so a later subset replaces it only when it is
strictly cheaper. A used spare row that is faulty forces the columns of its failing bits, and a used spare column that
is faulty forces the rows of its failing cells. The equality counts those forced lines against the spares of the
subset. Every subset is tried, so the binding of DUT lines to physical spares is exact.

Selection and solution
~~~~~~~~~~~~~~~~~~~~~~

Among the successful analyzers of all rounds the selector takes the least cost, ties going to the lower order index.
No successful analyzer gives status 1 (unrepairable). For status 0 the rows are ``RR`` in slot order followed by
``U_R[i]``'s rows for ascending *i* with ``uncovR[i]`` and ``selR[i]``. They go to the set bits of Sr in ascending
spare index. Columns are built in the same way from ``CC`` and ``U_C`` and go to the set bits of Sc.

Example
~~~~~~~

The only spare fault is the crossing of spare row 0 and spare column 0. Row 100 has one word with four failing bits
(must-repair) and column (5, 17) fails in rows 1 to 4 (must-repair). Every analyzer ends pass 1 with ``RR = [100]`` and
``CC = [(5, 17)]``. The subset with Sr = {0} and Sc = {0} (*s* = 9) is not allowed. The first valid subset of cost 2
is Sr = {1}, Sc = {0} (*s* = 10), so the solution puts spare row 1 on row 100 and spare column 0 on (5, 17). This is
the directed case ``crossing_example``.

Limit of the method
~~~~~~~~~~~~~~~~~~~

The search is exact for every region that does not overflow. For any optimum repair, take R at each stored word whose
row is in the repair and C at the others. That uses at most three R and three C steps, so it is a prefix of one of the
20 orders, and the analyzer that runs it ends pass 1 with rows and columns that the optimum also uses. A C step that
takes every uncovered bit of a word loses nothing, because a word whose row is not replaced needs all its columns. A
line that a faulty spare forces and that pass 1 already took for a main fail is found covered by the fault replay and
is not counted twice (directed case ``extra_row_also_covers_main_fail``, where spare column 0 forces row 500, which
also repairs the fail at (500, 2, 1)). The must-repair and unusable rules only remove choices that no repair can
make, and all 64 subsets are tried.

The one departure from the optimum is the list size. A 257th distinct word gives status 2 without analysis (directed
case ``overflow``). By the count under Capture rules such a region can never be repaired, so the status names the
cause instead of hiding a repair. Because a word dropped at overflow misses again on a repeat, its bits can raise a
fourth must-repair column, and the status then becomes 1 (directed case ``overflow_then_merges_make_four_columns``).

We checked the model against an exhaustive optimum on small random regions with random spare faults and crossings.
The design review notes give what was run.

Cycle budgets
-------------

List read to decision
~~~~~~~~~~~~~~~~~~~~~

An analyzer's cover state must be updated in one cycle, because it decides how the next record is treated. The input
stage compares the record with the held rows and columns and with the entry that the previous record may add, so the
decision stage holds only the uncovered-bit count, the order step and the state write. From a list read to a decision
in every analyzer takes six cycles, counting the macro read and its capture flop.

=====  ====================================================================================
cycle  stage
=====  ====================================================================================
1      sequencer address through the collar mux, sampled by the macro
2      macro read into the collar's capture flop
3      bank select into stage A at the hub, one copy for each leg (``corby_broadcast``)
4      analyzer input register, up to about 180 um from the hub through a buffer tree
5      compare with the cover state and the bypass of the previous record
6      decision and state update
=====  ====================================================================================

The BIST muxes sit on the macro inputs in cycle 1, so the table holds with the collars in place. The ASAP7 macro
timing is a typical-corner view only, so the paths into and out of the macros carry a 10% derate, and their slack
figures are estimates.

Region time
~~~~~~~~~~~

The requirement is at most 2,100 cycles a round, counted from the region end's handshake to ``sol_valid`` for the worst
region, with the solution port ready and no region queued ahead. A region closed by the next region's first record (a
mark or a tag change) has no region end, and it is timed from the handshake of that record. With 20 analyzers a region
takes one round, so 2,100 cycles in all, and with 10 to 19 it takes two, so 4,200. The estimate below follows the
sequencer's schedule for a full region (256 words, nine entries in each fault list). Records go out one a cycle with no
gap between the phases of a round.

=========================================  ==============  ==============  ==============
step                                       20 analyzers    19 analyzers    10 analyzers
=========================================  ==============  ==============  ==============
close and queue take after the region end  about 8         about 8         about 8
gather (once a bank)                       at most 46      at most 46      at most 46
start, words, faults, subsets, end         340             2 x 340         2 x 340
pipeline to the round's end                7               2 x 7           2 x 7
selection (ANALYZERS + 5)                  25              2 x 24          2 x 15
wait before the second round's start                       1               1
total                                      about 426       about 797       about 779
per round                                  about 426       about 399       about 390
=========================================  ==============  ==============  ==============

The margin of almost five times a round covers the deeper pipelines that closure may need. The testbench times every
region of the workload run from its region end's handshake to the hand-over of its solution, with the solution port
ready. A region that was queued behind another is timed from the hand-over of the solution ahead of it instead. It
reports the worst (``FIGURE region_cycles``) and reads the analyzer count from the ID register (``FIGURE analyzers``),
and sign-off divides the first by the rounds. The measured figure is still to be filled in by the workload run.

BIST time
~~~~~~~~~

March C- is {up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0}, ten operations on each of 256 addresses, one
a cycle, with one address counter for all macros. The 64-word macros take part for addresses below 64 and ignore the
rest. The count runs from the write that starts BIST to the acknowledge of the first status read that shows done.

=============================================================  ====================
step                                                           core cycles
=============================================================  ====================
start write sampled on ``reg_clk`` and served in the core       about 10
accepted start to bist_done (2,560 operations, 4 to drain)      2,564
one status read that just misses done                           about 45
the status read that shows done                                 about 45
total                                                           about 2,660
=============================================================  ====================

The requirement is 3,000 cycles. ``FIGURE bist_cycles`` from the bist run of the testbench replaces this estimate, and
is still to be filled in.

Clocks
------

``core_clk`` (850 MHz) clocks everything but the register front end. It enters on the south edge below the L's
centroid, where its tree is rooted, so that both legs are reached with similar delay. Each macro clock pin has a buffer
of its own, branched beside the leaf that drives the macro's capture flops, so the macro and its capture flop see
about the same insertion delay. On the first clock tree the macro pins arrived 8 to 26 ps after their capture flops.

``reg_clk`` (200 MHz) clocks only ``corby_reg_if``, a small tree at the register front end on the south edge. It is
asynchronous to ``core_clk``. Three signals cross between the domains: the request level into ``core_clk`` and the
acknowledge level back, each through a two-flop synchronizer, and the request fields and read data, which are
qualified by those levels and held stable while they are high. Every crossing path is bounded to one core period
(1.176 ns).

Clock gates (ASAP7 ``ICGx1`` behind ``corby_clock_gate``, test enable on ``scan_en``) stop idle analyzers, each CAM
entry, each group of column counts and the BIST engine. They all open during core reset, because every reset is
synchronous, so ``core_clk`` must run while the reset is asserted. In shift mode both clocks run at 100 MHz from the
tester.

Resets
------

Each domain has its own reset pin, active low. ``corby_reset_sync`` registers it on assertion and on release, so the
internal reset (``core_reset``, ``reg_reset``, active high) follows the pin two edges of its own clock later. Every flop
that has a reset uses it synchronously, because ASAP7's scan flops have no asynchronous reset. Datapath registers
have no reset. In test mode (``test_mode`` high) the synchronizer is bypassed and the reset is the inverted pin.

The handshake outputs of each port (``fail_ready``, ``sol_valid``, ``reg_ack``) are gated by their domain's
registered reset, so they change only after a clock edge and no port accepts a transfer while the logic behind it is
in reset. The behaviour of each reset alone is given in the interface notes.

The synchronizer flops have no reset of their own. At power-up they hold no known value until the pin has been
sampled at two edges, and neither do the three handshake outputs. We keep it that way and do not set the
synchronizers asynchronously from the pin, because that path would let a reset drop an output between clock edges
again. The interface notes therefore ask the partners to keep their handshakes idle through those two edges.

The core logic needs its internal reset high at two edges at least. Two things clear one edge behind the reset:

- the stage A registers of ``corby_broadcast``, which have no reset and take the sequencer's cleared valid bit, so the
  analyzers must still be in reset when a stale record leaves stage A
- the BIST fail flags of the collars, which are cleared by a registered copy of the reset (``bist_clear``), so a
  register read served in the first cycle after a one-edge reset would return the old BIST_FAIL

A pin held low for three periods of its clock spans three rising edges, and at most one of them can fall inside the
synchronizer's setup and hold window, so at least two sample it cleanly whatever its phase. That is the minimum width
given in the interface notes. The register side would work with one edge, and the same rule is kept for both pins.

Floorplan
---------

Area
~~~~

We sized the block from a first estimate of its cells, which the trial synthesis then replaced.

=================================  ====================  ==================
item                               count                 area (um2)
=================================  ====================  ==================
scan flops at about 0.36 um2       about 10,000          about 3,600
gates at about 0.095 um2           about 40,000          about 3,800
``fakeram_256x64``                 4 x 702.24            2,809
``fakeram7_256x32``                4 x 351.12            1,404
``fakeram7_64x28``                 4 x 87.78             351
``fakeregfile_64x64``              4 x 234.08            936
total                                                    about 12,900
=================================  ====================  ==================

At 54% utilization the L needs 12,900 / 0.54, about 24,000 um2. The L is the bounding box less its northeast quarter,
so the box is 24,000 / 0.75 = 32,000 um2, a square of about 179 um. The macros set a floor of their own, because the
west leg stacks two banks above the hub. That needs a half side of 2 x 42 um of RAM, a 2 um halo and a 2 um gap, so 88
um, and a core of at least 176 um plus a margin of four rows (1.08 um) each side. The floorplan script computes the L
from the synthesized cell and macro area at 54% and takes the larger of the two. We start at about 180 by 180 um. The
2,048 flops of the column counts and the 256-entry CAM are the largest fixed blocks, so the trial may set ANALYZERS
below 20 to stay inside the L.

The first full synthesis gave 54,270 cells at ANALYZERS = 10 and 76,804 at 20, about 2,260 cells an analyzer, with
13,164 registers at 10 against the 10,000 estimated. The CAM (256 keys of 15 bits and their valid bits) and the column
counts (2,048 flops) alone hold about 6,100 of them, whatever the analyzer count. The first floorplan run at 10, with
flops counted at the size of their scan twins, measured 9,051 um2 of cells and 5,501 um2 of macros, so an L of 26,948
um2 in a box of 192.24 um.

Regions
~~~~~~~

The northeast quarter of the box belongs to the pin-electronics timing generator. It holds no rows, straps, pins or
wires of ours. The other three quarters are the southwest hub and the two legs.

================================================  ==============================================================
region                                            contents
================================================  ==============================================================
southwest quarter, west half                      capture and CAM, behind the fail pins
concave corner                                    sequencer, bank select, stage A
west leg, east side against the inner edge        banks 2 and 3
south leg, north side against the inner edge      banks 0 and 1
next to each bank                                 its scl RAM and register file
west leg west of its banks, south leg south of    analyzers, half in each leg
its banks
south edge, east part                             selector and ``sol_`` output registers
south edge, west part                             register front end, register file, BIST controller
================================================  ==============================================================

In the west leg banks 2 and 3 stand one above the other against the inner edge. In the south leg banks 0 and 1 stand
side by side against the inner edge, bank 0 next to the hub. A bank's map RAM (mirrored) and adr RAM face each other
across a 10 um channel that holds the collars and capture flops of all four of its macros. The ``fakeram`` pins lie on
one vertical edge on M4, so macros are placed R0 or MY only. Rows stop 2 um short of every macro. Analyzers 0 to
ANALYZERS/2 - 1 take one copy of stage A (``rec_leg0``) and the rest take the other (``rec_leg1``), so that each copy
drives the half of the analyzers in one leg. The scripts find every object by query.

Pins
~~~~

No pin lies within 4 um of a corner of the L, and none on the two inner edges.

=================================  ======  =====  ==========================================================
ports                              count   layer  place
=================================  ======  =====  ==========================================================
``fail_data``, ``fail_valid``,     98      M4     west edge of the hub, ``fail_data`` bit 0 lowest, then
``fail_ready``                                    ``fail_valid`` and ``fail_ready``
``reg_``                           83      M5     south edge, from the west corner to 6 um short of the
                                                  centroid
``reg_clk``, ``reg_rst_n``,        3       M5     south edge, just west of the centroid
``core_rst_n``
``core_clk``                       1       M5     south edge, below the L's centroid (5/12 of the box)
``sol_``                           82      M5     south edge of the south leg
``scan_in``, ``scan_out`` 0 to 5,  14      M5     north edge of the west leg
``scan_en``, ``test_mode``
``scan_in``, ``scan_out`` 6 to 11  12      M4     east edge of the south leg
=================================  ======  =====  ==========================================================

At a box of 180 um the west pins get about 0.84 um each and the register pins about 0.8 um, far above the routing
pitch of M4 (48 nm) and M5 (48 nm).

Power
-----

Signals route up to M7. M8 and M9 belong to the chip top, so our grid ends on M7, whose straps are the block's supply
pins. M1 rails, M5 and M6 straps and a grid of M5 over each macro's M4 pins complete it.

IR budget
~~~~~~~~~

=============================================  ==============================
item                                           figure
=============================================  ==============================
eight 256-word macros at 4 mW                  32 mW
eight 64-word macros at 2 mW                   16 mW
logic and clock tree (budget)                  30 mW
total                                          78 mW
current a rail at 0.63 V                       about 124 mA
limit, 3% of 0.63 V                            18.9 mV a rail
=============================================  ==============================

The macro figures are the stated ones with every macro active, which only BIST does. In function two banks are busy at
a time. The logic figure is our budget until the workload run's power figure replaces it. Spread over the L the load
averages about 5 uA/um2, and over a 256-word macro about 9 uA/um2.

The grid has M7 straps 0.544 um wide every 10.8 um, M6 straps every 2.7 um, M5 straps every 5.4 um (every 1.35 um
over the macros), and M1 and M2 rails on every row.
We assume that the top's M8 straps cross our M7 straps every 20 um and feed them at each crossing. With the kit's M7
wire resistance of about 0.4 ohm a square (0.74 ohm/um at that width) and 9 uA/um2, a strap carries about 97 uA for
each um of its length and drops j r L^2 / 8, about 3.6 mV, midway between two feeds. That leaves about 15 mV for M6,
M5, the rails and the vias. The first sign-off run (``r07``) measured 3.33% at the 64x28 macros, which a single M6
pair crossed, so the M6 pitch was halved and the macro M5 straps made four times denser. The drop in the sign-off
run named in the README replaces these estimates. The assumption is passed to the
chip integrator with the hand-off, and the IR analysis feeds the rails at those points. The drop in the top's own M8
and M9 adds to ours and comes out of the chip's budget, not this one.

Spare cells and design revision
-------------------------------

Release 1.3 carries groups of spare cells, placed and fixed before the standard cells, so that a small change of
function can be wired from them in metal alone. Its design revision (ID bits 15:12) comes from tie cells that such a
change can reconnect. Releases 1.0 to 1.2 carry neither. The values below are set in ``spares/settings.tcl`` and placed
by ``flow/spares.tcl``.

Spare groups
~~~~~~~~~~~~

The 1.1 insertion (a 32-bit counter, its event flop and one more read-mux input) took 229 cells: 33 scan flops, 55
inverters, about 80 two-input AND, OR and NOR gates, 20 OA211 and a few AO33, XOR and buffers. A group holds the
kinds such a change uses, with two of the commonest, in the RVT cells that most of the block uses:

==================================  =====  ====================================================
cell                                count  tied to
==================================  =====  ====================================================
``SDFHx1`` scan flop                2      D low; CLK on ``core_clk``, SE on ``scan_en``, SI in a chain
``INVx1``, ``INVx3``                2, 1   low
``BUFx2``, ``BUFx4``                1, 1   low
``NAND2x1``, ``NAND3x1``            2, 1   high
``NOR2x1``, ``NOR3x1``              2, 1   low
``AOI21x1``, ``AOI22x1``            1, 1   high
``OAI21x1``, ``OAI22x1``            1, 1   low
``XOR2x1``, ``XNOR2x1``             1, 1   low
``AO22x1``                          1      low (with a spare inverter on its select, the 2:1 mux the library lacks)
``TIEHIx1``, ``TIELOx1``            1, 1   the group's two tie nets
==================================  =====  ====================================================

Every spare data input (the flops' D among them) is on one of its group's tie nets (``spare_gNN_high`` or
``spare_gNN_low``), NAND and AOI inputs high and the rest low, so the high tie drives 14 of the group's 43 data inputs
and the low tie 29. The flops' CLK, SE and SI are on the clock tree, the scan enable and the chain. Outputs are open,
except the flops' QN, which drives the next scan input, on some links through a hold buffer. Cells are named
``spare_gNN_KIND_I``, and the gates, ties and tie nets are held from every repair, resize and buffer removal. The
spare flops are left free of that hold, because the tree builder stops on a held sink, and the spare check finds them
by name and master afterwards.

Spare flops sit on ``core_clk`` from the start, so they are sinks of its tree and links of the 12 chains (stitched by
place with the rest). A flop taken into use then adds no clock sink and leaves the chains as they are. Register reads
are served on ``core_clk`` (``u_reg_file``), and the ``reg_clk`` side holds only the request and read-data registers
and the handshake synchronizers, 59 flops whose function the four-phase handshake fixes, so we give ``reg_clk`` no
spares. A change there needs base layers. A ``core_clk`` spare flop moved onto ``reg_clk`` in metal does not serve,
because it stays in a ``core_clk`` chain, and the 170 ps between the two trees' insertion at SS would break hold on
its scan link, which is why chain 0 has its lockup latch.

Grid
~~~~

Forty groups stand on a grid with a pitch of 26 um over 1.3's core (182.52 um square, 1.0's), seven lines each way
from 13 um inside the core's corner to 13.5 um short of its far edges, over the box less its northeast quarter. Eight
more go where a change of function is likeliest, two for each of the register file (``u_reg_file``, whose read path
serves the register port), the selector, the sequencer and capture. A placement without timing finds where each of
these units lands, and its flops are cut into two halves along the unit's longer side, one group at the centre of each
half. That gives 48 groups, 1,056 cells, about 2% of the placed cells. Each cell takes the nearest free site to its
group's point and keeps 6 um from every macro. This keeps the spares out of the 10 um channels between a bank's RAMs,
whose 6 um of rows hold the bank's collars and capture flops. The congestion report of 1.0's global route lists 22
overflowing gcells, every one within 6 um of a macro and 20 of them in bank 0's channel beside its address RAM and
register file, so that band is where spares would crowd the wiring most.

On an open grid of 26 um no standard cell is farther than 26 / sqrt(2) = 18.4 um from a group, and the 95th percentile
of that distance is 15.6 um. At the core's outer corners the nearest point lies 18.7 um away, and a group's 22 cells
spread over a few micrometres, which adds to the distance of each kind. The macros and the 6 um clearance push the
groups near the banks away from their points, and the cells of the west leg's bank channel are the farthest. That
figure is measured, not derived: 43.9 um in the first layout with the groups placed as intended (r20), with a 95th
percentile of 15.5 um. The bounds leave about 4 um and 2.5 um over those figures. The spare check
(``checks/spare_check.py``, ``make spares-check``) reads the routed DEF. For every kind it takes the distance from
each standard cell to the nearest spare of that kind and fails above 48 um at worst or 18 um at the 95th percentile.
It also fails on a group without its full mix, a spare that is not fixed, an input off its tie net, an output in use,
or a revision other than the one expected. After a change that takes spares into use it reads the list of spares in
use that the change's stage writes (``--used``). A listed spare is held to its group, master and fixed place alone,
and a listed spare that is still on its ties fails, as does a used spare left off the list. The distance bounds are
then measured on the remaining stock.

The stock serves small changes, a few flops and some tens of gates near one unit. The targeted groups and the grid
groups within 48 um of the register file hold about 16 flops. A change of the 1.1 insertion's size (33 flops and
some 200 gates) would need 17 groups spread over a third of the L, resynthesized onto the spare kinds, with its carry
chains timed across the hops between groups, so such a change takes base layers.

Design revision
~~~~~~~~~~~~~~~

``corby_revision`` (``u_reg_file.u_revision``) holds a ``TIEHIx1`` (``g_bit[N].u_high``) and a ``TIELOx1``
(``g_bit[N].u_low``) for each of ID bits 15:12. A bit's net leaves the cell of its value, and the other cell stays
with its output on a net of its own, so a metal change can move the bit's net to it without adding, moving or removing
a cell. Its parameter ``VALUE`` is 1 in release 1.3.

Synthesis keeps all eight cells as they are written (they are held by name), so the bits reach the read mux as nets
from tie cells instead of constants folded into it. The layout holds them like the spares. The equivalence checks
read the same kit cells in the RTL and the netlist, so they see each bit as the constant of the cell that drives it,
and the unused cell, which drives nothing, lies outside every compared cone. A metal change of the revision must
come with the RTL's ``VALUE`` changed to match, and the checks then prove the pair equal again.

The timer takes a tie cell's output as a constant, so a sign-off times no path through the revision's read-mux
terms whose bit reads 0 (bits 13 to 15 in 1.3, bits 12, 14 and 15 in 1.4). A change that sets such a bit opens those paths, and the rehearsal that set
bit 13 (r22) found a shift-mode hold path into ``rdata[13]`` at +5.6 ps, under the flow's 10 ps margin. A change of
the revision is therefore timed again with its change, and a spare buffer on that branch can restore the margin in
metal alone.

Release 1.4
~~~~~~~~~~~

Release 1.4 is the first change made this way. Its RTL is 1.3's with ``rev2/rtl.patch``: capture ORs
``close_needed`` into the dropped bit of the metadata that a close copies to its bank, and signals ``end_lost``
(``close && close_needed``) to the register file, which keeps ``end_lost_seen`` for STATUS bit 5 and reads revision
2. The layout is one stage, ``rev2/metal_eco.tcl``, on 1.3's routed database. It finds every net it needs by structure
(the AND2 that makes ``close_needed`` from ``region_open`` and the AO21 of the mark and tag terms, the AND3 that makes
the close and feeds the wipe, the four AO32 gates that load the dropped bit of each bank's metadata, the STATUS select
and the service and read value of ``rdata[5]``), and wires these spares:

==========================  ==============  ==========================================================================
group                       cells           function
==========================  ==============  ==========================================================================
``spare_g09`` (capture)     2 NAND2, INV    metadata dropped bit = NAND2(!dropped, !close_needed), and the lost-end
                                            signal = INV(NAND2(close, close_needed)), on the close before its reset
                                            gate
``spare_g40`` (reg file)    SDFHx1, INV,    ``end_lost_seen``: next = NOR2(AOI21(seen, NAND3(select, service,
                            NAND3, AOI21,   !write), lost), reset); STATUS bit 5 = AO22(select, seen, old value, high)
                            NOR2, AO22
``spare_g40``               BUFx2           delay ahead of ``rdata[13]``'s data pin
==========================  ==============  ==========================================================================

The lost-end net can pulse in the first cycle of a core reset, where the RTL's ``end_lost`` cannot, because it is
taken from the close ahead of its reset gate. The flag's NOR2 takes the reset, so nothing sees it, but a later change
that taps the net must gate it. The flag's reset is the core reset at the bypass mux's output, the root of the reset
tree, and that branch delays the rest of the tree (see the integration notes). A later change takes a copy near a
leaf. The revision's tie cells of bits 12 and 13 swap their nets, as in the rehearsal. Setting ID bit 13 opens the
shift-mode hold path from the address into ``rdata[13]`` that r22 found at +5.6 ps, and the spare buffer puts it back
above the flow's 10 ps margin. No cell is added, moved, resized or removed, fill included, so every layer below the
lowest rerouted metal keeps 1.3's masks. The stage writes the spares it used to ``spares_used.txt``, which the spare
check reads, and the spare flop's register to ``spare_registers.txt``, by which the paired equivalence proof renames
the flop to ``u_reg_file.end_lost_seen``. The spare flop keeps its place in its scan chain and its clock leaf.

Release 1.5, the compact derivative
-----------------------------------

Release 1.5 is release 1.4's function (revision 2, ``ANALYZERS`` = 11) laid out afresh at 850 MHz in a smaller L.
It is not a drop-in for 1.4, because its outline, pin places and LEF change. Its sources are 1.4's (1.3's with
``rev2/rtl.patch``), and its stages are 1.0's with the settings in ``compact/settings.tcl``.

Box
~~~

The box is the target: at most 29,000 um2. The floorplan takes the half side of the core as its setting instead of
sizing the box from a utilization. With the four-row margin (1.08 um) each side and rows of 0.27 um, 311 rows give a
half side of 83.97 um, a die of 170.10 um and a box of 28,934 um2. A 312th row would give 29,118 um2. The L's core is
3 x 83.97^2 = 21,153 um2.

Utilization is then a figure, not a target. By the floorplan script's measure (synthesized cells at their scan
twins' size and the macros, over the L's core) it is 63.8%, against 54% for 1.0. By the floorplan check's measure on
the placed DEF (placed cells, taps and spares included, over the core less the die's northeast quarter) it is 66.3%,
against 55.7% for 1.0 and 56.4% for 1.3 by the same measure. The README reports the second.

Macros
~~~~~~

1.0's west leg stacks two banks above the hub, which needs a half side of 88 um. In 1.5 each leg holds two banks side
by side, each bank 35.08 um wide (map RAM, 10 um channel, address RAM) and 72 um tall with its register file and
spare-column RAM. A bank's four macros face one channel, which holds their collars and capture flops. The big RAMs
stand next to the concave corner, where stage A and the sequencer sit, so the record path of cycles 1 to 3 (sequencer
address, macro read, bank select into stage A) stays short in both legs.

=====================  ==========================================================================================
leg                    placement (x and y in um, lower left)
=====================  ==========================================================================================
west, bank 2           against the inner edge: address RAM R0 at 74.69, 87.07, map RAM MY at 47.97, 87.07;
                       register file R0 above the address RAM (74.69, 131.09), spare-column RAM MY above the
                       map RAM (50.06, 131.09)
west, bank 3           the same 37.08 um further west: address RAM 37.61, map RAM 10.89
south, bank 0          next to the hub, mirrored: address RAM MY at 87.05, 41.09, map RAM R0 at 105.41, 41.09;
                       spare-column RAM R0 under the map RAM (105.41, 33.07); register file MY in the hub's
                       southeast corner on the core's south edge (74.69, 1.10)
south, bank 1          as in 1.0: map RAM MY at 124.13, 41.09, address RAM R0 at 150.85, 41.09; register file R0
                       under the address RAM (150.85, 11.09), spare-column RAM MY under the map RAM (126.22, 33.07)
=====================  ==========================================================================================

Every channel of the west leg opens straight into the hub below it. In the south leg the channels run north to south,
so the hub's wires to bank 1 cross bank 0. With both south banks placed as in 1.0, the only room for M2 to M4 under
them was the 10 um strip along the south edge, and global routing overflowed there (floorplan trials in run ``r26``).
Bank 0 is therefore the mirror image of bank 1, so the two map RAMs stand together with only their 6 um spare-column
RAMs under them, which leaves a band of rows 22 um high under both for the way to bank 1. Bank 0's register file
stands in the hub's southeast corner with its pins towards the channel's mouth, 12 um away, so that the way enters the
leg under bank 0's address RAM through a gap 40 um high. Its collar and capture flops are the only ones of a bank
outside the channel, in that gap. Global routing overflowed by 306 tracks with 1.0's south leg, 122 with bank 0
mirrored, 49 with its register file on the south edge under the address RAM, and 21 with it in the hub's corner.

Pins
~~~~

Pins keep 1.0's edges, layers and order. The comparators abut the west edge, so the ``fail_`` pins keep 1.0's pitch
of 0.8695 um, and the column runs 3.3 um past the middle, up the west leg's edge. The places below are the routed
layout's, on the pin tracks.

=================================  =====  ==========================================================  =========
ports                              count  place (um along the edge)                                   pitch (um)
=================================  =====  ==========================================================  =========
``fail_data``, ``fail_valid``,     98     west edge, 4.04 to 88.38, ``fail_data`` bit 0 lowest        0.869
``fail_ready``
``reg_``                           83     south edge, 4.04 to 64.86                                   0.742
``reg_clk``, ``reg_rst_n``,        3      south edge, 66.88 to 69.85                                  1.488
``core_rst_n``
``core_clk``                       1      south edge, 70.86 (5/12 of the box)
``sol_``                           82     south edge, 89.10 to 166.04                                 0.950
``scan_in``, ``scan_out`` 0 to 5,  14     north edge of the west leg, 4.04 to 80.99                   5.919
``scan_en``, ``test_mode``
``scan_in``, ``scan_out`` 6 to 11  12     east edge of the south leg, 4.04 to 80.99                   6.995
=================================  =====  ==========================================================  =========

The corner keep-out is 4.044 um, the first track past 4 um on M4 and M5, so that no pin shape comes within 4 um of a
corner of the L (1.0's pins stand at 3.996 um, 4 nm inside). The tightest pitch, 0.742 um on M5, is still over 15
routing tracks.

Spare cells
~~~~~~~~~~~

1.5 keeps 1.3's group, hot units and distance bounds (48 um worst, 18 um at the 95th percentile). 1.3's fixed 26 um
pitch does not fit a 167.94 um core, so the pitch is derived from the half side. Three lines a half side, each half a
pitch from the middle and from the far edges, give a pitch of 83.97 / 3 = 27.99 um and six lines each way, 27 grid
groups over the L and 35 groups with the eight hot ones. On an open grid no cell is farther than 27.99 / sqrt(2) =
19.8 um from a group, and the 95th percentile is 16.8 um (sampled over the L). Four lines a half side (21.0 um) would
take 56 groups for 12.6 um, which the bounds do not need.

The banks fill most of both legs, so a group whose point falls on a bank lands at the nearest free site. With 1.3's
6 um clearance from every macro none could enter a channel, and the channels' cells then set the 95th percentile at 20
to 21 um (19 to 20 um at 21.0 um pitch). 1.5 keeps 2.5 um, just outside the 2 um halo, and measured 24.0 um at worst
and 16.9 um at the 95th percentile (r27). The revision's eight tie cells are fixed together at the register file's
first group, so either cell of a pair lies a few micrometres from the read mux.

A ``reg_clk`` group of two spare flops and a few gates lets a change on the register port's own side be made in metal
too. It stands at the ``reg_clk`` flops, its flops are clocked by ``reg_clk`` and stitched into chain 0 with the other
``reg_clk`` flops ahead of the lockup latch, and it lies outside the grid's group count and its distance bounds. It is
held instead to its distance from the ``reg_clk`` flops: every cell of the group within 10 um of one. It holds two
SDFHx1, two INVx1, a BUFx2, a NAND2x1, a NOR2x1, an AO22x1 and its own tie pair, and stands at the ``reg_clk`` flop
nearest the centroid of the 59 ``reg_clk`` flops, which lie along the south edge from x 9.7 to 67.6 um.

Revision timing
~~~~~~~~~~~~~~~

The timer would take each revision tie cell's output as a constant and leave untimed the read paths that the other
value opens. ``constraints/revision.sdc`` declares all eight tie outputs and the read-mux inputs on their nets unknown
(``set_logic_dc``), and the layout and sign-off read it in every mode, so the read paths of every revision bit are
timed at either value. ``make compact-revision-timing`` reports those paths from each tie cell, with the bit's net
moved onto the open cell of its pair in the session. A change of the
revision in metal then opens no path that sign-off has not timed.

Power
~~~~~

The grid and its feed points (the top's M8 straps every 20 um) are 1.0's, so each strap's span between feeds is
unchanged, and the drop follows the current density. The same power in an L of 21,153 um2 instead of 24,985 um2 raises
it by 18%, from 1.4's 2.12% (13.4 mV) to about 2.5% (15.8 mV), under the 3% (18.9 mV) a rail that the specification
and sign-off allow. The sign-off run's figure replaces this estimate: 1.88% of 0.70 V (13.1 mV) in r27 and r28,
below 1.4's. In both releases the worst drop is at the scl SRAMs of banks 0 and 1, and the macros draw 95.8 of the
107.7 mW, so the worst point does not follow the standard cells' density; the median drop over the rows'
instances (cells, fillers and taps) rose by half, 0.68 to 1.02 mV, but their worst (6.5 mV) stays below the macros'
(``runs/r28_release_1_5.rst``).

Budgets
~~~~~~~

The RTL is 1.4's, so the decision bound of six cycles from a fail-list read, collars included, the BIST bound of 3,000
cycles and every cycle count above hold as they stand. The smaller L shortens the longest wire of cycle 4, from stage A at the
concave corner to an analyzer input register at a far corner of the L, from about 182 um to about 168 um (Manhattan).

Test
----

Full scan uses 12 chains whose lengths lie within 5% of each other. Flops are swapped for scan flops after the
floorplan and stitched by location after global placement. The ``reg_clk`` flops head chain 0 behind a lockup latch,
so ``scan_in[0]`` is timed on ``reg_clk`` and every other scan port on ``core_clk``. ``test_mode`` bypasses the reset
synchronizers. The RTL has the scan ports, with ``scan_out`` tied low until stitching.

Each macro's read data goes straight into its capture flop, which serves both the function and the BIST comparator,
with no BIST or scan logic between them. The collar muxes sit on macro inputs only. The ``bist`` mode holds the collar
select at BIST (the ``bist_mode`` register of ``u_mbist`` at 1) and ``func`` holds it at function.

Modes
~~~~~

==========  ===================================================================================
mode        clocks and settings
==========  ===================================================================================
func        ``core_clk`` 1.176 ns, ``reg_clk`` 5 ns, collars at function
bist        as func, collars at BIST
shift       both clocks at 10 ns, ``scan_en`` high, ``test_mode`` high
capture     functional periods, ``scan_en`` low, ``test_mode`` high
==========  ===================================================================================

Timing budgets
--------------

=======================================  =================================================================
item                                     figure
=======================================  =================================================================
setup                                    SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty
hold                                     SS and FF, 8 ps uncertainty
``fail_`` ports                          input and output delay 470 ps, driven by BUFx2, 2 fF load
``sol_`` ports                           input and output delay 650 ps, driven by BUFx4, 5 fF load
``reg_`` ports                           input and output delay 2.5 ns, driven by BUFx2, 5 fF load
other ports and shift ports              delay 40% of their clock, driven by BUFx4, 5 fF load
crossings                                one core period (1.176 ns) at most, no hold check
reset pins                               one core period to the synchronizer, no hold check
Vt                                       SLVT at most 28% of cells
macro paths                              10% derate on the typical-only macro view (estimates)
=======================================  =================================================================

The delays are the partner's share, counted from the mean clock arrival at the port registers, and the block keeps
the rest of the period. The ready inputs take the same delays as the data of their interfaces, because each partner
spends that time on its own side. With 35 ps of uncertainty the ``fail_`` paths have 671 ps inside the block and the
``sol_`` paths 491 ps, so both interfaces keep only a mux or a little control logic between port and flop.

Sizing parameter
----------------

``ANALYZERS`` sets the number of analyzers and moves the size more than anything else. We planned 20, one for every
order, and 10 to 19 are accepted at the cost of a second round. After the analyzer compare was reduced to three bit
positions an analyzer costs about 1,000 cells, and the layout repairs add about 15% to the synthesized count. Routed
layouts gave 49,050 placed cells at 10 analyzers, 49,993 at 11 and 53,733 at 13 (runs ``r05`` and ``r06``), so we set
11, the nearest to the planned 50,000. The RTL is frozen at that commit, and a later change needs a reason from a
report, a review or a failing test.

=====================================  ==============================
item                                   value
=====================================  ==============================
``ANALYZERS``                          11
rounds                                 2
RTL-freeze commit                      7d3d7e1
=====================================  ==============================

Figures to be measured
----------------------

Every figure above that is not a requirement is a plan, an estimate or a first trial. These come from runs and are
still open.

=========================================  ==============================================
figure                                     from
=========================================  ==============================================
final cell area, box side, utilization     synthesis and floorplan at RTL freeze
worst region time (``region_cycles``)       workload run of the testbench
BIST time (``bist_cycles``)                 bist run of the testbench
setup and hold slack in each mode           routed timing (macro paths are estimates)
power and static IR drop                    workload activity on the routed block
routed clock insertion delays               clock tree on the routed block
final scan chain lengths                   scan stitching of the frozen design
=========================================  ==============================================
