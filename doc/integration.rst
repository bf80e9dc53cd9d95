corby-ra integration notes
==========================

``corby_ra`` is a hard macro for the chip top, one instance for each of the eight DUT sites. It is an L-shaped block
in ASAP7 that runs at 850 MHz. Its ports and registers are specified in the interface notes (``interface.rst``) and
its function and budgets in the specification (``spec.rst``). These notes give what the top needs to place, power,
clock, test and time it. The figures come from the release run named in the README and in ``runs/``.

Hand-off views
--------------

``make views`` builds every view and report of release 1.0 from a clean checkout into ``build/views/``, and
``make eco-views`` builds release 1.1's from the ECO layout into ``build/eco/views/``. ``make views-check`` and
``make eco-views-check`` read them as the top would. None of them is committed.

===============================  ===================================================================================
file                             contents
===============================  ===================================================================================
``corby_ra.odb``, ``.def``       the routed database and its DEF
``corby_ra.gds``                 the routed block with the kit's cell layouts merged
``corby_ra.lef``                 outline, signal pins, M7 supply pins and routing obstructions of the L
``corby_ra_slow.lib``            port timing of the routed block at SS (0.63 V, 100 C), func mode
``corby_ra_fast.lib``            the same at FF, written in a session of its own
``corby_ra.v``                   the scan-inserted, routed netlist
``corby_ra_slow.spef``, fast     extracted parasitics, one file for each corner
``corby_ra_MODE.sdc``            the constraints of each mode as the timer holds them: func, bist, shift, capture
``reports/timing_MODE_CORNER``   setup and hold summary, worst paths, slew, capacitance and fanout, each mode at SS
                                 and FF on that corner's SPEF
``reports/clocks_CORNER.rpt``    insertion delay and skew of each clock, and the offset of every SRAM clock pin
``reports/ir_power.rpt``         power of the workload and static IR drop of each rail, with the feed points
===============================  ===================================================================================

The view check reads the LEF and both Liberty files into a small top (``checks/view_top.v``) that puts a register on
each side of six ports. The top's registers are clocked at the block's mean insertion delay of their clock, taken at
each corner from the views' clock report, as the top's own tree must be (see Clocks). Setup at SS and hold at SS and
FF of each port path must be zero or more. It also opens the database, links the netlist with the kit's libraries,
and reads the four SDC files against it. A name in an SDC that matches nothing fails the check.

The Liberty models are written from constraints without the driving cells of the block's own SDC, so that the top's
drivers count once. Each Liberty file was written with only its own corner loaded, because a model written with both
corners in one session took the slow clock-to-output at the fast corner too, which would hide hold misses at the top.

Outline and placement
---------------------

The die is a square of 184.68 um (34,107 um2), and the core lies 1.08 um inside it on every side. The block is the
square less its northeast quarter, from (92.34, 92.34) um to the far corner. The floorplan sizes the square from the
synthesized cell area at 54% utilization of the L, so a new synthesis can move it by a row or two.

The northeast quarter is the pin-electronics timing generator's. It contains no rows, supply straps, pins or wires of
ours, so the top may use it on every layer. In the block's own database the quarter is closed to placement and to
every routing layer. Those blockages only keep our tools out, and the top must read the quarter as free space, not as
an obstruction of the block.

The block routes signals on M2 to M7. M8 and M9 above the block belong to the top.

Pins
----

=============================================  ===============================================================
ports                                          edge and layer
=============================================  ===============================================================
``fail_data[95:0]``, ``fail_valid``,           west edge, M4, from 4 um above the south corner to 4 um below the
``fail_ready``                                 inner corner, bit 0 lowest, so that the comparators can abut
``reg_req``, ``reg_we``, ``reg_addr``,         south edge, M5, from 4 um east of the west corner towards the
``reg_wdata``, ``reg_ack``, ``reg_rdata``      L's centroid
``reg_clk``, ``reg_rst_n``, ``core_rst_n``     south edge, M5, just west of ``core_clk``
``core_clk``                                   south edge, M5, at 5/12 of the box (76.95 um), below the centroid
``sol_ready``, ``sol_valid``,                  south edge of the south leg, M5
``sol_data[79:0]``
``scan_in``, ``scan_out`` 0 to 5,              north edge of the west leg, M5
``scan_en``, ``test_mode``
``scan_in``, ``scan_out`` 6 to 11              east edge of the south leg, M4
=============================================  ===============================================================

