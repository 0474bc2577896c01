Closing sign-off with the new set-up
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh checkout of commit
90a1959: the technology set-up with the layer RC of run 15, synthesis, the
layout with the chains of run 17 and four-column macro stacks, the ECO stage
of run 20, the hand-off views, the project's own checks and the whole
sign-off run. It took 28 minutes. The ECO stage found nothing to repair::

    eco: before slow setup WNS 131.99 ps, hold WNS 31.07 ps
    eco: before fast setup WNS 355.58 ps, hold WNS 14.38 ps
    eco: nothing to repair

The sign-off command ended::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 47808 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS heathfield: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed but the Liberty check of the hand-off views, which
still had the writer and check of commit d654319 (312, 354 and 392 misses at
SS, TT and FF). Commit 5d88273 fixed both after this run started, and run 23
holds them.

=============================  ===================================  =======
Check                          Result                               Verdict
=============================  ===================================  =======
Floorplan and scan targets     every item                           pass
Stage margins                  WNS 119.0, 143.3, 130.3, 132.0 ps;   pass
                               shifts -24.2, 13.0, -1.7 ps
Scan shift                     16 chains                            pass
Four-state reset               RTL, synthesized, final netlist      pass
SLVT share                     0% at synthesis, placement, GDS      pass
Layer RC, M2 to M7             C -6.0, -0.7, +1.4, -3.6, +3.0,      pass
                               +6.4%; R +0.2 to +1.1%
Slack, 1,000 worst endpoints   largest +43.8 ps, median 10.9 ps,    pass
                               90th percentile 19.7 ps, 0 over
                               58.8 ps
Liberty views                  312 / 354 / 392 misses               fail
=============================  ===================================  =======

=======================================  ==================  ==================
Figure                                   Run 13              This run
=======================================  ==================  ==================
Setup, SS, func                          +151.7 ps           +136.0 ps
Hold, FF, func and shift                 +13.0 ps            +14.3 ps
Hold buffers, tree and global route      3,132 + 809         1,756 + 528
Placed cells, sign-off's cell area       43,087, 7,467 um2   41,596, 7,377 um2
Clock latency, skew, port skew           336, 27.1, 16.2 ps  359, 28.7, 21.0 ps
Static drop                              0.98%               0.98%
Power                                    100.9 mW            100.9 mW
Judged DRC markers, stock markers        0, 46,772           0, 47,808
=======================================  ==================  ==================

Worst paths, as ``make worst-paths`` reads sign-off's reports::

    setup, func, SS
    +136.0 ps  u_alias_table.valid[18] -> u_select.rename_source_row[14]
        data 937.8 ps in 27 stages, skew -52.9 ps, largest 128.4 ps at the launching flop
    +137.6 ps  u_alias_table.valid[18] -> u_select.rename_source[10]
        data 947.1 ps in 26 stages, skew -53.4 ps
    +140.0 ps  inst_data[74] -> u_input.held[16]
        data 390.7 ps in 9 stages, skew -50.9 ps
    hold, func and shift, FF
    +14.3 ps  u_lane5.g_collector[7].g_slot[0].held[20] -> u_lane5.g_collector[5].g_slot[0].held[20]
        data 52.3 ps in 2 stages, skew +32.8 ps
    +14.4 ps  u_collector_control.tag[23] -> u_collector_control.tag[24]
        data 40.4 ps in 1 stage, skew +26.3 ps
    +14.8 ps  u_lane4.g_collector[4].g_slot[2].held[7] -> u_lane4.g_collector[2].g_slot[2].held[10]
        data 38.1 ps in 1 stage, skew +30.6 ps

The setup paths are the rename select logic, 26 or 27 stages deep, as in
every run since the freeze, and an ``inst_data`` input path. The hold
paths are scan links between flops on different clock leaves, which the
re-stitch of run 17 leaves where a chain must cross leaves. Not run: the
release bars (``--release``), which wait for run 23.
