r01: trial synthesis
====================

Commit c209155, ``make synth`` at the SS corner with the 1.176 ns clock, all three thresholds offered.

==========  ======  =========  ===========
analyzers   cells   registers  SLVT share
==========  ======  =========  ===========
10          54,270  13,163     3.0%
20          76,804  n/a        n/a
==========  ======  =========  ===========

About 2,260 cells an analyzer, so only the lowest legal count came near the planned 50,000 placed cells. We set
ANALYZERS to 10 (commit 0faac8a). The capture unit with its 256-entry CAM and the 1,024 column counts was about
22,000 of the cells.

This count was superseded by r05 once the analyzer had been reworked (about 1,000 cells an analyzer).
