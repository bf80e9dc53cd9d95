Runs
====

One row a run that decided something. Timing is at the SS corner with 5% OCV and 35 ps setup uncertainty, hold at
FF with 8 ps. Figures at placement use ideal clocks; after the tree they use propagated clocks. Macro paths rest on
the typical-only SRAM view with a 10% derate, so every slack that ends at a macro is an estimate. Each record names
the commit of the RTL and scripts that it ran.

====  ================  ==========  ============  ==========  =========  =========  ===============  ===========  ================
run   commit            analyzers   stage         WNS (ps)    TNS (ps)   hold (ps)  overflow         router DRC   cell area (um2)
====  ================  ==========  ============  ==========  =========  =========  ===============  ===========  ================
r01   c209155           10 and 20   synthesis     n/a         n/a        n/a        n/a              n/a          not recorded
r02   c209155           10          placement     -209.6      -47,232    +20.2      n/a              n/a          9,051
r03   9a8d5b2           10          placement     +19.2       0          n/a        n/a              n/a          not recorded
r04   7796b8a           10          routed        +157.9      0          +24.7      18 (rerun)       0            not recorded
r05   f70f072           13 to 16    clock tree    see record  n/a        n/a        n/a              n/a          not recorded
r06   7c87388           10, 11, 13  routed        +111.9      0          +14.8      not recorded     n/a          not recorded
r07   7d3d7e1           11          sign-off      +77.6       0          +11.5      2 (rerun)        0            8,627
r08   74eccdc           11          sign-off      +141.5      0          +5.4       12               0            8,794
r09   47def88           11          release       +107.8      0          +18.1      22               0            8,881
r10   8b8574c           11          ECO sign-off  +107.5      0          +11.4      n/a              0            8,909
r11   8b8574c           11          release 1.1   +107.5      0          +11.4      n/a              0            8,909
r12   afae390           11          placement     -209.6      -1,675     +24.2      n/a              n/a          not recorded
r13   cf9900a           11          routed        +32.0       0          +13.7      13               0            not recorded
r14   cf9900a           11          sign-off      +39.0       0          +10.8      13               0            8,872
r15   019e1e1           11          release 1.2   +39.0       0          +10.8      13               0            8,872
r16   90b608c           11          mutant draw   n/a         n/a        n/a        n/a              n/a          n/a
r17   90b608c           11          mutant draw   n/a         n/a        n/a        n/a              n/a          n/a
r18   6896884           11          mutant draw   n/a         n/a        n/a        n/a              n/a          n/a
r19   988cff7           11          release runs  +39.0       0          +10.8      13               0            8,872
r20   fb47e89           11          routed        +78.1       0          +16.1      49               0            not recorded
r21   fb47e89           11          sign-off      +85.3       0          +15.2      49               0            9,004
r22   fb47e89           11          metal ECO     +85.3       0          +5.6       n/a              0            9,004
r23   e48fa14           11          release 1.3   +85.3       0          +15.2      49               0            9,004
r24   858eb57           11          metal ECO     +85.3       0          +15.1      n/a              0            9,004
r25   bce47aa           11          release 1.4   +85.3       0          +15.1      n/a              0            9,004
r26   17eb4da           11          routed        +124.7      0          +13.4      12               0            not recorded
r27   5d4a4d3           11          sign-off      +141.1      0          +16.1      12               0            8,819
r28   e15c2da           11          release 1.5   +141.1      0          +16.1      12               0            8,819
r29   bf2238f           11          release runs  +141.1      0          +16.1      12               0            8,819
====  ================  ==========  ============  ==========  =========  =========  ===============  ===========  ================

