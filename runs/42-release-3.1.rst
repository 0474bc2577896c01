Release 3.1
===========

A clean checkout of commit 0435f61, beside the lock, with an empty home,
ran::

    make drcfix-3.1 SIGNOFF_FLAGS="--record -j 4" THREADS=4 FLOW_THREADS=4

It took 51 min 1 s and exited 0. It built release 3.0 from the sources
(with releases 1.1's and 2.1's patched sources), held its final DEF to the
record, ran the edit stage and held the result to the record too::

    layout_checksums: release 3.0 final DEF byte-identical to the record (6dc73169...)
    layout_checksums: release 3.1 final DEF byte-identical to the record (3b18663c...)
    drcfix-3.1-edit: PASS, the edit left out the 82 listed stacks and nothing else
    gds_layer_changes: M4 (40/0): 82 changed polygons, 2.5190 um2 taken out, 0.0000 um2 added
    gds_layer_changes: V4 (45/0): 246 changed polygons, 0.1417 um2 taken out, 0.0000 um2 added
    gds_layer_changes: PASS 41 layers compared, every change on an allowed layer
    drc_undrawn_windows: PASS 46 windows, every marker in a stock rule
    drop_estimate: VDD 6.62 mV 0.946%, VSS 6.62 mV 0.946% of 0.7 V, in 2 s

Every project check of release 3.0 passed on the point release
(``make drcfix-3.1-checks``)::

    compact-views PASS 774 s
    compact-liberty-check PASS 329 s      9,672 arcs a mode, 0 misses
    compact-stage-margins PASS 5 s        routed 132.9 ps against 132.4 ps at global route
    compact-clock-targets PASS 2 s        mean insertion 274.8 ps, port register spread 12.5 ps
    compact-scan-shift PASS 1 s
    compact-rc-correlation PASS 83 s
    compact-slack-correlation PASS 20 s   largest +39.9 ps at a collector slot's held register
    inputs PASS, unchanged while the checks ran

The point release has no placement, clock tree or global route of its own,
so the stage margins take release 3.0's reports of those stages beside the
routed timing of the point release's database.

Sign-off
--------

