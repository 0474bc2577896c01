Release 2.1
===========

``make eco-throttle SIGNOFF_FLAGS=--record THREADS=8 FLOW_THREADS=8`` ran in
a clean checkout of commit 3db42ba, beside the locked files. It applied the
in-order and throttle patches, built release 1.0 and release 2.0 from the
sources, synthesized the patched sources, made the throttle ECO on release
2.0's routed layout, compared the three final DEFs with
runs/layout_checksums.txt, ran the throttle runs and the RTL proof against
release 1.1, ran the project's checks on the new layout and ran the
sign-off with ``--record``. It took 69 min 19 s, and ended with exit 0.

Release 1.0's and release 2.0's final DEFs came out byte-identical to the
record, and so did release 2.1's, which the layout runs of run 35 wrote::

    layout_checksums: release 1.0 final DEF byte-identical to the record (e64c2ee4cf37670ccefd6e7136c6adf96d180d10321afdc9df870cc593e76e94)
    layout_checksums: release 2.0 final DEF byte-identical to the record (eb71ab2c743f5fc0550c714c3264e760655d2b92c603ae0191e9af8824bcbf73)
    layout_checksums: release 2.1 final DEF byte-identical to the record (e0b6daabbc0d0132eebbfb40cce8d65690c0f2bae32faa12a642d2d17e571032)

The record was written on this machine from the build of run 35. Run 23's
and run 34's own files did not survive the machine they were made on, so
the comparison with them rests on this: the flow inputs of releases 1.0 and
2.0 are unchanged since those runs, and release 2.0's picture, drawn from
its final layout, came out byte-identical to the one committed with run 34.

The sign-off ended SIGNOFF PASS, and every project check passed, the clock
targets through the pending row of the latency below the last common point::

    throttle-bench: throttle: 500 dispatches per 1000 cycles
    throttle-rtl-equivalence: PASS, 36953 signals proven equal, among them 282 registers and 20 ports, with 284 registers in release 2.1 and 2 tied, 42 s
    release_route_margin: route release 2.1      70.4       32      57.1   loss 18.6, pass
    throttle-clock-targets: the clock-target miss is the pending latency below the common point
    throttle-power: throttled, +test=throttle: pass 107.1437119562756 mW
    PASS  frozen       15 of 15 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  slack        36 of 36 items passed, 203 s
    PASS  gatesim      24 of 24 items passed, 524 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS heathfield_938_throttle: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Checks beside sign-off
----------------------

=========================================  ==================================
Check                                      Result
=========================================  ==================================
Stage margin of the routed stage           pass; 70.4 ps against 89.1 ps,
                                           loss 18.6 ps of 32
Floorplan and scan targets                 pass; utilization 48.2%
Scan shift, 16 chains, new chain record    pass, 0 misses; chain 13 has 666
                                           flops; release 2.0's record fails
                                           on chain 13 alone
Four-state reset, RTL, synthesized, final  pass
SLVT share, layer RC                       pass; 0.38%; every layer within
                                           10%
Estimated against extracted slack          pass; largest 49.9 ps at
                                           ``disp_valid``, median 12.6 ps
Views and Liberty check                    pass; 5 views, 9,672 arcs each,
                                           0 misses
Clock targets                              mean insertion 282.4 ps, port
                                           spread 19.5 ps; latency below the
                                           common point 177.5 ps, pending
Spares left                                pass; 428 (1.00%), farthest cell
                                           20.9 um
Abstract against release 2.0's             pass; 1,213 signal pins and 2
                                           supply pins equal
Cells, nets, layers and masks              pass; 0 cells changed, 35 nets,
                                           M5 highest, masks M1 to M5 and
                                           V1 to V4
Clock leaf 91                              33 to 35 sinks, +6.5 fF, spread
                                           1.8 to 1.9 ps at SS
Release 2.0 read back from its DEF         routed WNS 83.1 ps, leaf spread
                                           2.3 ps
Workload power at TT                       111.9 mW, throttled 107.1 mW
=========================================  ==================================

The project's checks time a database read back from the final DEF, which
extracts about 23% more resistance on the clock trunk than the flow's own
database and puts every register's clock about 10 ps later. Against the
control of release 2.0 read back the same way, release 2.1 loses 12.6 ps of
routed WNS, where the stage margin shows 18.6 ps against run 34.

Before and after
----------------

The paths that the edit touches, at the grade's period, from ``make
throttle-paths-plan`` on release 2.0 and from the sign-off's timing and the
project's checks on release 2.1.

==========================================  ===============  ===============
Figure                                      Release 2.0      Release 2.1
==========================================  ===============  ===============
Sign-off setup at SS, hold at FF            +98.2, +13.6 ps  +82.6, +13.6 ps
``disp_ready`` paths, setup                 +150.2 ps        +82.6 ps, the
                                                             worst path
Routed WNS, project's timing                89.1 ps          70.4 ps
Leaf 91 sinks, load, spread                 33, 21.6 fF,     35, 28.1 fF,
                                            1.8 ps           1.9 ps
Cells added, removed, moved, resized        -                0, 0, 0, 0
Spares used                                 0                20
Nets rerouted                               -                35
Highest layer touched                       -                M5
Workload power at TT                        111.9 mW         111.9 mW,
                                                             throttled
                                                             107.1 mW
==========================================  ===============  ===============

The planned slack of every touched path is in the specification's section
on release 2.1. The worst path of release 2.1 is ``disp_ready`` through the
spare inverter and ready gate of group 3 to the lanes' dispatch clock gate,
as planned.

What was not run
----------------

The seeded DRC draws (``make throttle-drc-windows``) are not part of ``make
eco-throttle`` and ran in the development build, on a GDS made from a final
DEF with the same checksum as this run's. The release bars were not run,
because the pending list holds the clock latency below the last common
point. The seven throttle runs are an extra bench, so the gate-level
simulation of the final netlist runs the twelve runs of release 1.0 only.
