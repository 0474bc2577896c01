Payload macro place
===================

The payload macro stands in the north-east corner. Its write data crosses
most of the width from the input register under the instruction pins,
which are centred at x = 51.3 um, and its read data goes to the 368
collector payload registers, which placement puts beside the macro. Five
places between the instruction pins and the middle of the width were laid
out to global route at 3 threads, from the layout of run 13.

The macro blocks M2 to M4 over its area. Against the north edge at
x = 79.758 um (R0 and MY), and at the foot of the north band at
x = 93.258 um, the flow stopped with two or three gcell edges over capacity
just inside the macro's edges::

    [ERROR FLW-0980] Global routing left gcell edges over capacity: congestion.rpt 3, ... congestion_post_repair_timing.rpt 3

=============================  ==========  ==========  ==========  ========  ===========  ===========
Place (xMin, orientation)      WNS place   WNS tree    WNS global  Overflow  Write HPWL   Read HPWL
                                                       route                 (um)         (um)
=============================  ==========  ==========  ==========  ========  ===========  ===========
Corner 201.258, R0             134.6       150.9       145.2       0         6,182        1,268
North edge 79.758, R0          92.8        119.7       -           3 edges   1,810        2,238
North edge 79.758, MY          124.4       147.4       -           3 edges   2,092        2,395
Band foot 93.258, R0           114.3       134.0       -           2-3       2,954        1,926
Over the gap 106.758, R0       112.4       142.8       128.0       0         3,490        1,498
=============================  ==========  ==========  ==========  ========  ===========  ===========

Only the place over the collector control gap (x = 106.758 um,
y = 77.760 um) routed clean, and it was carried to GDS and through sign-off's
power, drop, slack, electrical, clocks, macros, grid, routing and DRC checks,
which all passed. The paths, routed and extracted in the functional mode,
with setup at SS and hold at FF, corner against gap:

==========================================  ================  ==============  ============
Path                                        Wire (um)         Setup SS (ps)   Hold FF (ps)
==========================================  ================  ==============  ============
``inst_data[45:0]`` to the input register   1,632 to 410      328.2, 339.4    21.3, 21.6
Input register to macro write data          6,455 to 3,646    687.2, 717.8    29.7, 33.2
Macro read data to collector payload        1,374 to 1,614    780.6, 772.6    190.1, 195.8
Collector payload to dispatch register      3,368 to 2,425    378.3, 727.9    15.4, 14.4
Read address and enable                     632 to 197        176.9, 137.0    47.0, 37.5
Write address and enable                    729 to 348        536.7, 500.2    37.3, 35.7
Block                                       383,998 to        WNS 145.8,      13.2, 13.7
                                            377,317           130.7
==========================================  ================  ==============  ============

Over the gap the write data runs half as far and the block's wire falls
1.7%, but every payload path keeps more than 300 ps of slack in either
place, and power and drop did not change. WNS fell 15.1 ps, and the read
address lost 39.9 ps and gained four hold buffers. The gap place also
overflowed (2 edges at x = 33 to 39 um) once the layer RC of run 15 and the
chains of run 17 were in. The corner was kept, and the reason stands in the
specification's floorplan section. The grid script now stops (FLW-0932) if
the payload macro's middle is not midway between a VSS and a VDD strap,
since the drop fix of run 12 rests on that, and ``flow-checks-selftest``
has a bad case for it. Not run: the whole sign-off and ``make test`` on the
gap layout.

The worst setup and hold paths of this run were not kept; runs 20, 21 and 23 give them.
