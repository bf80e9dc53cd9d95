corby-ra interface
==================

These notes give what is seen at the ports and registers of ``corby_ra``, fully enough to verify the block from them.
The block has three functional interfaces. The fail stream brings one record a cycle from the pattern comparators, the
solution port returns one solution a region to the host DMA, and the register port lets the tester controller start
BIST and read status and counters. The first two run on ``core_clk`` and the register port on its own ``reg_clk``.

Ports
-----

=================  ===  =====  ==========  ==============================================================
port               dir  width  clock       note
=================  ===  =====  ==========  ==============================================================
``core_clk``       in   1                  850 MHz
``core_rst_n``     in   1      async       active low, synchronized on assertion and release
``reg_clk``        in   1                  200 MHz, asynchronous to ``core_clk``
``reg_rst_n``      in   1      async       active low, synchronized on assertion and release
``fail_valid``     in   1      core_clk
``fail_ready``     out  1      core_clk    registered, low while ``core_reset`` is high
``fail_data``      in   96     core_clk    fail record
``sol_valid``      out  1      core_clk    registered, low while ``core_reset`` is high
``sol_ready``      in   1      core_clk
``sol_data``       out  80     core_clk    registered solution
``reg_req``        in   1      reg_clk     four-phase request
``reg_we``         in   1      reg_clk     1 write, 0 read
``reg_addr``       in   16     reg_clk     byte address
``reg_wdata``      in   32     reg_clk
``reg_ack``        out  1      reg_clk     registered, low while ``reg_reset`` is high
``reg_rdata``      out  32     reg_clk     registered, valid while ``reg_ack`` is high after a read
``scan_en``        in   1                  shift enable, also the test enable of every clock gate
``scan_in``        in   12                 chain inputs, chain 0 on ``reg_clk``, the others on ``core_clk``
``scan_out``       out  12                 chain outputs, tied low in the RTL
``test_mode``      in   1                  high in shift and capture, bypasses the reset synchronizers
=================  ===  =====  ==========  ==============================================================

``core_reset`` and ``reg_reset`` are the synchronized resets of the two domains. They are active high, and each
follows its pin two edges of its own clock later, on assertion and on release. In the rest of these notes "in reset"
means that the synchronized reset is high. With ``test_mode`` high each reset is the inverted pin.

Fail stream
-----------

A record moves on a rising edge of ``core_clk`` at which ``fail_valid`` and ``fail_ready`` are both high. Once
``fail_valid`` is high it must stay high, with ``fail_data`` unchanged, until the record has moved. ``fail_ready``
comes from a flop and never depends on ``fail_valid`` in the same cycle.

Records enter a two-record intake buffer, and ``fail_ready`` falls when it is full. Most records leave the buffer at
one a cycle. The buffer holds its head record for these:

- one cycle for a main word that merges into a word stored earlier, whose old map must be read from the map RAM,
  unless a main word with the same row and group entered the merge pipeline one to three cycles before it (a cycle
  in which no main or spare-row word entered counts as well). The cycle is lost three cycles after the word entered,
  by the record then at the head. So a run of consecutive hits on one word costs at most one cycle
- a few cycles for a record that closes a region, until the merge pipeline and the map RAM's write queue are empty
  (about 6 in all for a region end, about 7 for a mark or tag change)
- one cycle for a record that opens a region, and until a bank is free
- the whole of BIST

``fail_ready`` is also low while ``core_reset`` is high, and it is high in the first cycle after ``core_reset`` falls.
The source must not rely on any pattern of ``fail_ready``. Solutions depend only on the order of the records, never on
when they move.

Record format
~~~~~~~~~~~~~

=======  ==============================================================================
bits     field
=======  ==============================================================================
63:0     fail map of one word (bit set = failing bit)
67:64    column group
78:68    row
86:79    region tag
88:87    kind: 0 main word, 1 spare-row word, 2 spare-column fails, 3 region end
89       first record of a region
95:90    zero
=======  ==============================================================================