No pin lies on the two inner edges, which face the timing generator, or within 4 um of a corner. The pin script
(``flow/pins.tcl``) gives the exact order, and the LEF gives every pin's shape.

Supplies and IR drop
--------------------

The block has one supply pair, VDD and VSS. Its grid ends on M7, and the vertical M7 straps (0.544 um wide, a VDD and
VSS pair every 10.8 um) are its supply pins. The top connects them from its own horizontal M8 straps, with vias at
every crossing.

The block's IR analysis feeds each M7 strap where the top's M8 straps cross it, assumed every 20 um, 121 points a
rail (``signoff/corby_ra.sources.toml``, written by ``flow/ir_sources.py``). From those points the static drop is
2.11% on VDD (14.8 mV) and 2.09% on VSS (14.6 mV), against 3% of the 0.70 V at which the sign-off command judges it.
The same drop is 2.35% of 0.63 V. The drop in the top's M8 and M9 and in the package adds to it and is the top's to
budget. A wider M8 pitch than 20 um over the block needs a new IR run of the block.

Power is 108.4 mW on the testbench's workload run (back-to-back full regions, func mode, TT), of which 95.8 mW are the
sixteen macros at the specification's 4 mW for a 256-word macro and 2 mW for a 64-word one. The macro figure is that
assumption, not a measurement, so power and IR drop are estimates.

Clocks
------

======================  ==========  ============================================  ===================  ===================
clock                   frequency   use                                           insertion SS (ps)    insertion FF (ps)
======================  ==========  ============================================  ===================  ===================
``core_clk``            850 MHz     every register but the register front end,    254 / 269 / 285      143 / 155 / 167
                                    all sixteen macros
``reg_clk``             200 MHz     the register front end (``corby_reg_if``)     119 / 124 / 125      65 / 68 / 68
======================  ==========  ============================================  ===================  ===================

Insertion is least, mean and most over the registers of each clock, on extracted wires. Skew over all ``core_clk``
registers is 30.5 ps at SS and 24.1 ps at FF, and over the ``reg_clk`` registers 5.7 ps and 3.1 ps. Every SRAM clock
pin arrives 6 to 25 ps after the capture flops of its own collar at SS, since each has a tap buffer branched beside
that leaf. The two clocks are asynchronous to each other, and the block synchronizes every crossing itself. In shift
mode both clocks come from the tester at 100 MHz, in phase.

The port budgets below count from the mean arrival of the clock at the port registers, so the top must balance its own
tree to these insertion delays. The clock report (``reports/clocks_slow.rpt``) lists the earliest and latest
registers of each clock.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and released at any time, each alone or both. Each
is synchronized inside the block on assertion and on release, so the block acts on it two edges of its own clock after
the pin changes. A reset pin must stay low for at least three periods of its clock, with the clock running, because
every reset in the block is synchronous and the clock gates open for it.

At power-up:

1. Start both clocks and hold both reset pins low.
2. Keep ``fail_valid``, ``sol_ready`` and ``reg_req`` low, and ignore ``reg_ack``, for the first two edges of each
   clock. ``fail_ready``, ``sol_valid`` and ``reg_ack`` are undefined until two edges have sampled the pin low.
3. After three periods of each clock, release the pins in either order. Each domain leaves reset two edges of its own
   clock after its pin rises.

The behaviour of each reset alone, at the ports and in the registers, is given in the interface notes. In test mode
(``test_mode`` high) each reset is taken straight from its pin.

Scan
----

The block has full scan in 12 chains of 1,079 and 1,080 flops, stitched by location after placement.

======================================  ==========================================================================
item                                    value
======================================  ==========================================================================
ports                                   ``scan_in[11:0]``, ``scan_out[11:0]``, ``scan_en``, ``test_mode``
chain lengths                           1,079 (chains 0, 2, 4, 7, 9) and 1,080 (the others)
chain 0                                 starts with the 59 ``reg_clk`` flops, then a lockup latch (``scan_lockup``,
                                        DLLx1, open while ``reg_clk`` is low), then ``core_clk`` flops
scan_in and scan_out timing             ``scan_in[0]`` on ``reg_clk``, every other scan port on ``core_clk``
polarity                                the ASAP7 scan flop has only an inverted output, so every link inverts
load                                    1,080 shift cycles, 10.8 us at 100 MHz
======================================  ==========================================================================

The sequence is:

