Congestion at the issue buffer
==============================

Global routing ended with tracks over the adjusted capacity, every such edge
with free tracks left. The hot spot lay at x 86 to 93 um, y 84 to 88 um, in
the issue buffer's register fields and the dependence compare logic, where
the global router's tightest place asked for 102% of what detailed routing
can fill. The rest was M6 over the macros of lane pair 3.

A lower placement density spread the whole die, not the hot spot, and made
the overflow worse. Cell padding in global placement (two sites on each
cell) thinned the compare logic and took the hot spot to 84%. M5 to M7 reach
no cell pin, so they are derated by 0.15 instead of 0.25 at global routing
only, and the placer keeps the platform's values.

===========================================  ================  ======================
Run                                          Overflow          WNS placement / tree /
                                             (tracks / edges)  global route (ps, SS)
===========================================  ================  ======================
density 0.60, no padding                     134 / 115         106.6 / 71.4 / 60.5
density 0.55                                 225 / 203         110.2 / 76.4 / 56.5
padding 1 site                               39 / 39           121.1 / 88.4 / 78.1
padding 2 sites                              16 / 16           147.4 / 95.1 / 80.6
padding 2, M5 to M7 adjusted 0.15            5 / 5             147.4 / 95.1 / 80.9
===========================================  ================  ======================

The last five edges were M6 over the macros and one M4 edge. One hundred
congestion rounds instead of the default changed nothing, because the
router stops at edges that all have free tracks. The overflow was not yet
zero, and detailed routing was tried on this state in the next run.