- Main word. Row is the DUT row (0 to 2,047), group and map give the failing bits.
- Spare-row word. Row is the spare row (0 to 2). Group and map give its failing bits in that group.
- Spare-column fails, map bit 3 clear. Row is a DUT row, and map bits 2:0 say which spare columns fail in that row.
  Group and map bits 63:4 are zero.
- Spare-column fails, map bit 3 set. Row is a spare row (0 to 2), and map bits 2:0 say which of its crossings with
  spare columns 0 to 2 fail.
- Region end. It carries no fails, and group, row and map are zero.

The comparators must set bit 89 on the first record of every region. A region whose first record lacks it is flagged
with bit 2 of its solution, so a source that never sets bit 89 gets bit 2 in every solution.

Malformed records
~~~~~~~~~~~~~~~~~

A record is malformed when any of the following holds. A malformed record is dropped, counted in DROPPED and sets
bit 2 of its region's solution. It still takes part in the region rules below, so a malformed record with a new tag or
with bit 89 set closes the open region and opens a new one.

===============  ===================================================================================
kind             malformed when
===============  ===================================================================================
any              bits 95:90 are not zero
0 main           map is zero
1 spare row      row is above 2, or map is zero
2 spare column   group is not zero, map bits 63:4 are not zero, map bits 2:0 are zero, or map bit 3 is
                 set with row above 2
3 region end     map, group or row is not zero
===============  ===================================================================================

A malformed region end does not close its region.

Regions
~~~~~~~

A region is the run of records with one tag, opened by its first record and closed by its region end.

- A record with bit 89 set closes the open region, if there is one, and opens a new region with its own tag.
- A record whose tag differs from the open region's closes that region and opens a new one, with or without bit 89.
- A region that is opened by a record without bit 89 has bit 2 of its solution set. This is how a partial region is
  seen, for example the rest of a region whose first records were lost to a core reset.
- A region end closes its region. A region end that itself opens a region (no region open, or bit 89 set) gives an
  empty region, which is reported as repaired with no spares.
- A region that closes without its region end, because a record with bit 89 or with another tag closed it, is
  analysed like any other. From revision 2 its solution has bit 2 set and STATUS bit 5 is set, because records may
  have been lost with the region end. Up to revision 1 it is not flagged for that.

A record that opens a region needs a free bank. Banks are used in the fixed rotation 0, 1, 2, 3, so the free bank
is the next one in turn. A core reset restarts the rotation, so the first region after it takes bank 0. BIST leaves
the rotation where it was. If the next bank is not free, the record waits at the head of the intake buffer,
``fail_ready`` falls once the buffer is full, and the stream resumes when the bank is freed. Nothing is dropped for
lack of a bank.

A record that closes the open region by its mark or its tag does not wait for a bank. The region closes as soon as the
records ahead have been merged, and its bank is queued for analysis at once. The record then opens its own region in
the same cycle if the next bank is free, and otherwise waits as above.

Solution port
-------------

A solution moves on a rising edge of ``core_clk`` at which ``sol_valid`` and ``sol_ready`` are both high. Once
``sol_valid`` is high it stays high with ``sol_data`` unchanged until the solution has moved, unless a core reset
drops it. There is exactly one solution for every region, in region order, except that a core reset loses the
solutions of every region not yet handed over. ``sol_ready`` may be held low for any time, and the block then stops
taking records once every bank is in use.

Analysis of the next region starts only at the first edge after the solution ahead has moved. While a solution waits
with ``sol_ready`` low, STATUS shows analysis idle (bit 4 clear), the bank of the waiting solution analysing and the
bank of every later closed region full.

Solution format
~~~~~~~~~~~~~~~

=======  ==============================================================================================
bits     field
=======  ==============================================================================================
1:0      status: 0 repaired (zero spares included), 1 unrepairable, 2 fail list overflow
2        a record of this region was dropped as malformed, the region opened without bit 89, or (revision 2 and
         later) the region closed without its region end