1. Hold ``test_mode`` high for the whole test. It takes both resets from the pins, which the tester holds high.
2. Shift with ``scan_en`` high, both clocks at up to 100 MHz in phase.
3. Capture with ``scan_en`` low and one or more pulses of the functional clocks at their own periods.
4. Return ``test_mode`` low, and reset both domains as at power-up before functional use.

The RTL ties ``scan_out`` low, and only the netlist after stitching drives it, so an equivalence check of the top
must hold ``scan_en`` low and leave ``scan_out`` out. No ATPG was run, so no fault coverage is given.

BIST
----

The tester starts BIST through the register port, with the fail stream idle and every solution taken.

1. Write 1 to CONTROL (0x0004) bit 0.
2. Read STATUS (0x0008) until bit 1 (bist_done) is set. Bit 2 (bist_error) set instead means that the start was
   refused because the block was not idle.
3. Read BIST_FAIL (0x000C). A set bit names a failing macro.

The run takes 2,615 core cycles from the start write's request to the acknowledge of the status read that shows
done, against a requirement of 3,000. The fail stream is held (``fail_ready`` low) while BIST runs, and every bank is
empty after it. A core reset aborts a run, and a new start after the reset runs it again in full. The BIST record
(``runs/bist_record.rst``) gives a run with a fault planted in each macro, on the RTL and on the routed netlist.

Timing views
------------

================  =====================================  ==================================================
mode              constraints                            corners signed off
================  =====================================  ==================================================
``func``          ``scan_en`` and ``test_mode`` low,     setup at SS, hold at SS and FF
                  collar select at function
``bist``          as func, collar select at BIST         setup at SS, hold at SS and FF
``shift``         ``scan_en`` free, ``test_mode`` high,  setup at SS, hold at SS and FF
                  both clocks 10 ns in phase
``capture``       ``scan_en`` low, ``test_mode`` high,   setup at SS, hold at SS and FF
                  functional periods
================  =====================================  ==================================================

SS is 0.63 V and 100 C, with 5% OCV, 35 ps of setup and 8 ps of hold uncertainty. The Liberty views are of func mode,
which the top times in operation. The SDC view of each mode holds the block's own clock definitions, port budgets and
crossing constraints, and the top must keep the crossing constraints on the block's internal paths.

The kit gives its SRAM macros a typical view only. We time them at SS and FF with that view and a cell derate of 10%
in place of the 5% of the standard cells. Every slack that starts or ends at a macro pin, the power of the macros and
so the IR drop are estimates. Hold into the macros at FF, which the kit's 50 ps hold time of every macro input
sets, rests on the same view.

Port budgets
------------

=======================  ===================================  ================  ================
ports                    input and output delay               driver assumed    load assumed
=======================  ===================================  ================  ================
``fail_``                470 ps of 1,176 ps                   BUFx2             2 fF
``sol_``                 650 ps of 1,176 ps                   BUFx4             5 fF
``reg_``                 2.5 ns of 5 ns                       BUFx2             5 fF
scan and test ports      40% of their clock                   BUFx4             5 fF
=======================  ===================================  ================  ================

Each figure is the time that the partner outside uses, counted from the mean clock arrival at the block's port
registers. The block keeps the rest of the period, less the uncertainty. The ready inputs take the delay of their
interface's data, because each partner spends that time on its own side. The reset pins are bounded inside the block
to one core period from the pin to the synchronizer.

Release 1.1
-----------

Release 1.1 adds the UNREPAIRABLE register (0x001C) and sets the design revision in ID bits 15:12 to 1, as the
interface notes give. It is an ECO on the routed database of 1.0 (``eco/unrepairable``), so the top sees the same
block with a few more cells inside it.

- Outline, pins, pin order and every cell of 1.0 stay where they were. The sign-off of 1.1 compares its layout with
  1.0's and finds no change to ports, pins, pin order, outline or placement. The LEF differs only in routing
  obstructions.
- The ECO added 233 cells near the register file on the south edge: 33 scan flops, 196 cells of logic and 4 hold
  buffers. The new flops hang on existing ``core_clk`` leaves and are stitched into the chains, which now hold 1,079
  to 1,108 flops.
- Clock insertion and skew are as in 1.0 to 0.2 ps (254.2, 268.8 and 284.7 ps at SS, 142.8, 154.7 and 166.8 ps at FF;
  skew 30.5 and 24.1 ps). The new flops arrive 267.6 to 273.8 ps at SS.
