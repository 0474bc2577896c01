Release 1.2
===========

A clean checkout of commit 0435f61, beside the lock, with an empty home,
ran::

    make drcfix-1.2 SIGNOFF_FLAGS="--record -j 4" THREADS=4 FLOW_THREADS=4

It took 58 min 46 s and exited 0. It built releases 1.0 and 1.1 from the
sources, held their final DEFs to the record, ran the edit stage and held
the result to the record too::

    layout_checksums: release 1.0 final DEF byte-identical to the record (e64c2ee4...)
    layout_checksums: release 1.1 final DEF byte-identical to the record (7eabef59...)
    layout_checksums: release 1.2 final DEF byte-identical to the record (e2756da1...)
    drcfix-1.2-edit: PASS, the edit left out the 44 listed stacks and nothing else
    gds_layer_changes: M4 (40/0): 44 changed polygons, 0.0486 um2 taken out, 0.0000 um2 added
    gds_layer_changes: V4 (45/0): 44 changed polygons, 0.0253 um2 taken out, 0.0000 um2 added
    gds_layer_changes: PASS 41 layers compared, every change on an allowed layer
    drc_undrawn_windows: FAIL 4 markers in rules outside the sign-off draws' stock rules
    drc-pin-edge: 4 ACTIVE.LUP.1 markers in windows 211,228, cut again with a 31 um halo
    drc_undrawn_windows: PASS 2 windows, every marker in a stock rule
    drc-pin-edge: PASS, the 4 ACTIVE.LUP.1 markers are gone on the wide cut, every other marker is in a stock rule
    drop_estimate: VDD 6.62 mV 0.946%, VSS 6.62 mV 0.946% of 0.7 V, in 2 s

The stand-in ran on 45 windows: the 32 that hold a bank macro's pin edge and
the 15 that release 1.1's draws never reached (run 28), two of them in both
sets. Every project check of release 1.1 passed on the point release
(``make drcfix-1.2-checks``)::

    in-order-views PASS 789 s
    in-order-liberty-check PASS 369 s        9,672 arcs a mode, 0 misses
    in-order-stage-margins PASS 10 s         routed 109.1 ps, loss 0.0 ps against release 1.0's routed database
    in-order-scan-shift PASS 1 s
    in-order-rc-correlation PASS 29 s
    in-order-slack-correlation PASS 21 s     largest +52.0 ps at u_alias_table.valid[18], bar 58.8 ps
    clock-targets NOT RUN, release 1.1 has no clock-target check
    inputs PASS, unchanged while the checks ran

Sign-off
--------

::

    OPEN  frozen       22 of 23 items passed, 104 s
    PASS  slack        36 of 36 items passed, 684 s
    PASS  ir           2 of 2 items passed, 998 s
    PASS  drc          3 of 3 items passed, 1206 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN heathfield_in_order_drcfix (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the frozen check's ``layer/M5``::

    layer/M5  fail  1 changes: VSS (VIA45 gone from 143.767 41.088)

It is the pending row ``heathfield_*_drcfix:frozen:layer/M5``, whose reason
starts with ``tool:``: the left-out V4 vias carry an M5 enclosure, which the
M5 pad of the M5-to-M6 via at the same point covers, and the masks check
above finds M5 unchanged. Every other frozen item (netlist, base layers,
ports, pins, pin order, outline, placement, clock tree, M1 to M3, M6 to M9,
V1 to V3 and V5 to V8) passed with 0 changes, and the goals hold 0 cells
added, removed, moved or resized and 1 net rerouted (VSS). The release bars
were not run, since the pending list holds a row of this release. The
sign-off rows are committed in runs/signoff.csv.

Against release 1.1
-------------------

Release 1.1's figures come from run 29 and, for timing at each corner, from
``signoff run signoff/heathfield_in_order.toml --only slack`` on the
development build of run 40, whose release 1.1 DEF has the recorded
checksum. The markers are those of the stand-in over the same 45 windows
(release 1.1: run 40).

=========================================  ======================  ======================
Figure                                     Release 1.1             Release 1.2 (this run)
=========================================  ======================  ======================
Stacks left out                            none                    44 VSS at lane pair 2's
                                                                   bank 1 pin edge
Masks changed                              none                    M4 (44 pads, 0.0486
                                                                   um2), V4 (44 cuts)
M4.S.2 markers in the 45 windows           30                      0
ACTIVE.LUP.1 markers, 1 um cut             4 (false, run 40)       4, gone on the 31 um cut
M4.S.3 markers (a stock rule)              100                     20
Other stock rules                          same counts             same counts
Static drop, VDD and VSS (sign-off)        0.98% (run 29)          0.957%, 6.70 mV;
                                                                   0.977%, 6.84 mV
Drop estimate, worst of each rail          0.946%, 6.62 mV         0.946%, 6.62 mV
Estimate, lane pair 2's bank 1 VSS         2.37 mV                 2.77 mV
Setup, func, SS and FF                     +116.3, +337.4 ps       +116.3, +337.4 ps
Hold, func, SS and FF                      +38.1, +13.4 ps         +38.1, +13.4 ps
Setup, shift, SS; hold, shift, SS and FF   +6466.6, +36.9, +13.4   +6466.6, +36.9, +13.4
                                           ps                      ps
Placed cells, sign-off's cell area         41,833, 7,398.4 um2     41,833, 7,398.4 um2
Wire length, sign-off's count              400,069 um              400,069 um
Power of the workload at TT                101.2 mW                101.2 mW
=========================================  ======================  ======================

The M4 and V4 changes lie over lane pair 2's bank 1 macro alone. Timing,
cells, wiring and power are release 1.1's to the last digit, since no signal
net, cell or clock wire changed. Both rails' sign-off drop stays at the
payload macro.

Views against release 1.1's
--------------------------------

After the run, ``make in-order-views`` wrote release 1.1's views in the same
checkout, and each file was compared with the point release's views in
build/drcfix/1.2/views. The abstract, the ten timing views, both netlists and
both mode constraints are byte-identical. The GDS differs, as planned, and
the SPEF of each corner differs in 2 capacitance values, the largest change
2.10 parts per million.

Windows changed
---------------

The edit changes the shapes of 4 of the die's 231 windows, those that hold a
left-out stack: 98, 119, 140 and 161, at lane pair 2's bank 1 pin edge. The
stand-in above ran the flow's deck on each of them. Every other window keeps
release 1.1's record: 216 windows checked by the seeded draws of run 28 with
0 judged markers, and the 15 never drawn checked by the stand-in.

Not run or not judged
---------------------

* The release bars were not run, since the frozen item stays open.
* Release 1.1 has no clock-target check, so none ran on release 1.2.
* The macros have only a typical timing view, so every timing, power and
  drop figure that includes them is an estimate, as for release 1.1.
* The drop estimate is the router's, 1% to 3% under sign-off's figure; the
  block's drop comes from sign-off.
