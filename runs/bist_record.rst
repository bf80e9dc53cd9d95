BIST record: March C- with planted faults
=========================================

The shared March C- controller tests all sixteen macros in parallel, and the tester reads the outcome through the
register port. We ran it on the RTL and on the routed, scan-inserted netlist, first without faults and then with one
fault planted at a time in each macro, and once cut short by a core reset and started again. Every run starts BIST
with a write of 1 to CONTROL, polls STATUS until bist_done is set and then reads BIST_FAIL. The cycle count runs from
the start write's request to the acknowledge of the status read that shows done, as the specification counts it,
against its limit of 3,000 core cycles. It includes up to one poll of about 45 cycles.

Both views ran in the simulator with zero-delay models (the kit's cell models for the netlist, timing blocks off)
at the functional clock periods, 1.176 ns for ``core_clk`` and 5 ns for ``reg_clk``, with ``test_mode`` and
``scan_en`` low. The runs were made by ``make signoff`` in the release run r09, on the RTL of commit 3388f85 and on
that run's routed netlist ``build/layout/final.v`` (md5 80085c3e0dc9ae1399a63cbbdabeb7e0). The first runs of this
record, on the r08 layout, gave the same table.

Planted faults
--------------

Read faults go through the macro models' fault table and change one bit of every read of the cell, so on the register
file they are seen through the read port. Write faults are held by a hook that the bench binds into every macro model.
It watches the macro's write pins and changes the stored cell at the falling edge after the write, so on the register
file they are seen through the write port. On the single-port macros "read" and "write" name the side on which the
fault acts. The kinds are:

- stuck-at-0 or 1, on the read data or on every write of the cell,
- transition-up or down, where a write that would move the cell up (or down) leaves it as it was,
- coupling-up-to-v or down-to-v, where a write that moves the aggressor cell up (or down) sets the victim cell to v.

A cell is given as word address and bit. Each fault sits in one macro, and the expected BIST_FAIL has that macro's
bit alone (bit *b* map RAM of bank *b*, 4+b adr RAM, 8+b scl RAM, 12+b register file). The register files carry one
read fault and one write fault each, in separate runs.

Results
-------

Every run ended with bist_done and without bist_error, and BIST_FAIL held the planted macro's bit and no other. No
fault was missed, so the record lists no misses. The longest run took 2,615 cycles on both views, 385 under the
limit, and the same as the 2,615 that the sign-off bench run measured.

=============  =============  =====  ==================  ======  =========  ==================  ==================  ==========  ==========  ======================  ==============  ==============
run            macro          port   fault               cell    aggressor  expected BIST_FAIL  RTL BIST_FAIL, end  RTL cycles  RTL result  netlist BIST_FAIL, end  netlist cycles  netlist result
=============  =============  =====  ==================  ======  =========  ==================  ==================  ==========  ==========  ======================  ==============  ==============
clean          -              -      none                -       -          0000                0000, done          2615        ok          0000, done              2615            ok
map0_sa0       u_bank0.u_map  read   stuck-at-0          0:0     -          0001                0001, done          2615        ok          0001, done              2615            ok
map1_sa1       u_bank1.u_map  read   stuck-at-1          255:63  -          0002                0002, done          2614        ok          0002, done              2614            ok
map2_cf        u_bank2.u_map  write  coupling-up-to-1    200:4   17:4       0004                0004, done          2615        ok          0004, done              2615            ok
map3_tf        u_bank3.u_map  write  transition-up       128:31  -          0008                0008, done          2614        ok          0008, done              2614            ok
adr0_sa1       u_bank0.u_adr  read   stuck-at-1          3:31    -          0010                0010, done          2615        ok          0010, done              2615            ok
adr1_sa0       u_bank1.u_adr  read   stuck-at-0          100:16  -          0020                0020, done          2615        ok          0020, done              2615            ok
adr2_cf        u_bank2.u_adr  write  coupling-down-to-0  5:31    250:0      0040                0040, done          2615        ok          0040, done              2615            ok
adr3_tf        u_bank3.u_adr  write  transition-down     64:7    -          0080                0080, done          2615        ok          0080, done              2615            ok
scl0_sa0       u_bank0.u_scl  read   stuck-at-0          0:27    -          0100                0100, done          2614        ok          0100, done              2614            ok
scl1_sa1       u_bank1.u_scl  read   stuck-at-1          63:0    -          0200                0200, done          2615        ok          0200, done              2615            ok
scl2_cf        u_bank2.u_scl  write  coupling-up-to-1    0:14    1:13       0400                0400, done          2614        ok          0400, done              2614            ok
scl3_tf        u_bank3.u_scl  write  transition-up       40:20   -          0800                0800, done          2615        ok          0800, done              2615            ok
rf0_read_sa1   u_bank0.u_rf   read   stuck-at-1          63:63   -          1000                1000, done          2615        ok          1000, done              2615            ok
rf0_write_sa0  u_bank0.u_rf   write  stuck-at-0          10:9    -          1000                1000, done          2615        ok          1000, done              2615            ok
rf1_read_sa0   u_bank1.u_rf   read   stuck-at-0          0:0     -          2000                2000, done          2615        ok          2000, done              2615            ok
rf1_write_tf   u_bank1.u_rf   write  transition-up       47:32   -          2000                2000, done          2614        ok          2000, done              2614            ok
rf2_read_sa0   u_bank2.u_rf   read   stuck-at-0          31:40   -          4000                4000, done          2615        ok          4000, done              2615            ok
rf2_write_cf   u_bank2.u_rf   write  coupling-up-to-1    60:1    2:1        4000                4000, done          2614        ok          4000, done              2614            ok
rf3_read_sa1   u_bank3.u_rf   read   stuck-at-1          16:9    -          8000                8000, done          2615        ok          8000, done              2615            ok
rf3_write_sa1  u_bank3.u_rf   write  stuck-at-1          63:63   -          8000                8000, done          2615        ok          8000, done              2615            ok
reset_restart  u_bank0.u_map  read   stuck-at-1          0:5     -          0001                0001, done          2615        ok          0001, done              2615            ok
=============  =============  =====  ==================  ======  =========  ==================  ==================  ==========  ==========  ======================  ==============  ==============

In ``reset_restart`` the fault was planted before the start. About 800 cycles into the March, STATUS read busy and
BIST_FAIL read 0001, because the cell is read in the second element. A core reset 1,000 cycles after the start write
aborted the March, and STATUS and BIST_FAIL then read 0. The restart ran the whole March and flagged map RAM 0 again
(the cycles in the table are those of the restart). Between the other runs the core was not reset, so every start
also cleared the previous run's flag.

The first netlist run stopped at the first register read. The bench held both resets for 8 core cycles (9.4 ns,
two rising ``reg_clk`` edges), and the netlist's ``reg_ack`` stayed X, while the RTL passed all 22 runs with the same
reset. The interface notes ask for at least three rising edges of each reset's own clock, so the bench was at fault.
It now holds both resets for 200 ns, as the X check does.

Check of the checker
--------------------

``make bist-record-test`` must see a failing run or a refused log in each of these cases, and did (12 passed, 0
failed):

=================  ===================================================  ==========================================
case               input                                                outcome
=================  ===================================================  ==========================================
wrong_expect       RTL, ``adr1_sa0`` expects the flag of adr RAM 2       run listed as MISS, simulation exit 1
flag_ignored       netlist copy whose scl RAM 2 fail flag loads 0       ``scl2_cf`` listed as MISS, 21 others ok
reset_keeps        RTL whose fail flags are not cleared by core reset   ``reset_restart`` listed as FAIL, 21 ok
missing_run        RTL log without the ``scl2_cf`` line                 table refused (exit 2)
cut_line           RTL log with one run line cut short                  table refused (exit 2)
no_summary         RTL log without its summary line                     table refused (exit 2)
=================  ===================================================  ==========================================

Commands and times
------------------

``make bist-record`` (``BIST_NETLIST`` defaults to ``$(LAYOUT_DIR)/final.v``) took 6.6 s of simulation for the RTL
and 15.0 s for the netlist in r09. ``make bist-record-test`` ran in 35 s on the r08 layout. Lines from the r09 run::

    BENCH view netlist, ID 0000020b, 22 runs
    22 passed, 0 failed
    rtl: longest run 2615 cycles, limit 3000
    netlist: longest run 2615 cycles, limit 3000
    44 passed, 0 failed

Not run
-------

- Timing. The models have no delays, so "at speed" means the functional clock in a zero-delay simulation. The bist
  mode's timing is the sign-off's static timing, not this record.
- Faults in two or more macros at once (the testbench's bist run plants four), address decoder faults, read-disturb
  and inversion coupling faults, and faults in the collars, the comparators or the controller itself.
- A start refused while BIST runs, and a register-port reset during BIST. The testbench covers the first.
- This bench under Verilator. It uses ``bind`` and upward names into the macro models, and ran only in the project's
  four-state simulator.
- The fault kinds rest on the behavioural macro models, not on the SRAM's own cell array.