- Port timing in the Liberty views moves by at most 35 ps, and the view check passes with the same latencies. The
  largest move is the setup slack of ``sol_valid`` at SS (955.8 to 921.4 ps), because the new counter's event reads
  ``sol_valid``, ``sol_ready`` and the status bits of ``sol_data``. The closest port is ``reg_ack`` with 32.9 ps of
  hold at FF.
- Power on the workload run is 108.3 mW against 108.4 mW, and the static drop stays 2.11% of VDD on both rails.

The figures come from ``make eco-views`` on the ECO layout of ``runs/r10_eco.rst``, which the release run
``runs/r11_release_1_1.rst`` rebuilt unchanged.


Release 1.2: the 1 GHz grade
----------------------------

Release 1.2 runs release 1.1's function at 1 GHz. It is a new layout in 1.0's outline and on 1.0's pins, so it takes
1.0's place on the chip. The sign-off of the grade compares its layout with 1.0's and finds no change to ports, pin
shapes, pin order or outline. Every cell inside is placed afresh, so the LEF's obstructions, the clock tree and
every port timing differ from 1.1. The register map and the interface notes are 1.1's, ID revision 1 included.
``make views`` builds the grade's set in ``build/grade/views``, with the same files as the sets of 1.0 and 1.1.

======================  ==========  ===================  ===================
clock                   frequency   insertion SS (ps)    insertion FF (ps)
======================  ==========  ===================  ===================
``core_clk``            1 GHz       293 / 305 / 331      166 / 174 / 189
``reg_clk``             200 MHz     87 / 90 / 90         48 / 49 / 50
======================  ==========  ===================  ===================

The grade's ``core_clk`` tree is deeper than 1.0's, so its mean insertion is 36 ps later at SS and 20 ps later at FF,
while ``reg_clk``'s is 34 ps earlier at SS. The top must balance to these figures, not to 1.0's. Skew over the ``core_clk`` registers is 38.4 ps at SS and
22.5 ps at FF. Each SRAM clock pin arrives 0 to 18 ps after the capture flops of its collar at SS.

=======================  ===================================  ================  ================
ports                    input and output delay               driver assumed    load assumed
=======================  ===================================  ================  ================
``fail_``                470 ps of 1,000 ps                   BUFx2             2 fF
``sol_``                 650 ps of 1,000 ps                   BUFx4             5 fF
``reg_``                 2.5 ns of 5 ns                       BUFx2             5 fF
scan and test ports      40% of their clock                   BUFx4             5 fF
=======================  ===================================  ================  ================

The budgets are 1.0's in picoseconds, so the partners keep their times and the block's share of the period shrinks.
The grade's view check times every signal port of the block, data buses included, with the stand-in top clocked at
the insertion delays above. The closest port is ``sol_data[22]`` with 13.8 ps of hold at FF, then ``reg_rdata[18]``
with 26.5 ps. The closest setup is ``fail_valid`` with 438.5 ps at SS.

- Power on the workload run at 1 ns is 127.1 mW, of which 112.4 mW are the macros at the specification's 4.71 mW for
  an active 256-word macro and 2.36 mW for a 64-word one. The static drop is 2.48% of VDD and 2.46% on VSS, from the
  same feed points as 1.0 (``signoff/corby_ra_1ghz.sources.toml``).
- Scan has 12 chains of 1,082 and 1,083 flops. Shift stays at 100 MHz, and capture pulses the functional clocks at
  1 GHz.
- BIST takes 2,625 core cycles, 2.6 us at 1 GHz, against the limit of 3,000.
- Worst setup slack at sign-off is +39.0 ps at SS and worst hold +10.8 ps at FF (shift mode).

The figures come from ``make grade-views`` and the sign-off run of ``runs/r14_grade_signoff.rst``.


Release 1.3: spare cells
------------------------

Release 1.3 has release 1.1's function at 850 MHz, laid out afresh in 1.0's outline and on 1.0's pins with spare
cells and revision cells (see the specification). It is a drop-in for 1.0 and 1.1: the sign-off of 1.3 compares its
layout with 1.0's and finds no change to ports, pin shapes, pin order or outline. Every cell inside is placed
afresh, so the LEF's obstructions, the clock tree and every port timing differ from 1.1. The register map and the
interface notes are 1.1's, ID revision 1 included. ``make views`` builds 1.3's set in ``build/spares/views``, with
the same files as the other sets.

