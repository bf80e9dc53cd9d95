corby-ra integration notes
==========================

``corby_ra`` is a hard macro for the chip top, one instance for each of the eight DUT sites. It is an L-shaped block
in ASAP7 that runs at 850 MHz. Its ports and registers are specified in the interface notes (``interface.rst``) and
its function and budgets in the specification (``spec.rst``). These notes give what the top needs to place, power,
clock and test it.

Hand-off views
--------------

The Makefile's default target (``make views``) builds every view from a clean checkout under ``build/``. None of them
is committed.

=========================  =====================================================================
view                       contents
=========================  =====================================================================
GDS                        the routed block, macros merged
LEF                        outline, signal pins, M7 supply pins and routing obstructions of the L
Liberty                    port timing of the routed block, one file for each corner (SS and FF)
netlist                    the scan-inserted, routed Verilog netlist
SPEF                       extracted parasitics of the routed block
SDC                        one file for each mode: ``func``, ``bist``, ``shift``, ``capture``
=========================  =====================================================================

The SDC of each mode is the block's own constraints (``constraints/MODE.sdc``), which source the clock, port and
crossing files in the same folder. The top takes the clock definitions and port budgets from them and must keep the
crossing constraints on the block's internal paths.

Outline and placement
---------------------

The block is the bounding box less its northeast quarter. The box is square and is set by the floorplan from the
synthesized area at 54% utilization of the L. The first floorplan run, at ANALYZERS = 10, gave a box of 192.24 um. The
northeast quarter is left to the pin-electronics timing generator. It contains no rows, supply straps, pins or wires
of ours, so the top may use it on every layer. In the block's own database the quarter is closed to placement and to
every routing layer. Those blockages only keep our tools out, and the top must read the quarter as free space, not as
an obstruction of the block.

The block routes signals on M1 to M7. M8 and M9 above the block belong to the top.

Pins
----

=============================================  ===============================================================
ports                                          place
=============================================  ===============================================================
``fail_data[95:0]``, ``fail_valid``,           west edge of the hub (the southwest quarter) on M4, bit 0 lowest,
``fail_ready``                                 so that the comparators can abut in bit order
``reg_req``, ``reg_we``, ``reg_addr``,         south edge on M5, from the west corner towards the centroid
``reg_wdata``, ``reg_ack``, ``reg_rdata``
``reg_clk``, ``reg_rst_n``, ``core_rst_n``     south edge on M5, just west of ``core_clk``
``core_clk``                                   south edge on M5, below the L's centroid (5/12 of the box)
``sol_valid``, ``sol_ready``,                  south edge of the south leg on M5
``sol_data[79:0]``
``scan_in``, ``scan_out`` 0 to 5,              north edge of the west leg on M5
``scan_en``, ``test_mode``
``scan_in``, ``scan_out`` 6 to 11              east edge of the south leg on M4
=============================================  ===============================================================

No pin lies on the two inner edges, which face the timing generator, or within 4 um of a corner. The pin script
(``flow/pins.tcl``) gives the exact order.

Supplies
--------

The block has one supply pair, VDD and VSS. Its grid ends on M7, and the vertical M7 straps (0.544 um wide, a VDD and
VSS pair every 10.8 um) are its supply pins. The top connects them from its own horizontal M8 straps, joined by vias
at every crossing.

The block's IR analysis feeds each M7 strap at its crossings with the top's M8 straps, assumed every 20 um. The
block's own static drop is held to 3% of 0.63 V (18.9 mV) a rail from those points. The drop in the top's M8 and M9
and in the package adds to it and is the top's to budget. A wider M8 pitch than 20 um over the block needs a new IR
run of the block.

The power budget is 48 mW for the sixteen macros with all of them active, which only BIST does, and 30 mW for logic
and clock, about 124 mA a rail at 0.63 V. These are estimates until the power figure of the workload run is measured.

Clocks
------

============  ==========  =====================================================  ===============================
clock         frequency   use                                                    insertion delay at SS
============  ==========  =====================================================  ===============================
``core_clk``  850 MHz     every register but the register front end, all macros  226 ps (mean at the registers)
``reg_clk``   200 MHz     the register front end (``corby_reg_if``) only         84 ps (mean at the registers)
============  ==========  =====================================================  ===============================

The delays are the routed block's mean clock arrivals at SS from the sign-off run ``r08`` (130 ps and 46 ps at FF),
with 25.7 ps of skew over the registers and 18.8 ps at the port registers. The two clocks are asynchronous to each
other, and the block synchronizes every crossing itself. In shift mode both clocks come from the tester at 100 MHz, in
phase. The port budgets below count from the mean arrival of the clock at the port registers, so the top must balance
its own tree to these insertion delays.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and released at any time, each alone or both. Each
is synchronized inside the block on assertion and on release, so the block acts on it two edges of its own clock after
the pin changes. A reset pin must stay low for at least three periods of its clock, with the clock running, because
every reset in the block is synchronous and the clock gates open for it. At power-up ``fail_ready``, ``sol_valid`` and
``reg_ack`` are undefined until two edges have sampled the pin low, so the partners keep their handshakes idle through
that time. The behaviour of each reset alone, at the ports and in the registers, is given in the interface notes. In test mode the
reset is taken straight from the pin.

Scan
----

The block has full scan in 12 chains with the same number of flops each, stitched by location. ``scan_en`` high shifts
all chains, and ``test_mode`` must be high in shift and in capture. Chain 0 starts with the ``reg_clk`` flops, and a
lockup latch that is open while ``reg_clk`` is low hands them on to the ``core_clk`` flops. ``scan_in[0]`` is
therefore timed on ``reg_clk`` and every other scan input and all scan outputs on ``core_clk``. The ASAP7 scan flop has
only an inverted output, so every link in a chain inverts, and the test patterns must allow for it. The first stitch,
at ANALYZERS = 10, gave 1,097 flops in every chain (59 of them on ``reg_clk``, all in chain 0), so a load takes 1,097
shift cycles, about 11 us at 100 MHz. The RTL ties ``scan_out`` low, and only the netlist after stitching drives
it, so an equivalence check of the top must hold ``scan_en`` low and leave ``scan_out`` out.

BIST
----

The tester starts BIST through the register port, with the fail stream idle and every solution taken.

1. Write 1 to CONTROL (0x0004) bit 0.
2. Read STATUS (0x0008) until bit 1 (bist_done) is set. Bit 2 (bist_error) set instead means that the start was
   refused because the block was not idle.
3. Read BIST_FAIL (0x000C). A set bit names a failing macro.

The run takes about 2,660 core cycles from the start write, against a requirement of 3,000. The fail stream is held
(``fail_ready`` low) while BIST runs, and every bank is empty after it.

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
to one core period from the pin to the synchronizer, and they are driven by BUFx4 in the constraints.
