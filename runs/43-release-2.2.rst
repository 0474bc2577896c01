Release 2.2
===========

A clean checkout of commit 5c05ab7, beside the lock, with an empty home,
ran::

    make drcfix-2.2 SIGNOFF_FLAGS="--record -j 4" THREADS=4 FLOW_THREADS=4

It took 74 min 40 s and exited 0. It built releases 1.0, 1.1, 2.0 and 2.1
from the sources, held releases 2.0's and 2.1's final DEFs to the record,
ran the edit stage on release 2.1's database (read back from its DEF, with
the flow's layer resistance restored as in run 38) and held the result to
the record too::

    layout_checksums: release 2.0 final DEF byte-identical to the record (eb71ab2c...)
    layout_checksums: release 2.1 final DEF byte-identical to the record (e0b6daab...)
    layout_checksums: release 2.2 final DEF byte-identical to the record (f84cf917...)
    drcfix-2.2-edit: PASS, the edit left out the 44 listed stacks and nothing else
    gds_layer_changes: M4 (40/0): 44 changed polygons, 0.0486 um2 taken out, 0.0000 um2 added
    gds_layer_changes: V4 (45/0): 44 changed polygons, 0.0253 um2 taken out, 0.0000 um2 added
    gds_layer_changes: PASS 42 layers compared, every change on an allowed layer
    drc_undrawn_windows: FAIL 2 markers in rules outside the sign-off draws' stock rules
    drc-pin-edge: 2 ACTIVE.LUP.1 markers in windows 14, cut again with a 31 um halo
    drc_undrawn_windows: PASS 1 windows, every marker in a stock rule
    drc-pin-edge: PASS, the 2 ACTIVE.LUP.1 markers are gone on the wide cut, every other marker is in a stock rule
    drop_estimate: VDD 7.40 mV 1.057%, VSS 7.40 mV 1.057% of 0.7 V, in 2 s

The stand-in ran on 43 windows: the 32 that hold a bank macro's pin edge and
the 15 that release 2.1's draws never reached (run 36), four of them in both
sets. Every project check of release 2.1 that the point release's plan
names passed on the point release (``make drcfix-2.2-checks``)::

    throttle-stage-margins PASS 6 s        routed 79.6 ps against release 2.0's 89.1 ps, loss 9.5 of 32 ps
    throttle-views PASS 746 s
    throttle-liberty-check PASS 298 s      9,672 arcs a mode, 0 misses
    throttle-clock-targets PASS 2 s        mean insertion 276.5 ps, port spread 17.5 ps; latency below the
                                           common point 169.2 ps, the pending item
    throttle-scan-shift PASS 1 s
    throttle-rc-correlation PASS 28 s
    throttle-slack-correlation PASS 23 s   largest -49.9 ps at disp_valid, bar 53.3 ps
    inputs PASS, unchanged while the checks ran

The checks' labels name release 2.1, since they are release 2.1's targets;
they read the point release's database. The slack correlation's estimate
starts from release 2.1's edited database with its route guides, and its
set-up compares that edit with release 2.1's final DEF, since release 2.2
changes only the VSS vias (commit 5c05ab7). An earlier clean run of commit
0435f61 was stopped when the development build showed that set-up failing
on the changed special net.

The clock targets check reads 169.2 ps of latency below the last common
point on the point release's database, which carries the flow's layer
resistance, the same as release 2.0's figure (run 34) and under the 177.5
ps that release 2.1's read-back database gave before run 38. The item stays
pending for releases 2.1 and 2.2 (``throttle_clock_latency_below_common``).

Sign-off
--------

::

    OPEN  frozen       22 of 23 items passed, 94 s
    PASS  slack        36 of 36 items passed, 544 s
    PASS  ir           2 of 2 items passed, 1153 s
    PASS  drc          3 of 3 items passed, 1295 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN heathfield_938_throttle_drcfix (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The one open item of sign-off is the frozen check's ``layer/M5``::

    layer/M5  fail  1 changes: VSS (VIA45 gone from 143.767 41.088)

It is the pending row ``heathfield_*_drcfix:frozen:layer/M5``, whose reason
starts with ``tool:``, and the masks check above finds M5 unchanged. Every
other frozen item passed with 0 changes, and the goals hold 0 cells added,
removed, moved or resized and 1 net rerouted (VSS). Release 2.2 also
carries release 2.1's clock latency item, so it ships without release bars.
The sign-off rows are committed in runs/signoff.csv.

Against release 2.1
-------------------

Release 2.1's figures come from run 36 and, for timing at each corner, from
``signoff run signoff/heathfield_938_throttle.toml --only slack`` on the
development build of run 40, whose release 2.1 DEF has the recorded
checksum. The markers are those of the stand-in over the same 43 windows
(release 2.1: run 40).

=========================================  ======================  ======================
Figure                                     Release 2.1             Release 2.2 (this run)
=========================================  ======================  ======================
Stacks left out                            none                    44 VSS at lane pair 2's
                                                                   bank 1 pin edge
Masks changed                              none                    M4 (44 pads, 0.0486
                                                                   um2), V4 (44 cuts)
M4.S.2 markers in the 43 windows           30                      0
ACTIVE.LUP.1 markers, 1 um cut             2 (false, run 40)       2, gone on the 31 um cut
M4.S.3 markers (a stock rule)              87                      7
Other stock rules                          same counts             same counts
Static drop, VDD and VSS (sign-off)        1.09% (run 36)          1.069%, 7.49 mV;
                                                                   1.091%, 7.64 mV
Drop estimate, worst of each rail          1.057%, 7.40 mV         1.057%, 7.40 mV
Estimate, lane pair 2's bank 1 VSS         2.64 mV                 3.07 mV
Setup, func, SS and FF                     +82.6, +304.0 ps        +82.6, +304.0 ps
Hold, func, SS and FF                      +32.0, +13.6 ps         +32.0, +13.6 ps
Setup, shift, SS; hold, shift, SS and FF   +6445.2, +32.0, +13.6   +6445.2, +32.0, +13.6
                                           ps                      ps
Placed cells, sign-off's cell area         42,807, 7,478.3 um2     42,807, 7,478.3 um2
Wire length, sign-off's count              406,362 um              406,362 um
Power of the workload at TT                111.9 mW                111.9 mW
=========================================  ======================  ======================

The M4 and V4 changes lie over lane pair 2's bank 1 macro alone. Timing,
cells, wiring and power are release 2.1's to the last digit. Both rails'
sign-off drop stays at the payload macro.

Views against release 2.1's
---------------------------

After the run, ``make throttle-views`` wrote release 2.1's views in the same
checkout, and each file was compared with the point release's views in
build/drcfix/2.2/views. Every file but the GDS is byte-identical, the SPEF
of each corner included.

Windows changed
---------------

The edit changes the shapes of 4 of the die's 231 windows, those that hold a
left-out stack: 98, 119, 140 and 161, at lane pair 2's bank 1 pin edge. The
stand-in above ran the flow's deck on each of them. Every other window keeps
release 2.1's record of run 36: 216 windows checked by the seeded draws with
0 judged markers, and the 15 never drawn checked by the stand-in.

Not run or not judged
---------------------

* The release bars were not run: the frozen item and release 2.1's clock
  latency item stay open.
* The macros have only a typical timing view, so every timing, power and
  drop figure that includes them is an estimate, as for release 2.1.
* The drop estimate is the router's, 1% to 3% under sign-off's figure; the
  block's drop comes from sign-off.
* The throttle's workload power (107.1 mW with the throttle on, run 36) was
  not measured again; sign-off measured the plain workload.
