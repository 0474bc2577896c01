Scan chains by clock leaf
=========================

Hold repair of run 13's layout, rebuilt at 4 threads, inserted 3,406
buffers (2,822 at the clock tree and 584 at global route), 7.9% of the
43,087 cells. Each buffer was traced forward to the endpoints that it
serves, and an endpoint was classed by the start of its worst hold path:

========================================  ===================  ===================
Class                                     Buffers, area        After this run
========================================  ===================  ===================
Scan QN to SI                             1,890, 145.7 um2     469, 35.9 um2
Input ports (``wb_data`` 1,008,           1,178, 107.5 um2     1,180, 107.7 um2
``inst_data`` 160)
Register-file macro inputs                197, 14.8 um2        183, 13.6 um2
Macro inputs and register to register     71, 5.6 um2          86, 6.6 um2
``scan_in`` to the first SI               65, 5.9 um2          62, 5.7 um2
Other                                     5, 0.4 um2           5, 0.4 um2
Total                                     3,406, 279.9 um2     1,985, 170.0 um2
========================================  ===================  ===================

Cause
-----

The chains were stitched by location after the first global placement,
before the tree existed, so 4,588 of the 10,612 links joined flops on
different clock leaves and carried their skew into the SI hold check.
Before repair every link within one leaf had at least 16.9 ps at FF, and
all 1,650 SI endpoints under the 15 ps repair margin were on links between
leaves. The cause was the flow's order of steps, not the margin, and the
margin stays at 15 ps because sign-off needs it.

Fix
---

flow/scan_reorder.tcl re-stitches each chain after the tree is built and
before repair. It groups a chain's flops by the net on their clock pin,
splits a group where it is more than 10 um apart, and stitches the groups
west to east, each by nearest neighbour. Chain membership and the last flop
stay, buffers that fed only an SI are removed, and scan_chains.txt is
written again. A first version that ordered the groups badly made 77 mm of
links and overflowed global route::

    FLW-0994 Chains grouped by clock leaf: 4588 links between leaves before, 1148 after, 17141 um of links before, 20433 um after
    RSZ-0032 Inserted 1573 hold buffers.    (clock tree, was 2822)
    RSZ-0032 Inserted 412 hold buffers.     (global route, was 584)

================================================  =======================  =======================
Figure                                            Before                   After
================================================  =======================  =======================
Hold buffers, clock tree and global route         2,822 + 584              1,573 + 412
Cells, cell area                                  43,087, 9,914 um2        41,681, 9,820 um2
WNS at SS, placement, tree, global route, route   134.6, 150.9, 145.2,     134.6, 146.2, 140.0,
                                                  145.8 ps                 140.5 ps
Sign-off setup, SS, func                          +151.7 ps                +154.8 ps
Sign-off hold, FF, func and shift                 +13.0, +13.0 ps          +13.7, +13.7 ps
================================================  =======================  =======================

Sign-off's slack, structure, equivalence and electrical checks passed, and
so did ``make scan-shift`` (16 chains, no miss) and the floorplan check.
This run used the layer RC of run 13.

The input ports are now the largest class. The ``wb_data`` capture
registers sit behind a clock gate, so at FF their clock arrives at 187 ps
against the 157 ps mean arrival from which the port budgets count, and with
a minimum input delay of 0 they need about four buffers a bit. Clocking
those registers earlier, within the 30 ps port-register window, would
remove most of them; it was not tried.

Channels between the macros
---------------------------

``make channel-use`` measures, for each channel between the macros, the
cell utilization of its rows and the global-route use against capacity on
the worst layer at the worst cut (capacity is the free tracks after the
supply wires, scaled by the flow's layer adjustments, since the router
gives no query of its own). Every channel is at or below 50% of its
capacity:

=======================================  ===============  ==========  ====================
Channel                                  Cells in rows    Hold        Worst layer, used
                                                          buffers     of capacity
=======================================  ===============  ==========  ====================
Pair 0, within (16.21 um)                52.2% to 50.9%   152 to 69   M4, 231 of 454
Pair 0 to pair 1 (22.37 um)              39.0% to 38.0%   121 to 33   M3, 184 of 417
Pair 1, within (16.21 um)                44.7% to 43.7%   139 to 74   M4, 206 of 454
Pair 1 to pair 2 (28.41 um)              39.9% to 39.7%   50 to 6     M6, 194 of 347
Pair 2, within (16.21 um)                36.4% to 35.6%   81 to 34    M6, 170 of 347
Pair 2 to pair 3 (22.37 um)              40.8% to 39.9%   104 to 28   M3, 198 of 417
Pair 3, within (16.21 um)                50.2% to 49.2%   108 to 52   M4, 212 of 454
Bank 1 macro 3 to the payload macro      7.1%             0           at most 5.4%
=======================================  ===============  ==========  ====================

The macro inputs needed about 270 buffers, not the 3,500 that design review
item R15 allowed for, because they were only 4.2 ps short at FF before
repair.

The worst setup and hold paths of this run were not kept; runs 20, 21 and 23 give them.
