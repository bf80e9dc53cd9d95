r12: 1 GHz grade, trial synthesis and placement
================================================

Release 1.1's RTL synthesized at a core_clk period of 1,000 ps (``make grade-synth``) and placed on release 1.0's
floorplan with 1.0's settings (``make grade-place``), on working commits (afae390, and f41bae1 for the grade's make
include) that were not kept in the history; the grade's include and flow settings stand in 24f010f and 806887e. The
plan below was written after the second layout (r13) had been run. The grade's constraints are 1.0's with
``CORE_PERIOD=1000``, so the port budgets stay in picoseconds (fail stream 470, solution port 650, register port
2,500) and the crossings are bounded to 1,000 ps.

Synthesis
---------

44,608 cells, 12,988 of them registers (1.0 at 1,176 ps: 44,217 and 12,955). The synthesis estimate misses
1,000 ps by 37 ps; its worst path runs from ``u_selector.best_index[1]`` through two OR2 gates that each drive about
100 pins to ``u_selector.best_ncols[0]`` (-88 ps in its own report, before any buffering).

Path groups at placement
------------------------

Read on ``9_detail_place`` before any repair, at SS with ideal clocks, with the scan flops, clock gates, OCV and
uncertainty in (``flow/path_groups.tcl``, one group for each start and end)::

    stage 9_detail_place mode func wires placement: 55 failing endpoints
    group                                        endpoints   worst ps   total ps
    port fail_* -> u_capture                            3     -209.6     -399.2
    port sol_* -> u_selector                            3      -66.7     -174.2
    u_sequencer -> u_sequencer                         45      -49.3    -1095.3
    g_analyzer -> g_analyzer                            4       -2.0       -6.6

bist gives the same groups less the fail stream, which its constraints hold still. What the worst paths are made of:

- ``fail_data[31]`` to ``u_capture.buffer_bad[0]``: the malformed-record check, eight gates (OR4, OR5, OR4, OR4,
  OA33, AO221, OA21, AO21, AO222) behind the 470 ps input budget, which leaves 495 ps at 1 GHz against 671 ps at
  850 MHz. This is the group of 1.0's worst path. 1.0's +107.5 ps at sign-off was this path from ``fail_data[10]``
  to ``buffer_bad[1]`` with three hold buffers on the input's stem, which the OR tree shares with the direct data
  capture into ``u_capture.buffer_data``. With 176 ps less period and nothing else changed it would read about
  -68 ps.
- ``sol_ready`` to ``u_selector.state[0]``: eight gates after the 650 ps solution port budget, which leaves 315 ps.
- ``u_sequencer.scl_index[0]`` to ``ur_masks[16]``: the index fans out to 19 pins and an AO32 with a 252 ps slew
  decodes it, then two wide AND5 stages; 45 endpoints of ``ur_masks`` and ``rf_pending`` miss by up to 49 ps.
- ``g_analyzer[3].last_cols`` to ``cc_col[8]``: the analyzers' cover-state loop, 2 ps short.

The broadcast across both legs of the L, the SRAM clock-to-output paths and the solution port's outputs do not miss
at placement. After the flow's placement repair (``10_place_repair``: sizing, threshold swaps and rebuilt cones)
every group meets: worst +70.7 ps in func and bist, 46,506 cells, 2.5% SLVT.

Plan
----

- Fail stream into ``u_capture``: the depth is the RTL's, but the repair met it at placement. Watch its share of hold
  buffers on the input stems after the tree, since 1.0 lost about 100 ps there. If it binds after routing, move the
  hold delay from the stem to the short branches into ``buffer_data``.
- Solution port into ``u_selector``: its budget is fixed. Leave it to the repair, with SLVT on that cone if it
  misses after the tree.
- ``u_sequencer``: leave it to the repair (buffering of ``scl_index``); clone the index register in RTL only if a
  routed report still shows the fan-out.
- Analyzer loop, broadcast, SRAM outputs, solution port outputs: read again at global route.
- Post-route repair judges all four modes together (``ECO_SCENES``), so that shift-mode hold buffers are not paid
  for unseen by func setup.
- Route once the global-route reading is within 50 ps (5%) of the period. The SLVT budget (28%) is left unspent
  until a report asks for it.

Placement with the grade's final settings
-----------------------------------------

The table above is of the trial's placement, sized from the cells with 1.0's settings. ``make grade-path-groups``
reads the same stage of the grade as it now builds (1.0's outline kept by ``outline_half``, the other settings of
``grade/1ghz/settings.tcl``), before any repair; run on 2026-12-21 at ee6072f::

    stage 9_detail_place mode func wires placement: 96 endpoints below 0 ps
    group                                        endpoints   worst ps   total ps
    port fail_* -> u_capture                            3     -213.2     -393.8
    port sol_* -> u_selector                            3      -99.8     -274.8
    u_sequencer -> u_sequencer                         80      -70.5    -1786.4
    g_analyzer -> g_analyzer                           10      -11.7      -86.7

The groups are the trial's; the smaller outline brings more endpoints of ``u_sequencer`` and the analyzer loop below
zero before repair, and the placement repair and the tree then meet them (r13, L5).

Not run here: the tree, routing and sign-off, which the next records cover.
