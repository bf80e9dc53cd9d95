r06: sizing at the routed layout
================================

r05 sized the block at the clock tree. The flow then gained setup and hold repair in all four modes after the tree
and at global route, and the routed count at 13 analyzers came out at 53,733 placed cells, about 4,000 above the
count after the tree. Most of the growth is hold buffers: the logs show 1,665 and 3,546 in the two largest repair
steps, mainly on the short scan links at the fast corner.

We routed 10 and 11 analyzers with the same scripts (``make route ANALYZERS=N`` into ``build/size2``, commit 7c87388
plus the flow edits then in the work tree) and counted placed cells with ``checks/targets_check.py``:

==========  ==========  ============  =============  ==========  ==========
analyzers   synthesis   placed cells  setup SS (ps)  hold SS     hold FF
==========  ==========  ============  =============  ==========  ==========
10          42,248      49,050        +127.7         +15.5       +9.2
11          43,237      49,993        +111.9         +37.0       +14.8
13          45,117      53,733        +83.1          +39.1       +14.9
==========  ==========  ============  =============  ==========  ==========

Slack is func mode with extracted wires. 11 comes nearest the planned 50,000 cells, so ANALYZERS is 11 and the RTL is
frozen at commit 7d3d7e1. Ten to nineteen analyzers all need two rounds, so the region time does not change.