10:3     region tag
13:11    spare row *k* used (bit *k*)
46:14    DUT row of spare row *k* at bits 14+11k to 24+11k
49:47    spare column *j* used (bit *j*)
79:50    column of spare column *j* at bits 50+10j to 59+10j, as {group[3:0], bit[5:0]}
=======  ==============================================================================================

Fields of unused spares are zero, and so are bits 79:11 for status 1 and 2. Status 1 takes precedence over status 2
when a region is both unrepairable by capture's rules and overflowed. The spares chosen are given by the analysis rules
of the specification, and the reference model gives the same solution bit for bit.

Register port
-------------

Handshake
~~~~~~~~~

An access is a four-phase handshake on ``reg_clk``.

1. The tester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four.
2. The block raises ``reg_ack``. After a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The tester drops ``reg_req``. It may change the other inputs from then on.
4. The block drops ``reg_ack``. The tester must not raise ``reg_req`` again before it has seen ``reg_ack`` low.

``corby_reg_if`` captures the request in ``reg_clk`` flops and passes its level to ``core_clk`` through a two-flop
synchronizer. The fields cross beside it without a synchronizer, which is safe because they are held while the level
is high. ``corby_reg_file`` serves the access once, on the rising level, raises its acknowledge level and holds the read
data in a ``core_clk`` register. The acknowledge level returns through a two-flop synchronizer, and ``reg_if`` copies
the read data and raises ``reg_ack`` one ``reg_clk`` cycle later. ``reg_ack`` falls after the returning acknowledge
level falls.

The times below count ``reg_clk`` edges from the first edge that samples the change on ``reg_req``. The spread
comes from the phase of the two clocks.

===========================================================  ==============================================
event                                                        time
===========================================================  ==============================================
``reg_req`` high sampled, request level raised                edge 0
access served in the core                                    3 to 4 ``core_clk`` edges later, before edge 1
``reg_rdata`` loaded                                         edge 3 or 4
``reg_ack`` high                                             edge 4 or 5
``reg_req`` low sampled, request level dropped               edge 0
``reg_ack`` low                                              edge 3 or 4
===========================================================  ==============================================

A whole access, with a tester that answers at its next edge, takes about 10 ``reg_clk`` cycles (50 ns, about 43
``core_clk`` cycles). A write takes effect in the core cycle in which it is served, long before ``reg_ack`` rises.
After a write ``reg_rdata`` reads 0. The front end takes a new request only once ``reg_ack`` is low and the core has
dropped its acknowledge level.

Register map
~~~~~~~~~~~~

Addresses are byte addresses of 32-bit registers, decoded on all 16 bits. Other addresses, unaligned ones included,
read 0. Writes to read-only or unused addresses are acknowledged and change nothing.

=========  ============  ======  =======================================================================================
address    name          access  bits
=========  ============  ======  =======================================================================================
0x0000     ID            R       7:0 ANALYZERS, 11:8 rounds (1 or 2), 15:12 design revision, others 0
0x0004     CONTROL       W       0: write 1 to request a BIST start. Reads 0
0x0008     STATUS        R       0 bist_busy, 1 bist_done, 2 bist_error, 3 region open, 4 analysis busy,
                                 5 end lost (revision 2 and later), 15:8 bank states, two bits a bank, bank *b* at 8+2b
0x000C     BIST_FAIL     R       15:0 fail flag of each macro: bit *b* map RAM of bank *b*, 4+b adr RAM, 8+b scl RAM,
                                 12+b register file
0x0010     REGIONS       R       solutions that have moved on the solution port, wrapping count
0x0014     OVERFLOWS     R       solutions with status 2 that have moved, wrapping count
0x0018     DROPPED       R       malformed records dropped, wrapping count
0x001C     UNREPAIRABLE  R       solutions with status 1 that have moved, wrapping count (revision 1 and later)
=========  ============  ======  =======================================================================================

