Release 1.3, first layouts
==========================

The development build of commit a52763c (the plan) ran the release 1.1
netlist through the flow variant ``in_order_respin`` with 8 threads
(``make respin-eco THREADS=8 FLOW_THREADS=8``). The grid stage had passed
the macro row check before placement::

    macro_rows: PASS, .../in_order_respin/2_floorplan.def: 726 supply rows of 9 macros, each with at least 2 stacks
    of its own net to M9, no short, no pad within 64 nm of a signal pin edge, no narrow pad

With release 1.0's placement padding of two sites, global routing ended
with four gcell edges one track over capacity, and the flow's own check
stopped the run::

    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
    [ERROR FLW-0980] Global routing left gcell edges over capacity: congestion.rpt 4, ...

All four edges lie in the north band at x 60.4 to 63.8 um and y 88.4 to
94.6 um, horizontal, among the cells above lane pair 1's bank 0 macro, and
none over a macro or in a channel. Release 1.3 adds release 2.0's spare
cells (448 in 32 groups) and clock entry to release 1.0's placement, and
release 2.0, with the same die, clock plan and spares, places with three
sites of padding and routed clean. The next run used three sites
(commit 5824f0d) and routed with no overflow. The router's log counts the
overflow after each of its extra iterations, and an earlier version of this
record quoted the count after the second (12 tracks on 12 gcell edges) as if
it were the result. The router went on to a third iteration, and its final
congestion report, which the flow's check reads, has no edge over capacity::

    [INFO GRT-0102] Start extra iteration 2/30
    [INFO GRT-9038] Overflow: 12 tracks on 12 gcell edges, 0 edges short of tracks.
    [INFO GRT-0102] Start extra iteration 3/30
    [INFO GRT-0096] Final congestion report:
    Total          2787866        700932           25.14%             0 /  0 /  0
    route_overflow: PASS, no gcell edge over capacity
    band_congestion: die tightest (135.7, 90.1) (137.9, 92.3) um 85%, 0 tracks past 115%, 0 gcell edges lack tracks

The router writes a congestion report file only where edges are over
capacity, and this run has none (``tclsh flow/route_overflow.tcl`` on its
reports folder, the same check that the flow's global-route stage runs).

The flow then ran to GDS and the ECO stage, which found nothing to repair:

==========================  =============================
Figure at the routed stage  Three sites (commit 5824f0d)
==========================  =============================
Setup WNS, SS / FF          +102.8 / +336.3 ps
Hold WNS, SS / FF           +24.1 / +9.1 ps
Mean insertion, SS          275.6 ps (267.8 to 283.6)
Macro insertion, SS         294.6 to 302.8 ps
Port register offset, SS    7.8 ps
Hold buffers                1,512 at the tree, 235 at global route
Utilization                 47.6% placed, 48% routed
==========================  =============================

What changed in the plan: ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` = 3 in the
variant's settings. Every later build of release 1.3 is this one.