::

    OPEN  frozen       22 of 23 items passed, 102 s
    PASS  ir           2 of 2 items passed, 1131 s
    PASS  drc          3 of 3 items passed, 1241 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN heathfield_compact_drcfix (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the frozen check's ``layer/M5``::

    layer/M5  fail  2 changes: VDD (VIA45_1_3_114_114 gone from 182.371 32.832), VSS (VIA45_1_3_114_114 gone from 165.724 32.448)

It is the pending row ``heathfield_*_drcfix:frozen:layer/M5``, whose reason
starts with ``tool:``: the left-out V4 vias carry an M5 enclosure, which the
M5 pad of the M5-to-M6 via at the same point covers, and the masks check
above finds M5 unchanged. Every other frozen item (netlist, base layers,
ports, pins, pin order, outline, placement, clock tree, M1 to M3, M6 to M9,
V1 to V3 and V5 to V8) passed with 0 changes, and the goals hold 0 cells
added, removed, moved or resized and 2 nets rerouted (VDD and VSS). The
release bars were not run, since the pending list holds a row of this
release. The sign-off rows are committed in runs/signoff.csv.

Against release 3.0
-------------------

Release 3.0's figures come from run 39 and, for timing at each corner, from
``signoff run signoff/heathfield_compact.toml --only slack`` on the
development build of run 40, whose release 3.0 DEF has the recorded
checksum. The markers are those of the stand-in over the same 46 windows
(release 3.0: run 40).

=========================================  ======================  ======================
Figure                                     Release 3.0             Release 3.1 (this run)
=========================================  ======================  ======================
Stacks left out                            none                    82: 44 VSS at lane pair
                                                                   3's bank 0 pin edge, 38
                                                                   VDD over its bank 1
Masks changed                              none                    M4 (82 polygons, 2.519
                                                                   um2), V4 (246 cuts)
M4.S.2 markers in the 46 windows           54                      0
M4.W.3 markers                             164                     0
ACTIVE.LUP.1 markers                       0                       0
M4.S.3 markers (a stock rule)              111                     16
V4.M5.AUX.2 markers (a stock rule)         3,638                   3,392
Other stock rules                          same counts             same counts
Static drop, VDD (sign-off)                0.96% (run 39)          0.957%, 6.70 mV
Static drop, VSS (sign-off)                0.98%, 6.8 mV (run 39)  0.976%, 6.83 mV
Drop estimate, worst of each rail          0.946%, 6.62 mV         0.946%, 6.62 mV
Estimate, lane pair 3's bank 0 VSS         2.07 mV                 2.95 mV
Estimate, lane pair 3's bank 1 VDD         4.51 mV                 6.02 mV
Setup, func, SS and FF                     +145.9, +368.1 ps       +145.9, +368.1 ps
Hold, func, SS and FF                      +25.1, +10.7 ps         +25.1, +10.7 ps
Setup, shift, SS; hold, shift, SS and FF   +6494.1, +26.6, +12.5   +6494.1, +26.6, +12.5
                                           ps                      ps
Placed cells, sign-off's cell area         41,223, 7,353.3 um2     41,223, 7,353.3 um2
Wire length, sign-off's count              368,879 um              368,879 um
Power of the workload at TT                100.4 mW                100.4 mW
=========================================  ======================  ======================

The M4 and V4 changes lie over lane pair 3's two bank macros alone. Timing,
cells, wiring and power are release 3.0's to the last digit, since no
signal net, cell or clock wire changed. Both rails' sign-off drop stays at
the payload macro, where release 3.0 has it.

Views against release 3.0's
--------------------------------

After the run, ``make compact-views`` wrote release 3.0's views in the same
checkout, and each file was compared with the point release's views in
build/drcfix/3.1/views. The abstract, the ten timing views, both netlists and
both mode constraints are byte-identical. The GDS differs, as planned, and
the SPEF of each corner differs in 9 capacitance values, the largest change
4.81 parts per million.

Windows changed
---------------

The edit changes the shapes of 8 of the die's 200 windows, those that hold a
left-out stack: 77, 97, 117 and 137 (VSS, lane pair 3's bank 0 pin edge) and
78, 98, 118 and 138 (VDD, over lane pair 3's bank 1). The stand-in above ran
the flow's deck on each of them. Every other window keeps release 3.0's
record of run 39: 183 windows checked by the seeded draws with 0 judged
markers, and the 17 never drawn checked by the stand-in.

Sign-off's DRC draws, tried again
---------------------------------

Run 39 drew seeds 1 to 16 on release 3.0, never reached the 17 windows over
the macros, and its pending row ``compact_drc_windows_share`` blamed the
sign-off command's draws with a reason that started with ``tool:``. This run
drew further seeds on the development build of run 40, whose final DEFs of
releases 3.0 and 3.1 have the recorded checksums::

    python3 scripts/drc_windows.py run --config signoff/heathfield_compact_drcfix.toml --share 0.935 \
      --draws 40 --first-seed 17 --jobs 3 --cores 3 --out-prefix build/signoff/drcfix31-drc-seed- \
      --reuse --prune-clips --log ... --table ...

Seeds 17 to 36 on release 3.1 (seeds 17 to 20 two at a time, 21 to 32 one at
a time, then three at a time) checked 187 of the 200 windows, 93.5%, each
draw with 0 judged markers::

    seed-17             40    40       40    42136       0   pass
    seed-36             40     1      187    42078       0   pass
    drc_windows: windows never drawn: 79 80 99 100 114 119 120 123 125 139 140 158 180
    drc_windows: PASS, 187 of the 200 windows were checked, at least 187 (93.5%), and no draw found a judged violation

Seeds 37 and 38, started beside seed 36, were stopped unfinished when the
share was reached, and count for nothing. All eight windows that the edit
changes were drawn on release 3.1.

Seed 17 drew windows 102, 126 and 129, over the macros, on release 3.1, and
the same seed drew the same 40 windows on release 3.0 (``signoff run
signoff/heathfield_compact.toml --only drc --seed 17``), so the draw follows
the seed and not the layout. Seed 1 on release 3.0 drew none of the 17, as
in run 39, and seed 19 drew 74, 111 and 179. Both of seeds 17 and 19 found 0
judged markers on release 3.0. With run 39's 183 windows, release 3.0's
draws now reach 189 of 200 windows (94.5%), above the 93.5% target; the
windows never drawn are 80, 88, 99, 100, 108, 119, 120, 134, 137, 139 and
199, all of which the stand-in checks. Seeds 1 to 16 had missed the windows
over the macros, and more draws reach them, so the row's ``tool:`` reason
was wrong, and the row is removed for releases 3.0 and 3.1.

Not run or not judged
---------------------

* The release bars were not run, since the frozen item stays open.
* The macros have only a typical timing view, so every timing, power and
  drop figure that includes them is an estimate, as for release 3.0.
* The drop estimate is the router's, 1% to 3% under sign-off's figure; the
  block's drop comes from sign-off.