Three revisions of the block exist. Revision 0 is release 1.0. Revision 1 is release 1.1, an ECO on the 1.0 layout,
which adds UNREPAIRABLE, and releases 1.2 and 1.3, which have 1.1's function. Revision 2 is release 1.4, a change of
metal on the 1.3 layout, which flags a region closed without its region end. From release 1.3 on, the four bits come
from tie cells that a change of metal can set. Software reads ID bits 15:12 first. It reads UNREPAIRABLE only where
they are 1 or more, because revision 0 reads 0 at 0x001C like any unused address. It takes solution bit 2 to cover a
lost region end, and reads STATUS bit 5, only where they are 2 or more, because revision 1 reads 0 in bit 5 and leaves
such a region unflagged.

STATUS bit 5 (end lost) is set at the close of a region that lost its region end. A served read of STATUS returns it
and clears it. A close in the cycle of that read sets it again, so the next read returns 1 and no event is lost. A
core reset clears it, while a register-port reset and BIST leave it as it is. Every served read of STATUS clears it,
the polls of the BIST sequence and of the bank states included, so software keeps bit 5 from every STATUS read it
makes. Solution bit 2 also flags dropped records and regions opened without bit 89, so bit 5 is the only sign of a
lost region end as such.

UNREPAIRABLE counts a solution at the first ``core_clk`` edge after the edge of its handshake, one edge ahead of
REGIONS and OVERFLOWS.

REGIONS and OVERFLOWS count a solution at the second ``core_clk`` edge after the edge of its handshake. A read
served at core edge *t* therefore counts in REGIONS and OVERFLOWS the solutions handed over at edges up to *t* - 3, and
in UNREPAIRABLE those up to *t* - 2. Reads while solutions move return exactly these values.

Bank states are 0 free, 1 filling, 2 full (queued for analysis) and 3 analysing. A bank stays analysing until its
solution has moved on the solution port. Every flag and counter is cleared by core reset, and none is touched by a
register-port reset.

BIST
~~~~

A write of 1 to CONTROL bit 0 asks for a BIST start. The start is accepted in the core cycle in which the write is
served only if every bank is free, capture holds no open region and has nothing in its intake buffer, analysis is
idle, BIST is not running, and no record that opens a region moves in the same cycle. Otherwise it is refused.

- An accepted start clears bist_done, bist_error and BIST_FAIL and sets bist_busy. No record moves in the cycle of an
  accepted start, and ``fail_ready`` stays low from then until BIST ends.
- A refused start sets bist_error and starts nothing. bist_error stays set until the next accepted start or a core
  reset.
- BIST runs March C- on all sixteen macros in parallel, then clears bist_busy and sets bist_done. BIST_FAIL then holds
  a 1 for every macro that failed a compare. bist_done stays high until the next accepted start or a core reset.
- After BIST every bank is free and empty, and capture accepts records again.

The tester reads STATUS until bist_done is set, then reads BIST_FAIL. From the start write's request to the
acknowledge of the status read that shows done takes about 2,660 ``core_clk`` cycles by estimate, against a
requirement of 3,000. The bist run of the testbench measures it.

Resets
------

Power-up and reset width
~~~~~~~~~~~~~~~~~~~~~~~~

Each reset pin must be held low for at least three periods of its own clock (three rising edges), with that clock
running. This holds at power-up as well as for a reset in operation.

At power-up each synchronized reset is unknown until its pin has been sampled low at two rising edges of its clock.
The values of ``fail_ready``, ``sol_valid`` and ``reg_ack`` at those first two edges are undefined, and from the third
edge on they are low as given below. The partners must keep their own handshakes idle through the first two edges:

- the comparators hold ``fail_valid`` low
- the host holds ``sol_ready`` low
- the tester holds ``reg_req`` low and ignores ``reg_ack``

The partners' own resets do this when they last at least as long as ours.

