r07: first whole sign-off
=========================

``make signoff`` on a clean worktree of commit 7d3d7e1 (RTL freeze, ANALYZERS 11). Verdict::

    SIGNOFF FAIL corby_ra (not signed off): 24 passed; failed: structure, crossings, ir, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Setup slack +77.6 ps and hold slack +11.5 ps over every mode and corner, power 107.4 mW, region time 381 cycles a
round, BIST 2,615 cycles. The failing lines and what followed:

- ``structure``: ``fail unread_input: 31 unread inputs ... reg_wdata[10], reg_wdata[11] ...``. Only CONTROL bit 0
  is writable, so bits 31 to 1 of the write data have no register. They are listed under ``[[allow]]`` with that
  reason (commit 394f82a).
- ``crossings``: ``fail reset/core_rst_n: core_rst_n reaches g_analyzer[0].u_analyzer.u_clock_gate.u_icg.ENA,
  which is no flip-flop ... and 4414 more``. The test-mode bypass of the reset synchronizer had been mapped to an
  OA222 whose consensus term ``(rst_n | q)`` still passed the raw pin with test_mode at 0. The bypass is now a kit
  AO22 cell kept as written (commits 55bf20a, c982f46). ``fail other/core_rst_n ... matches no crossing``: shift
  and capture time the resets as synchronous inputs, so that entry was dropped.
- ``electrical``: ``slew/func/SS: 47 pins over; worst load_slew4423/A 0.3345 ns (at most 0.32)``. The collar select
  from ``u_mbist.bist_mode`` is constant in func and bist, so only the capture-mode repair saw it switch, and that
  repair did not buffer for slew. It does now (commit a470ea5).
- ``ir``: ``drop/VDD: 3.3271 % (at most 3), 23.3 mV at u_bank1.u_scl...u_macro``; VSS 3.3623%. The four 64x28
  macros dropped 17 to 23 mV, the register files about 12 mV and the logic under 3 mV. A 6 um tall macro was
  crossed by a single M6 pair. M6 straps now come every 2.7 um and the SRAM M5 straps every 1.35 um (commit
  74eccdc). An ``--only ir,power,grid,electrical,slack`` run on that grid read 2.12% (14.8 mV), with electrical and
  slack passing.
- ``record``: ``runs/signoff.csv has no row for corby_ra``. The next whole run records its figures.
