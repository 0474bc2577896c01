Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
15cf4a9: the layer RC of run 15, the chains re-stitched by clock leaf (run
17), four-column macro stacks (run 19), the ECO stage (run 20), port buffers
beside their pins (run 22), and the late and early timing views of commit
5d88273. It took 28 minutes at 8 threads. The layout is the same as run
22's, and the ECO stage found nothing to repair, so the final views equal
the routed ones::

    eco: before slow setup WNS 109.10 ps, ...
    eco: nothing to repair
    SIGNOFF PASS heathfield: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that the project runs beside sign-off passed:

=============================  ===================================  =======
Check                          Result                               Verdict
=============================  ===================================  =======
Floorplan and scan targets     every item                           pass
Stage margins                  WNS 124.2, 130.8, 111.9, 109.1 ps;   pass
                               shifts -6.6, 19.0, 2.8 ps
Scan shift                     16 chains of 664 or 665 flops        pass
Four-state reset               RTL, synthesized, final netlist      pass
SLVT share                     0% at synthesis, placement, GDS      pass
Layer RC, M2 to M7             C -5.1, -0.5, +2.4, -3.3, +2.9,      pass
                               +5.7%; R +0.2 to +1.2%
Slack, 1,000 worst endpoints   largest +52.0 ps at                  pass
                               ``u_alias_table.valid[18]``, median
                               16.1 ps, 90th percentile 28.2 ps,
                               0 of 1,064 over 58.8 ps
Liberty views                  every arc within 0.01 ps at SS, TT   pass
                               and FF, late and early views
=============================  ===================================  =======

The routing density measured on this layout (``make routing-density``)
gives a track use of 11.0, 18.7, 22.2, 12.4, 14.3 and 6.3% on M2 to M7,
within 1.2 points of the committed table of run 15 that the set-up reads.

=======================================  ==================  ==================
Figure                                   Run 13              This run
=======================================  ==================  ==================
Setup, SS, func                          +151.7 ps           +116.1 ps
Hold, FF, func and shift                 +13.0 ps            +13.4 ps
Shift mode setup at SS                   +6460.5 ps (run     +6466.4 ps
                                         11)
Hold buffers, tree and global route      3,132 + 809         1,747 + 644
Placed cells, sign-off's cell area       43,087, 7,467 um2   41,796, 7,395 um2
Clock latency, skew, port skew           336, 27.1, 16.2 ps  400, 24.2, 9.8 ps
Clock pin slew at TT                     32.9 ps             31.5 ps
Static drop                              0.98%               0.98%
Power of the workload                    100.9 mW            101.2 mW
Judged DRC markers, stock markers        0, 46,772           0, 47,894
Layer C, worst layer                     -16.3% (M5)         +5.7% (M7)
Largest slack difference                 +63.2 ps            +52.0 ps
=======================================  ==================  ==================

Worst paths, as ``make worst-paths`` reads sign-off's reports::

    setup, func, SS
    +116.1 ps  inst_data[74] -> u_input.held[4]
        data 410.6 ps in 11 stages, skew -54.9 ps
    +120.3 ps  u_select.rename_warp[2] -> u_select.rename_source_row[7]
        data 948.5 ps in 24 stages, skew -58.3 ps
    +123.8 ps  u_alias_table.valid[18] -> u_select.rename_dst[1]
        data 943.7 ps in 24 stages, skew -59.5 ps
    hold, func and shift, FF
    +13.4 ps  u_lane0.g_collector[4].g_slot[0].held[4] -> u_lane0.g_collector[4].g_slot[1].held[14]
        data 39.7 ps in 1 stage, skew +30.2 ps
    +14.2 ps  u_lane4.broadcast_data[10] -> u_lane4.dispatch_data[0]
        data 38.0 ps in 1 stage, skew +31.4 ps
    +14.2 ps  u_lane0.g_collector[5].g_slot[2].held[9] -> u_lane0.g_collector[6].g_slot[0].held[19]
        data 40.5 ps in 1 stage, skew +30.2 ps

The worst setup path is an ``inst_data`` input, whose budget counts from
the mean clock arrival while its capturing flop is clocked about 55 ps
earlier, followed by the rename select logic, 24 stages deep. The worst
hold paths are scan links between flops on different clock leaves. Setup
fell by 20 ps against run 21, together with a later clock tree (latency
400 ps against 359 ps) after the port buffers moved. It keeps 116 ps.

``signoff/pending`` is empty, so the block is signed off at this commit.
The release bars then ran on the same build, in 11 minutes, and compared
the recorded figures::

    $ signoff run signoff/heathfield.toml --release --out build/signoff/release
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS heathfield: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
