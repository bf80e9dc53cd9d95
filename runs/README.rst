Runs
====

One row a run that decided something. Timing is at the SS corner with 5% OCV and 35 ps setup uncertainty, hold at
FF with 8 ps. Figures at placement use ideal clocks; after the tree they use propagated clocks. Macro paths rest on
the typical-only SRAM view with a 10% derate, so every slack that ends at a macro is an estimate. Each record names
the commit of the RTL and scripts that it ran.

====  ================  ==========  ============  ==========  =========  =========  ========  ===========  ===============
run   commit            analyzers   stage         WNS (ps)    TNS (ps)   hold (ps)  overflow  router DRC   area (um2)
====  ================  ==========  ============  ==========  =========  =========  ========  ===========  ===============
r01   c209155           10 and 20   synthesis     n/a         n/a        n/a        n/a       n/a          see record
r02   c209155           10          placement     -209.6      -47,232    +20.2      n/a       n/a          9,051 cells
r03   9a8d5b2           10          placement     +19.2       0          n/a        n/a       n/a          n/a
r04   7796b8a           10          routed        +157.9      0          +24.7      0         0            see record
r05   f70f072           13 to 16    clock tree    see record  n/a        n/a        n/a       n/a          see record
r06   7c87388           10, 11, 13  routed        +111.9      0          +14.8      n/a       n/a          see record
r07   7d3d7e1           11          sign-off      +77.6       0          +11.5      n/a       0            8,627
r08   74eccdc           11          sign-off      +141.5      0          +5.4       n/a       0            8,794
====  ================  ==========  ============  ==========  =========  =========  ========  ===========  ===============

Records: ``r01_trial_synthesis.rst``, ``r02_first_placement.rst``, ``r03_capture_depth.rst``,
``r04_first_route.rst``, ``r05_sizing.rst``, ``r06_final_sizing.rst``, ``r07_first_signoff.rst``, ``r08_signoff_pass.rst``.
