r04: first routed layout
========================

Commit 7796b8a, ANALYZERS 10: placement repair, clock trees, global and detailed routing on M2 to M7.

===============  ========  ========  ========  ========
stage            setup SS  TNS       hold SS   hold FF
===============  ========  ========  ========  ========
placed, repair   +131.5    0         +26.7     n/a
clock tree       +92.8     0         +29.8     +8.8
routed           +157.9    0         +55.6     +24.7
===============  ========  ========  ========  ========

Slack in ps, func and bist alike. core_clk insertion delay was 240 to 271 ps at SS with 30.5 ps of skew over all
flops, reg_clk about 104 ps. Global route showed only local horizontal congestion of one track (capacity 6, usage 7);
the router finished with no violation and no antenna violation.

This run was not signed off. It was made before ANALYZERS was set to 13.