Core reset alone
~~~~~~~~~~~~~~~~

While ``core_reset`` is high:

- ``fail_ready`` and ``sol_valid`` are low, so neither port moves anything from the first edge at which ``core_reset``
  is high.
- Every bank is emptied, a region being captured is lost, a solution that was held on the port is dropped, and BIST is
  aborted.
- STATUS, BIST_FAIL and the counters are cleared.
- A register access that arrives waits without acknowledge. The core-side acknowledge level is kept while the
  synchronized request is still high, so an access that was served before the reset is never served again, and
  returns the value that it read. An access that was not yet served is served once after ``core_reset`` falls.

Between the fall of ``core_rst_n`` and the rise of ``core_reset`` the block runs normally for two edges. The source of
the fail stream must expect every record after the reset to belong to a new region. Records of a region that was cut
by the reset arrive without bit 89, so their region is flagged in its solution.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``reg_reset`` is high, ``reg_ack`` is low and the ``reg_clk`` flops of ``corby_reg_if`` are cleared. The core and
its registers are not touched, and the fail stream and solution port run on.

A request that is high at the first ``reg_clk`` edge of ``reg_reset`` is held over the reset. ``corby_reg_if`` does
not forward it, or any later request, until it has sampled ``reg_req`` low at one rising edge of ``reg_clk``. The
tester must therefore drop ``reg_req`` for at least one ``reg_clk`` edge after a ``reg_rst_n`` pulse before it starts
another access. A request that was low at that first edge, and is raised during or after the reset, is served normally
once ``reg_reset`` has fallen. This keeps a request that was held through the reset from being served a second time.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or says that the order is
free.

=============================================  ===========================================================================
case                                           outcome
=============================================  ===========================================================================
BIST start in the cycle in which a region's    The start is refused and bist_error is set. The record moves and its
first record moves                             region opens. A start served one cycle earlier is accepted, and the record
                                               waits until BIST ends.
BIST start while BIST runs                     The start is refused and bist_error is set. The running March goes on
                                               and its result is kept.
BIST start as the last solution moves          The bank is freed at the second ``core_clk`` edge after the solution's
                                               handshake. A start served at the first edge after it is refused and
                                               bist_error is set, and one served at the second edge or later is
                                               accepted.
Register access during a core reset            The access waits without acknowledge and is served once after the reset.
                                               One served before the reset is not served again.
Back-to-back merges on one word                The stored map is the OR of every merged map, whatever their spacing, and
                                               the must-repair flag follows the merged map. The same holds for spare-row
                                               words on one register-file entry.
Every bank in use and the solution port        The oldest solution stays on the port and its bank stays analysing. The
stalled                                        next region's first record waits with ``fail_ready`` low. Nothing is
                                               dropped, and the stream resumes in order once ``sol_ready`` rises.
Tag change without a region end                The open region closes, flagged from revision 2 (solution bit 2, STATUS
                                               bit 5) and not before. The new region opens and is flagged unless the
                                               record carries bit 89.
Record without bit 89 opening a region         The region opens with this tag, the record is handled, and the solution
                                               has bit 2 set.
Region end with bit 89 while a region is open  The open region closes, flagged from revision 2, and an empty region
                                               with the new tag opens and closes unflagged, so two solutions follow.
Register-port reset in mid-access              ``reg_ack`` goes low. Whether the core serves the access depends on whether
                                               the request level had reached it, so the order is free and the tester
                                               reads back whatever it must know. No access is served twice.
Core reset and register-port reset together    Each domain behaves as when reset alone.
Close and served STATUS read in one cycle      The read returns STATUS bit 5 as it was before the close, and the next
                                               read returns 1 (revision 2 and later).
Register-port reset in a STATUS read           If the core had served the read, STATUS bit 5 is cleared though the
                                               tester never receives it, and a read after the reset returns 0
                                               (revision 2 and later). Solution bit 2 still flags each such region.
=============================================  ===========================================================================
