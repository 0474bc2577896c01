First grade synthesis and layout
================================

This run took the 938 MHz grade from its constraints to GDS for the first
time, at 8 threads, over commits e69aee3 to a0d407c: the grade's technology
set-up (``make grade-938-tech``, margins 53, 43 and 32 ps), synthesis at
1066 ps (``make grade-938-synth``) and the grade's layout stages.

Synthesis
---------

Synthesis met the clock on its own estimate with 5 ps to spare. Its latest
path runs from ``u_alias_table.broadcast_onehot[18]`` to
``u_select.rename_source_row[0]``. Every register is an LVT flop (10,621
``DFFHQNx1`` and 8 ``DFFHQNx2``), for the shorter clock-to-output and setup
on the rename and select paths. A first try that left the flops' flavour
free met the clock with 1 ps to spare, mapped most flops to RVT and put
96.6% of the cells in RVT, so the flops were fixed to LVT.

==============================  ==================  ==================
Figure                          Release 1.0         This run
                                (1176 ps)           (1066 ps)
==============================  ==================  ==================
Cells (limit 67,000)            33,768              33,991
Logic cells, registers          -                   33,961, 10,629
Clock gates                     -                   208
Area with the macros            8,140.2 um2         8,144.8 um2
Cells in LVT, RVT, SLVT         -                   32.7%, 65.7%, 1.6%
==============================  ==================  ==================

Scan outputs on one net
-----------------------

The first placement missed its margin by far: the stage WNS was -290.8 ps,
and placed timing -227.1 ps at ``scan_out[15]``. All 16 ``scan_out`` ports
hung on one net, driven by ``scan_out_buffer_15`` with a fanout of 16,
173.9 fF and a 1,339 ps slew.

The synthesized netlist drives each scan output through a buffer from one
tie net. Global placement removed those 16 buffers as redundant, which
joined the 16 port nets into one, and the chain stitch then took that
shared net as the output of every chain, so the last chain's buffer drove
all the ports. Release 1.0's netlist has the same structure, and its global
placement also removed 16 buffers, but its scan outputs kept nets of their
own; why the two differ was not looked into. The stitch now gives a port that shares its net
with other ports a net of its own. Placed timing then read
(build/flow/reports/asap7/heathfield/grade_938/3_placed_timing.rpt)::

    tns max 0.0
    wns max 0.0
    worst slack max 120.9
    worst slack min 2.2
    u_alias_table.memory_count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1006.7  885.8  120.9 (MET)

==============================  ===================  ===================
Figure                          Before               After
==============================  ===================  ===================
Placed timing (ideal clocks)    -227.1 ps at         +120.9 ps at
                                ``scan_out[15]``     ``u_alias_table.
                                                     memory_count[2]``
Stage WNS at placement          -290.8 ps            83.3 ps (margin
                                                     53 ps)
Nets of the 16 scan outputs     1, fanout 16,        16
                                173.9 fF, 1,339 ps
SLVT share                      -                    0.66%
Placed utilization              -                    46%
==============================  ===================  ===================

Spare flops
-----------

The spare flops have their clocks tied low, so the flow's placed-timing
check stopped on 64 unclocked register pins (FLW-0962, the
``spare_G_sdfh_N/CLK`` pins). That check now accepts exactly the spare
flops whose clock is on their own group's tie net, and fails on any other
unclocked register. The chain regrouping at the clock tree counted the 64
spare flops as scan flops and reported 10629 of 10693 flops on chains
(FLW-0993). The spares are now left out of that count.

Global-route overflow
---------------------

Global routing left M2 edges over the adjusted capacity, at first one edge
at (149.3, 88.35) um with a capacity of 20 and a usage of 21, and free
tracks on every such edge. The grade's global placement put the alias
table at the east of the north band (x 131 to 167 um), where release 1.0
had the issue buffer, and spare group 29 stood beside the edge.

==========================================  ==========================
Trial                                       Global route
==========================================  ==========================
Two sites of placement padding              1 edge over
(release 1.0's, run 04)
Each spare group moved to the emptiest      2 edges over
point within 6 um of its grid point
No spare cells                              3 edges over
Placer routability target 0.9 of capacity   2 edges over
Three sites of placement padding            no edge over, tightest
                                            region 84% at
                                            (145.9, 49.0) um
==========================================  ==========================

The run without spares shows that they did not cause the overflow. The
grade keeps three sites of padding and the spare groups moved away from
dense logic. The overflow check had also read the congestion reports of
the run before, so the grade's global-route rule now deletes them first.

With three sites of padding and the first clock tree, a four-stage trunk,
every stage closed to its margin:

=====================  ============  ===========
Stage                  WNS           Margin
=====================  ============  ===========
Placement              94.3 ps       53 ps
Clock tree             115.2 ps      43 ps
Global route           91.4 ps       32 ps
Route                  90.0 ps
=====================  ============  ===========

The mean insertion delay of this tree was 342.7 ps routed, over the 300 ps
target, which run 31 takes up.

Not run or not kept
-------------------

No sign-off ran on these layouts, and this record gives no hold, TNS or
flow area figure for them. Run 32 gives the sign-off's figures for the
layout that followed. Only the overflow of each global-route trial is
recorded, not its timing.
