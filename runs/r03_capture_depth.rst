r03: capture logic depth
========================

Commits 27ed0da and 9a8d5b2 changed ``rtl/corby_capture.v`` only:

- the spare-row valid bit and the old-word selects of a merge are registered a stage earlier,
- the test whether a word lies outside the must-repair columns uses the column counts at three alone (a miss always
  has an old word of zero, and a must-repair column always holds a count of three; two assertions hold both facts),
- saturating bit counts use an AND-OR tree, and the new must-repair bits come from prefix ORs,
- the format check and the region-tag compare are made a cycle earlier, as a record enters the intake buffer.

Capture endpoints at detailed placement (ANALYZERS 10, ideal clocks, no repair):

==========  ==========  =========  =================
commit      WNS (ps)    TNS (ps)   failing endpoints
==========  ==========  =========  =================
0faac8a     -159.1      -3,775     108
27ed0da     +13.6       0          0
9a8d5b2     +33.5       0          0
==========  ==========  =========  =================

The whole block was at +19.2 ps at detailed placement in the last run. The function was held by a cycle-by-cycle
comparison of the old and new capture on all case files and about 70,000 generated records a seed (three seeds),
and by all testbench runs. The equivalence check was not run on this change alone.