======================  ==========  ===================  ===================
clock                   frequency   insertion SS (ps)    insertion FF (ps)
======================  ==========  ===================  ===================
``core_clk``            850 MHz     271 / 281 / 303      152 / 160 / 173
``reg_clk``             200 MHz     106 / 113 / 114      59 / 63 / 64
======================  ==========  ===================  ===================

The mean ``core_clk`` insertion is 12.5 ps later than 1.0's at SS and 5.8 ps later at FF, and ``reg_clk``'s 11.3 ps
earlier at SS, so the top balances to these figures, not to 1.0's. The tree reaches 13,025 register pins, the 96 spare
flops among them, with 32.2 ps of skew at SS and 21.1 ps at FF. Each SRAM clock pin arrives within -16.4 to +20.8 ps
of the capture flops of its collar at SS.

- The port budgets are 1.0's. 1.3's view check times every signal port with the stand-in top clocked at the
  insertion delays above. The closest port is ``reg_rdata[27]`` with 26.1 ps of hold at FF, then ``sol_data[2]`` with
  27.5 ps. The closest setup is ``fail_valid`` with 480.1 ps at SS.
- 48 spare groups of 22 cells (1,056 cells, ``spare_gNN_KIND_I``) are fixed in the core, and the revision's eight tie
  cells sit in ``u_reg_file.u_revision``. A later small change of the block's ``core_clk`` logic can be a change of
  metal on its routed database (``spares/rehearsal``). Its pins, outline and base layers stay those of 1.3, and the
  top takes new timing views, a new LEF (whose routing obstructions follow the block's wires) and a new GDS. A
  change on the register port's ``reg_clk`` side, or one as large as the 1.1 insertion, needs base layers.
- Power on the workload run is 108.6 mW, of which 5.0 mW are the clock network with the spare flops' load, against
  108.3 mW for 1.1. The static drop is 2.12% of VDD and 2.09% on VSS (14.8 mV, at bank 1's SCL macro), from the same
  feed points as 1.0 (``signoff/corby_ra_spares.sources.toml``).
- Scan has 12 chains of 1,090 and 1,091 flops.

The figures come from ``make spares-views`` on the layout of ``runs/r20_spares_layouts.rst``.


Release 1.4: revision 2
-----------------------

Release 1.4 is a change of metal on release 1.3's routed database, and a drop-in for 1.3. A region closed by a record
with bit 89 or another tag, without its own region end, is flagged in solution bit 2 and sets STATUS bit 5 (end
lost), and ID reads revision 2 (see the interface notes for what software reads by revision). Ports, pin shapes, pin
order and outline are 1.3's, and so 1.0's. No cell is added, moved, resized or removed, fill included, and the base
layers are 1.3's: the sign-off compares 1.4's layout with 1.3's DEF with ``base_layers`` kept, and our mask
comparison (``make rev2-masks``) compares the two streams layer by layer.

============================  ========================================================================================
masks                         1.4 against 1.3
============================  ========================================================================================
the same                      every base layer (well, fin, gate, gate cut, active, select, LIG, LISD, V0, Vt layers,
                              boundary) and M1, and the pin and label layers of M2, M4, M5 and M7
new                           V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (drawing)
============================  ========================================================================================

The top therefore takes new masks from V1 up, and 1.4's own views from ``build/rev2/views`` (``make views``). The
LEF's routing obstructions follow the block's wires, so it differs from 1.3's, and the Liberty views differ by the
loads of the rerouted nets and the longer reset tree below. The clock tree is 1.3's, the used spare flop having been one of
its sinks from the start:

======================  ==========  ===================  ===================
clock                   frequency   insertion SS (ps)    insertion FF (ps)
======================  ==========  ===================  ===================
``core_clk``            850 MHz     271 / 281 / 303      152 / 160 / 173
``reg_clk``             200 MHz     106 / 113 / 114      59 / 63 / 64
======================  ==========  ===================  ===================

- No port, pin or function at a port changes beyond STATUS bit 5, solution bit 2 and ID bits 15:12. 1.4's view
  check times every signal port, and the closest is ``reg_rdata[16]`` with 26.1 ps of hold at FF, then
  ``sol_data[2]`` with 27.6 ps (1.3: ``reg_rdata[27]``, 26.1 ps, and ``sol_data[2]``, 27.5 ps).
- The flag's reset is taken at the root of the core reset tree, and that branch delays the rest of the tree. In the
  slow Liberty view the reset arc of ``fail_ready`` moves from 589.2 to 602.1 ps (rise) and from 591.0 to 605.9 ps
  (fall), and that of ``sol_valid`` by 12.9 and 14.8 ps; at FF both move by about 6 ps. The view check's setup slack
  on ``fail_ready`` falls from 804.4 to 791.6 ps. The top takes these from 1.4's views.
- Software keeps STATUS bit 5 from every STATUS read, because each served read clears it (interface notes).
- Ten spares are in use (``build/rev2/layout/spares_used.txt``): two NAND2 and an inverter of ``spare_g09`` and the
  flop, inverter, NAND3, AOI21, NOR2, AO22 and BUFx2 of ``spare_g40``. The other 1,046 remain for a later change of
  metal, within 43.9 um of every standard cell for each kind and 15.8 um at the 95th percentile.
- Power on the workload run is 108.6 mW and the static drop 2.12% of VDD (14.8 mV), as 1.3's.
- Scan keeps 1.3's 12 chains of 1,090 and 1,091 flops. The used spare flop keeps its place in its chain.

The figures come from ``make rev2-views`` and ``make rev2-masks`` on the layout of ``runs/r24_rev2_layout.rst``.


Release 1.5: the compact derivative
-----------------------------------

Release 1.5 has release 1.4's function (revision 2, the same ports, registers and interface notes) laid out afresh at
850 MHz in a smaller L. It is not a drop-in for 1.4: its outline, pin places, LEF, GDS and timing views all change,
and the top takes its own set from ``build/compact/views`` (``make views``).

- The die is a square of 170.10 um (28,934 um2), the core 1.08 um inside it, and the northeast quarter from
  (85.05, 85.05) um up is the timing generator's, with no rows, straps, pins or wires of ours.
- Pins keep 1.0's edges, layers and order at the places in the specification. The ``fail_`` pins keep 1.0's pitch of
  0.8695 um and run from 4.04 to 88.38 um up the west edge, 3.3 um past the middle. The ``sol_`` pins stand from 89.10
  to 166.04 um on the south edge and the ``reg_`` pins from 4.04 to 64.86 um, with ``core_clk`` at 70.86 um.
- The port budgets are 1.0's, and so are the supply pins (M7 straps every 10.8 um) and the feed points the IR analysis
  assumes (the top's M8 straps every 20 um, ``signoff/corby_ra_compact.sources.toml``).

======================  ==========  ===================  ===================
clock                   frequency   insertion SS (ps)    insertion FF (ps)
======================  ==========  ===================  ===================
``core_clk``            850 MHz     230 / 243 / 269      131 / 139 / 152
``reg_clk``             200 MHz     85 / 86 / 87         47 / 48 / 49
======================  ==========  ===================  ===================

The shorter L gives a shallower tree, so the mean ``core_clk`` insertion is 38 ps earlier than 1.4's at SS and 21 ps
earlier at FF, and the top balances to these figures. The ``core_clk`` tree reaches 13,000 register pins and the
``reg_clk`` tree 62 (the reg_clk spare flops among them). ``core_clk`` has 39.5 ps of skew at SS and 20.7 ps at FF, and each SRAM clock pin arrives within -21.0 to
+9.8 ps of the capture flops of its collar at SS.

- 1.5's view check times every signal port with the stand-in top clocked at these insertion delays. The closest port
  is ``sol_data[66]`` with 22.4 ps of hold at FF, then ``reg_rdata[21]`` with 29.6 ps. The closest setup is
  ``fail_valid`` with 540.3 ps at SS.
- 35 spare groups of 22 cells stand on the grid and at the hot units, and a ``reg_clk`` group of ten cells
  (``spare_g35``) stands at the register port's flops, its two flops at the head of chain 0 ahead of the lockup latch.
  The revision's eight tie cells stand together at the register file's group, so a change of revision is a wire of a
  few micrometres, and sign-off has timed the read paths of every revision bit at either value.
- Scan has 12 chains of 1,088 and 1,089 flops.
- Power on the workload run is 107.7 mW, of which 4.1 mW are the clock network, and the static drop is 1.88% of the
  0.70 V at which sign-off judges it (13.1 mV, 2.09% of 0.63 V), from the feed points above.

The figures come from ``make compact-views`` and the sign-off run of ``runs/r27_compact_signoff.rst``.
