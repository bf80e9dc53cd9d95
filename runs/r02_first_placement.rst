r02: first placement
====================

Commit c209155, ANALYZERS 10, flow through detailed placement with no timing repair, ideal clocks.

- 56,278 placed cells, 4,538 taps and end caps, 16 macros. L at 54% of 9,051 um2 of cells plus 5,501 um2 of macros
  gave a box of 192.24 um. Utilization of the L 55.7%.
- func and bist: WNS -209.6 ps, TNS -47,232 ps, 1,627 failing endpoints, the same paths in both modes.

The worst path ran from ``u_capture.m_key[13]`` to ``u_capture.word_count[1]`` through 27 cells::

    u_capture.m_key[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    118.6  118.6
    load_slew1629/Y (BUFx5_ASAP7_75t_R)    fanout 45        79.2  664.1
    _095875_/Y (OR5x1_ASAP7_75t_SL)                         72.5 1151.4
    u_capture.word_count[1]$_DFFE_PP_/D                          1317.7
    slack (VIOLATED)                                             -209.6

The CAM key compare (about 12 levels), the must-repair test of the word and the store decision all sat in one
stage. The other failing groups were the column counts (1,599 endpoints, -92 ps) behind the same key decode, and
14 analyzer compare endpoints (-77 ps). This was RTL depth, not placement, so the fix went into the RTL (r03).
