Release 2.0
===========

``make grade-938 SIGNOFF_FLAGS=--record THREADS=8 FLOW_THREADS=8`` ran in a
clean checkout of commit cb94bee, beside the locked files. It applied the
in-order patches, built release 1.0 from the sources, synthesized the
release 1.1 sources at 1066 ps, laid the grade out to GDS with its ECO
stage, wrote and checked its views, ran the project's own checks on its
layout, wrote release 1.0's views for the abstract comparison, and ran the
sign-off with ``--record``. It took 58 min 43 s, and ended with exit 0.

Release 1.0's final DEF came out byte-identical to that of run 29, which is
byte-identical to run 23's, and the grade's final DEF came out
byte-identical to those of runs 32 and 33. Release 1.1 was not rebuilt in
this run; ``make in-order-sources in-order-layout`` in a clean checkout of
commit 616f597, which holds every flow change of the grade, rebuilt its
final DEF byte-identical to run 29's::

    grade-938: the clock-target miss is the pending latency below the common point
    abstract_compare: PASS outline, pins, 1213 signal pins and 2 supply pins equal to release 1.0
    PASS  frozen       4 of 4 items passed, 150 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS heathfield_938: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Checks beside sign-off
----------------------

=========================================  ==================================
Check                                      Result
=========================================  ==================================
Views and Liberty check                    pass; 5 views, 9,672 arcs each,
                                           0 misses
Floorplan and scan targets, placed, final  pass; utilization 46.4% and 48.2%,
                                           ceiling 51%
Stage margins (53, 43, 32 ps)              pass; 88.9, 91.6, 87.7 ps, route
                                           89.1 ps
Scan shift, 16 chains                      pass, 0 misses
Four-state reset, RTL, synthesized, final  pass
SLVT share, synthesized, placed, final     pass; 1.6%, 0.66%, 0.38%
Layer RC, M2 to M7                         pass; R within 1.1%, C within 6.2%
Slack correlation (53.3 ps)                pass; largest 33.8 ps, median
                                           13.8 ps
Placed netlist against the RTL             equal, with the spares
Clock targets (300, 30, 150 ps)            276.5 ps, 17.5 ps pass; 169.2 ps
                                           miss, pending
Spare cells                                pass; 448, 1.05%, 20.9 um
Abstract against release 1.0's             pass; outline, 1,213 signal pins,
                                           VDD and VSS straps
=========================================  ==================================

The one miss is the latency below the last common point of launch and
capture, 169.2 ps against 150 ps, which ``signoff/pending`` lists with its
cause (run 31). ``make grade-938`` lets it pass only because it is listed
there and is the check's only miss. The release bars were not run, since
the pending list is not empty.

Against release 1.0
-------------------

Release 1.0's figures are those of run 23, from the sign-off's report of
the same layout and from its stage reports; the grade's are this run's.

==========================================  ===================  ===================
Figure                                      Release 1.0 (23)     Release 2.0 (34)
==========================================  ===================  ===================
Period                                      1176 ps              1066 ps
Setup slack at SS, worst path               +116.1 ps,           +98.2 ps,
                                            ``inst_data``        ``inst_data[74]``
                                            input                input
Rename path: data, setup, skew, slack       948.5, 13.9,         882.8, 16.2,
                                            -58.3, +120.3 ps     -52.6, +101.3 ps
Hold slack at FF                            +13.4 ps             +13.6 ps
Mean clock arrival at SS, FF (sign-off)     374.9, 200.1 ps      276.7, 167.1 ps
Port register skew at SS                    9.8 ps               11.0 ps
Latency below the common point              272.9 ps             169.2 ps
Cells, synthesized                          33,759               33,982
Standard-cell area (sign-off's count)       7,394.7 um2          7,478.3 um2
Placed utilization                          46.1%                46.4%
SLVT share                                  0%                   0.38%
Hold buffers, tree and global route         1,747 + 644          2,733 + 404
Wire length                                 399,820 um           405,865 um
Workload power at TT, of which macros       101.2, 84.5 mW       111.9, 93.8 mW
Leakage at TT                               1.17 mW              1.20 mW
Static drop, VDD and VSS                    0.96%, 0.98%         1.07%, 1.09%
==========================================  ===================  ===================

Every figure that includes the macros rests on their typical-only views and
is an estimate. The power is the workload at the grade's own clock, with the
macros at 5.6 and 1.2 mW against 5 and 1 mW.

Not run
-------

The release bars, as above. The DRC deck ran on 47 of the 231 windows, the
same 47 as in release 1.0's runs, with 47,309 markers in stock classes not
judged; no seeded draws were made on the grade's layout.