Runs r12 to r15 are of the 1 GHz grade (release 1.2), timed against 1,000 ps; the others against 1,176 ps. r12's
figures are before the placement repair, and r13 gives the grade's last layout (L5) and the record the four before it.
The commits named for r12 to r14 (afae390, cf9900a) were working commits that were not kept in the history; their
sources stand in the commits from 2f15a2a to ee6072f. Runs r16 to r18 are mutant draws of the sign-off's mutant check
with other seeds on release 1.1's sources, outside the sign-off, and build no layout. r19 signed off 1.0, 1.1 and the
grade again with the extended testbench; its row gives the grade's figures, and 1.0's and 1.1's are those of r09 and
r11, from the same layouts. Runs r20 to r22 are of release 1.3: r20 gives the flow's figures of its third layout and
the record the two before it, r21 that layout's whole sign-off, and r22 a metal-only ECO rehearsal on that layout, not
a release; r22's cell area is 1.3's, because no cell changed, and its hold is the shift-mode path that the new
revision opens (the record). r23 is the release run that signed off the four releases. r24 is release 1.4, a change
of metal on 1.3's layout, with its whole sign-off run that recorded its figures, and r25 the release run that signed
off all five releases; its row gives 1.4's figures. r26 to r28 are release 1.5, the compact derivative: r26 the
floorplans tried for its smaller L and the flow's figures of the kept layout at commit 17eb4da, r27 the layout after
the ECO's hold margin was raised and its whole sign-off run, which recorded its figures, and r28 the release run that
signed off all six releases; its row gives 1.5's figures. r29 signed off the six releases again after two RTL
assertions were mended for a core reset in analysis, with the same netlists and layouts; its row gives 1.5's figures.

Overflow is the count of tracks over the global router's adjusted capacity (a quarter of each layer's tracks held
back) after the last global route of the run. Every such gcell edge still had free tracks, so none exceeded a layer's
real capacity. The r04 and r07 figures come from a rerun of ``make global-route`` at their commits on 2026-12-20 with
the installed tools. The rerun at 7c87388 (r06) stopped in its clock tree script with those tools, so r06 has no
figure. Cell area is the standard-cell area in um2: at synthesis for r02 (the floorplan's input) and as signed off
(``cell_area_um2``) from r07 on. The ECO runs r10 and r11 route incrementally on 1.0's global routes and have no
overflow figure of their own.

Records: ``r01_trial_synthesis.rst``, ``r02_first_placement.rst``, ``r03_capture_depth.rst``, ``r04_first_route.rst``,
``r05_sizing.rst``, ``r06_final_sizing.rst``, ``r07_first_signoff.rst``, ``r08_signoff_pass.rst``,
``r09_release.rst``, ``r10_eco.rst``, ``r11_release_1_1.rst``, ``r12_grade_trial.rst``, ``r13_grade_layouts.rst``,
``r14_grade_signoff.rst``, ``r15_release_1_2.rst``, ``r16_mutant_draw_seed_2.rst``, ``r17_mutant_draw_seed_3.rst``,
``r18_mutant_draw_seed_3_rerun.rst``, ``r19_signoff_bench_update.rst``, ``r20_spares_layouts.rst``,
``r21_spares_signoff.rst``, ``r22_spares_rehearsal.rst``, ``r23_release_1_3.rst``, ``r24_rev2_layout.rst``,
``r25_release_1_4.rst``, ``r26_compact_floorplans.rst``, ``r27_compact_signoff.rst``, ``r28_release_1_5.rst``,
and the BIST record ``bist_record.rst``. The pictures ``corby_ra_placed.png`` (before fill) and ``corby_ra_routed.png`` (M4, M6 and M7)
are of the r09 layout, drawn by ``make readme-picture``, and ``corby_ra_eco.png`` shows the cells that the 1.1 ECO
inserted round the register file, drawn by ``make eco-picture`` from the r10 layout, which r11 rebuilt unchanged.
``corby_ra_1ghz_placed.png`` and ``corby_ra_1ghz_routed.png`` are of the grade's L5 layout (r13 and r14, which r15
rebuilt byte-identical), drawn by ``make grade-picture``. ``corby_ra_spares_routed.png`` is release 1.3's r20 layout
with its spare cells highlighted, drawn by ``make spares-picture``. ``corby_ra_rev2_routed.png`` and
``corby_ra_rev2_detail.png`` are release 1.4's r24 layout, which r25 rebuilt with the same DEF checksum, with its
spares in use and changed nets highlighted, drawn by ``make rev2-picture``. ``r26_floorplans.png`` shows the congestion of the five
floorplans of r26, and ``corby_ra_compact_placed.png``, ``corby_ra_compact_routed.png`` and
``corby_ra_compact_congestion.png`` are release 1.5's r27 layout, which r28 rebuilt with the same DEF checksum,
drawn by ``make compact-picture``. ``r28_ir_read.py`` prints the figures of the drop table in r28's record from its voltage files.
