r05: sizing
===========

After the analyzer rework an analyzer cost about 1,000 cells. We ran synthesis, placement with repair and the clock
tree at four counts (``make cts ANALYZERS=N`` into ``build/size``, RTL of commit f70f072; the runs at 15 and 16
started just before the capture change 9a8d5b2 landed):

==========  ==========  ==========  ==========
analyzers   synthesis   placed      clock tree
==========  ==========  ==========  ==========
10          42,215      44,265      n/a
13          45,101      47,036      49,669
14          46,128      48,233      50,957
15          46,972      49,023      51,289
16          48,114      50,680      52,079
==========  ==========  ==========  ==========

13 comes nearest the planned 50,000 cells once the tree and its hold buffers are in, so ANALYZERS is 13
(commit bcf10cb). 10 to 19 analyzers need two rounds, so the region time per round is the same for all of these.
