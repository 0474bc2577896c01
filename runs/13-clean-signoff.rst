Clean rebuild and whole sign-off
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh checkout of commit
7636da3: technology set-up, synthesis, the layout to GDS, the project's own
checks and the whole sign-off run in both modes at SS, TT and FF. It took
16 minutes, 13 of them in the sign-off command, and the sign-off command
ended::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 46772 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 68 pin shapes on M9; VSS over its 69 pin shapes on M9
    PASS  goals        5 of 5 items passed
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS heathfield: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rebuild gave the same figures as run 12 at every stage.

=======================================  =================  =================
Figure                                   Result             Limit
=======================================  =================  =================
Setup, SS, func                          +151.7 ps          0
Hold, FF                                 +13.0 ps           0
Clock latency, skew, port skew           336, 27.1, 16.2    port skew 30 ps
                                         ps
Clock pin slew at TT                     32.9 ps            60 ps
Static drop                              0.98%, 6.8 mV      2%
Power of the workload                    100.9 mW
Router violations, judged DRC markers    0, 0               0
Placed cells, utilization                43,087, 48.1%
=======================================  =================  =================

The project's own checks gave:

=============================  ===================================  ==========
Check                          Result                               Verdict
=============================  ===================================  ==========
Floorplan and scan targets     26 items                             pass
Stage margins                  134.6, 150.9, 145.2, 145.8 ps        pass
Scan shift                     16 chains of 664 or 665 flops        pass
Four-state reset               RTL, synthesized and final netlists  pass
SLVT share                     0% at synthesis, placement, GDS      pass
Layer RC, M2 to M7             C of M5 -16.3%, of M7 -14.0%         miss
Slack, 1,000 worst endpoints   worst +6.8 ps, one endpoint +63.2    miss
=============================  ===================================  ==========

The slack correlation ran after the sign-off run, because the rebuild's
check target stopped at the layer RC miss; the target now goes on past a
miss. Its one endpoint over 58.8 ps is
``u_collector_control.dispatch_control[45]``, where the estimate is 63.2 ps
pessimistic. On the layout of run 10, before the denser supply straps took
5 to 12% of the tracks on M3 to M7, the same check passed. Both misses lie
where the set-up's capacitance of the vertical layers M5 and M7 is above
what this block's sparse vertical routing shows, and both stay open.
