Release 1.1
===========

``make eco-in-order SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit ef65a45. It built release 1.0 from the sources (tech, synthesis,
layout and its ECO stage, whose final DEF is byte-identical to run 23's),
synthesized the patched RTL, edited the routed release 1.0 database, proved
the placed and final netlists of the edit equal to the patched RTL, wrote
and checked the views of release 1.1, ran the project's own checks on the
new layout, and ran the sign-off. It took 44 min 46 s at 8 threads for the
flow and 4 for the checks, of which the views and their Liberty check took
about 25 minutes::

    eq-in-order: PASS, the placed and final netlists of the ECO are equal to the patched RTL
    liberty_check: PASS .../in_order/views/heathfield_shift_ff.lib and .../heathfield_shift_ff_early.lib
    PASS  frozen       7 of 7 items passed
    PASS  goals        12 of 12 items passed
    SIGNOFF PASS heathfield_in_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release bars then ran on the same build
(``signoff run signoff/heathfield_in_order.toml --release -j 6``, 18 min 7 s),
with the figures of this run, now in runs/signoff.csv, compared::

    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS heathfield_in_order: 30 passed; not applicable: antenna, rebuilt, levels, faults

An extra bench does not count at a release, so the release bars ran the
twelve runs of the design's bench and not the five in-order runs; the
sign-off run above ran those in its coverage and mutant checks.

Every check that the project runs beside sign-off passed on the release 1.1
layout:

=============================  ===================================  =======
Check                          Result                               Verdict
=============================  ===================================  =======
Equivalence to patched RTL     placed and final netlists            pass
Floorplan and scan targets     every item; utilization 47.8%        pass
                               without fill
Stage margins                  routed WNS 109.1 ps against 109.1    pass
                               for release 1.0, loss 0.0 ps
                               (margin 35 ps); earlier stages are
                               release 1.0's
Scan shift                     16 chains, chain 14 now 665 flops,   pass
                               0 misses
Four-state reset               patched RTL, its synthesis, final    pass
                               netlist
SLVT share                     0% at synthesis and on the layout    pass
Layer RC, M2 to M7             C -5.1, -0.4, +2.5, -3.3, +2.9,      pass
                               +5.7%; R +0.2 to +1.2%
Slack, 1,000 worst endpoints   largest +52.0 ps at                  pass
                               ``u_alias_table.valid[18]``, median
                               16.2 ps, 90th percentile 28.2 ps
Liberty views                  func SS, TT, FF and shift SS, FF,    pass
                               9,672 arcs each, 0 misses
=============================  ===================================  =======

The planned figures of the edit, set in the specification before the first
layout run, were all met:

=====================  =======  ========
Figure                 Planned  Measured
=====================  =======  ========
Cells added            40       37
Cells removed          0        0
Cells moved            0        0
Cells resized          0        0
Nets rerouted          150      89
=====================  =======  ========

=======================================  ==================  ==================
Figure                                   Run 23 (1.0)        This run (1.1)
=======================================  ==================  ==================
Setup, SS, func                          +116.1 ps           +116.3 ps
Hold, FF, func and shift                 +13.4 ps            +13.4 ps
Setup, SS, shift                         +6466.4 ps          +6466.6 ps
Synthesized cells, placed cells          33,759, 41,796      33,918, 41,833
Sign-off's cell area                     7,394.7 um2         7,398.4 um2
Wire length                              399,820 um          400,069 um
Clock latency, skew, port skew           400, 24.2, 9.8 ps   400, 24.2, 9.8 ps
Static drop                              0.98%               0.98%
Power of the workload                    101.2 mW            101.2 mW
Judged DRC markers, stock markers        0, 47,894           0, 47,895
Coverage, lines and branches             100%, 100%          100%, 100%
Mutants caught, all and control          29 of 30, 19 of 20  29 of 30, 19 of 20
``dispatch_per_kcycle``                  1000                1000
``in_order_dispatch_per_kcycle``         -                   1000
=======================================  ==================  ==================

The five in-order runs passed in sign-off's coverage check, and the in_order
run printed ``FIGURE in_order_dispatch_per_kcycle 1000``. The synthesized
count is the patched RTL's, which sign-off's equivalence compares with the
final netlist.

Worst paths, as ``make in-order-worst-paths`` reads sign-off's reports. They
are the paths of run 23, with the select path unchanged at +120.3 ps; the
ECO's own worst path through the new cells is +123.9 ps at SS (run 26)::

    worst-paths: func/SS/setup.rpt
    +116.3 ps  inst_data[74] -> u_input.held[4]$_SDFF_PP0_
    +120.3 ps  u_alias_table.valid[18]$_SDFFE_PP0P_ -> u_select.rename_source_row[7]$_DFFE_PP_
    +123.7 ps  u_alias_table.valid[18]$_SDFFE_PP0P_ -> u_select.rename_dst[1]$_DFFE_PP_
    worst-paths: func/FF/hold.rpt
    +13.4 ps  u_lane0.g_collector[4].g_slot[0].held[4]$_DFF_P_ -> u_lane0.g_collector[4].g_slot[1].held[14]$_DFF_P_
    +14.2 ps  u_lane4.broadcast_data[10]$_DFF_P_ -> u_lane4.dispatch_data[0]$_DFF_P_
    +14.2 ps  u_lane0.g_collector[5].g_slot[2].held[9]$_DFF_P_ -> u_lane0.g_collector[6].g_slot[0].held[19]$_DFF_P_
    worst-paths: shift/SS/setup.rpt
    +6466.6 ps  inst_data[74] -> u_input.held[4]$_SDFF_PP0_
    +6475.0 ps  inst_data[72] -> u_input.held[7]$_SDFF_PP0_
    +6479.8 ps  disp_ready -> u_lane0.u_dispatch_gate.u_cell
    worst-paths: shift/FF/hold.rpt
    +13.4 ps  u_lane0.g_collector[4].g_slot[0].held[4]$_DFF_P_ -> u_lane0.g_collector[4].g_slot[1].held[14]$_DFF_P_
    +14.2 ps  u_lane4.broadcast_data[10]$_DFF_P_ -> u_lane4.dispatch_data[0]$_DFF_P_
    +14.2 ps  u_lane0.g_collector[5].g_slot[2].held[9]$_DFF_P_ -> u_lane0.g_collector[6].g_slot[0].held[19]$_DFF_P_

The DRC deck of this run checked its fixed draw of 47 windows; run 28
counts the windows of the seeded draws on the same GDS.

Release 1.0 still builds
------------------------

``make signoff`` for release 1.0 then ran in a clean checkout of commit
20fda16, with the shift-mode views and the floorplan check of release 1.1.
It took 43 min 1 s. The final DEF is byte-identical to run 23's, every check
that the project runs beside sign-off passed (stage margins 124.2, 130.8,
111.9 and 109.1 ps as in run 23, and the Liberty check of all ten views with
9,672 arcs each and no miss), and sign-off compared the recorded figures of
release 1.0::

    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS heathfield: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
