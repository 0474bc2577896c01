Release 3.2
===========

A clean checkout of commit 2a69309, beside the lock, with an empty home,
ran::

    make respin-3.2 SIGNOFF_FLAGS="--record -j 8" THREADS=8 FLOW_THREADS=8

It took 84 min 35 s and exited 0, most of it in the views, the sign-off
and the DRC draws. It built release 3.0 from the sources and held its final DEF to
the record, then built release 3.2 from synthesis to GDS with its ECO stage
(which found nothing to repair). Its final DEF is byte-identical to the
development build's (run 47)::

    layout_checksums: release 3.0 final DEF byte-identical to the record (6dc73169...)
    macro_rows: PASS, .../compact_respin/2_floorplan.def: 726 supply rows of 9 macros, each with at least 2 stacks
    of its own net to M9, no short, no pad within 64 nm of a signal pin edge, no narrow pad
    layout_checksums: release 3.2 final DEF byte-identical to the record (5f00a512...)

Every project check passed::

    compact-respin-checks: compact-respin-check-floorplan-placed PASS   utilization 55.0%, start 53% less 4 points to ceiling 56%
    compact-respin-checks: compact-respin-check-floorplan PASS          utilization 56.4% without fill, ceiling 58%
    compact-respin-checks: compact-respin-stage-margins PASS            WNS 149.1, 157.4, 139.1 ps against 59, 47, 35 ps
    compact-respin-checks: compact-respin-scan-shift PASS
    compact-respin-checks: compact-respin-reset-xcheck PASS (and -netlist, -final)
    compact-respin-checks: compact-respin-vt-share-synth PASS (and -place, -final), SLVT 0%
    compact-respin-checks: compact-respin-routing-density PASS
    compact-respin-checks: compact-respin-rc-correlation PASS           R 1.3%, C 6.6% at most (M2)
    compact-respin-checks: compact-respin-slack-correlation PASS        largest 25.0 ps at u_select.rename_source_bank[0], bar 58.8 ps
    compact-respin-checks: compact-respin-channel-use PASS
    compact-respin-checks: compact-respin-eq-placed PASS
    compact-respin-checks: compact-respin-macro-rows PASS               726 rows on the final DEF
    compact-respin-checks: compact-respin-band-bars PASS                north 82%, middle 84%, south 78%, no edge over capacity
    liberty_check: PASS (each of the ten views, both modes, SS, TT and FF)
    clock_targets: PASS mean insertion 285.7 ps, port register spread 10.9 ps
    compact-respin-clock-targets: latency below the last common point, release 3.2: 1000 paths, max 178.0 ps, mean 147.7 ps
    compact-respin-clock-targets: latency below the last common point, release 3.0: 1000 paths, max 169.1 ps, mean 126.1 ps
    spare_spacing: PASS 448 spare cells in 32 groups, 1.09% of the placed cells, worst cell 22.16 um from a spare
    abstract_compare: PASS outline, pins, 1213 signal pins and 2 supply pins of release 3.2 equal to release 3.0
    hold_buffers: total: 1669
    drop_estimate: VDD 6.62 mV 0.946%, VSS 6.62 mV 0.946% of 0.7 V
    spef_net_resistance: PASS 5 nets within 5.0%

Release 1.3's latency below the last common point, 166.0 ps on its 1,000
worst setup paths, was measured by ``make compact-respin-clock-compare-1.3``
on the development build of release 1.3, whose final DEF has release 1.3's
checksum; its layout is not part of this build.

Sign-off
--------

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS heathfield_compact_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table, started from release 3.0's final DEF, kept the ports, the
pin shapes, the pin order and the outline. The sign-off rows are committed
in runs/signoff.csv. No row of this level stood in the pending list, so the
release bars ran on the same build, in the same checkout and home, beside
its DRC draws (``signoff run signoff/heathfield_compact_respin.toml
--release -j 4``, 25 min 52 s)::

    PASS  frozen       4 of 4 items passed, 92 s
    PASS  slack        36 of 36 items passed, 706 s
    PASS  drc          3 of 3 items passed, 1475 s
    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS heathfield_compact_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRC
---

Sign-off's seeded draws on the release build (seeds 1 to 19, three at a
time, 4 cores each) checked 189 of the 200 windows with no judged marker;
seeds 20 and 21, started beside seed 19, were stopped unfinished when the
share was reached and count for nothing::

    drc_windows: seed-2: pass, 0 judged violations, 41254 markers, 40 of 200 windows checked so far
    drc_windows: seed-19: pass, 0 judged violations, 41434 markers, 189 of 200 windows checked so far
    drc_windows: PASS, 189 of the 200 windows were checked, at least 187 (93.5%), and no draw found a judged violation
    compact-respin-drc-pin-edge: windows never drawn: 80,88,99,100,108,119,120,134,137,139,199

The seeds drew the same windows on the development build's GDS of the same
DEF (run 47). Every window never drawn holds part of a macro, so the flow's
deck, run with the die's 20 by 10 grid on the 67 windows that hold part of a
macro (the pin-edge windows among them), covered them all. Every marker lies
in a stock rule, and there is no ACTIVE.LUP.1 marker, so no latch-up cut was
needed::

    pin_edge_windows: 67 macro windows on the 20 by 10 grid of 9.639 by 9.639 um: 60 61 62 63 65 ... 159 179 199
    pin_edge_windows: 11 extra windows, 0 of them new, 67 in all
    drc_undrawn_windows: markers by rule: GATE.S.1 154, LIG.LISD.S.7 2182, LIG.S.4-5 2319, M1.S.2 2323, M4.S.3 32,
    M4.S.4 16, M4.S.5 812, M5.S.5 299, M8.W.2 11344, V0.S.1 600, V2.M3.AUX.2 7208, V4.M5.AUX.2 7480,
    V5.M6.AUX.2 17544, V6.M7.AUX.2 3784, V7.M8.AUX.2 15040
    drc_undrawn_windows: PASS 67 windows, every marker in a stock rule

The stock rules are the committed list and those that release 3.2's own
draws report, the same 16 rules. The grid picture, which the run drew last,
is byte-identical to the development build's, doc/images/compact_respin_grid.png.

Against releases 3.0 and 3.1
----------------------------

Release 3.0 is run 39 and release 3.1 run 42, which changes only 82 stacks
of release 3.0. Where a run record does not give a figure, it was measured
on the development builds of those releases, whose final DEFs have the
recorded checksums (run 48), with the same scripts as for release 3.2: the
hold buffers by class (``make hold-buffers``), the row check, the drop
estimate at the locked macro power and the flow's deck on the 67 macro
windows.

===========================================  =====================  =====================  =====================
Figure                                       Release 3.0 (run 39)   Release 3.1 (run 42)   Release 3.2 (this run)
===========================================  =====================  =====================  =====================
Setup, SS, func / shift                      +145.9 / +6494.1 ps    as 3.0                 +142.3 / +6497.8 ps
Setup, FF, func / shift                      +368.1 ps / no figure  as 3.0                 +343.4 / +6719.3 ps
Hold, SS, func / shift                       +25.1 / +26.6 ps       as 3.0                 +25.4 / +26.9 ps
Hold, FF, func / shift                       +10.7 / +12.5 ps       as 3.0                 +12.9 / +13.5 ps
Mean insertion at SS, port spread            274.8 ps, 12.5 ps      as 3.0                 285.7 ps, 10.9 ps
Latency below the last common point          169.1 ps               as 3.0                 178.0 ps (1.3: 166.0)
Synthesized cells, placed cells              33,863, 41,223         as 3.0                 33,863, 41,081
Spares                                       448 (1.09%), 22.13 um  as 3.0                 448 (1.09%), 22.16 um
Hold buffers: scan shift, macro pins,        418, 268, 830, 280     as 3.0                 368, 186, 795, 320
port registers, other (total)                (1,796)                                       (1,669); 1.3: 469,
                                                                                           129, 850, 300 (1,748)
Utilization placed, routed                   55.0%, 56.4%           as 3.0                 55.0%, 56.4%
Wire, M2 / M3 / M4 (sign-off)                58,083 / 101,501 /     as 3.0                 58,058 / 101,918 /
                                             89,438 um                                     90,370 um
Wire, M5 / M6 / M7 (sign-off)                52,654 / 46,004 /      as 3.0                 52,001 / 44,817 /
                                             21,199 um                                     21,282 um
Wire, sign-off's total                       368,879 um             as 3.0                 368,447 um
Tightest region at global route, north /     83%, 83%, 81%          as 3.0                 82%, 84%, 78%
middle / south band
Tightest window over the bank macros         59 to 76%              as 3.0                 58 to 74%
(M5 to M7), payload macro                    39%                                           39%
Tightest window in the four channels         71 to 77%              as 3.0                 70 to 79%
(M2 to M7)
Gcell edges over capacity                    0                      as 3.0                 0
Supply rows with two stacks of own net       678 of 726             678 of 726             726 of 726
Rows with fewest stacks                      0 (six VDD rows of     0                      2 (VDD of lane pairs 0
                                             each bank macro)                              and 3's bank 1 and lane
                                                                                           pair 0's bank 0, VSS of
                                                                                           lane pair 3's bank 0,
                                                                                           payload)
Deck on the 67 macro windows: M4.S.2,        54, 164                0, 0                   0, 0
M4.W.3 (judged)
Same: M4.S.3, M4.S.4, M4.S.5 (stock)         118, 13, 885           23, 13, 885            32, 16, 812
Same: M8.S.6, M8.S.8, M8.W.2 (stock)         0, 483, 11,080         0, 483, 11,080         0, 0, 11,344
Same: M9 rules                               none                   none                   none
Power of the workload at TT, leakage         100.4 mW, 1.17 mW      100.4 mW, 1.17 mW      100.3 mW, 1.17 mW
Sign-off's static drop                       0.96% VDD, 0.98% VSS   0.957% VDD, 0.976%     0.976%, 6.83 mV
                                                                    VSS
Router's drop, worst, VDD / VSS              0.946 / 0.946%         0.946 / 0.946%         0.946 / 0.946%
Router's drop, bank macros, worst VDD /      0.854 / 0.339%         0.860 / 0.421%         0.426 / 0.421%
VSS
===========================================  =====================  =====================  =====================

Release 1.3's deck, on its own 44 pin-edge and undrawn windows of the 21 by
11 grid (run 46), counts M4.S.3 7, M4.S.4 5, M4.S.5 474, M8.S.6 174, M8.S.8
365 and M8.W.2 7,470, and no M9 rule; its straps bring M8.S.6, which release
3.2 has none of. Release 3.2's M8.W.2 markers are the stacks' own pads, 264
more than release 3.0's for the new stacks on the six VDD rows.

The router's drop per macro and rail (VDD / VSS, % of the supply, bank
macros at 5 mW and the payload at 1 mW, as locked):

================================  ===============  ===============  ===============
Macro                             Release 3.0      Release 3.1      Release 3.2
================================  ===============  ===============  ===============
Lane pair 0, bank 0               0.831 / 0.228    0.831 / 0.228    0.393 / 0.228
Lane pair 0, bank 1               0.854 / 0.239    0.854 / 0.239    0.420 / 0.239
Lane pair 1, bank 0               0.580 / 0.307    0.580 / 0.307    0.237 / 0.307
Lane pair 1, bank 1               0.569 / 0.339    0.569 / 0.339    0.228 / 0.339
Lane pair 2, bank 0               0.609 / 0.260    0.609 / 0.260    0.269 / 0.260
Lane pair 2, bank 1               0.571 / 0.334    0.571 / 0.334    0.229 / 0.334
Lane pair 3, bank 0               0.583 / 0.296    0.583 / 0.421    0.241 / 0.421
Lane pair 3, bank 1               0.644 / 0.244    0.860 / 0.244    0.426 / 0.244
Payload                           0.946 / 0.946    0.946 / 0.946    0.946 / 0.946
================================  ===============  ===============  ===============

Setup at SS is 3.6 ps lower than release 3.0's and hold at FF 2.2 ps
higher. The mean insertion is 10.9 ps longer and the latency below the last
common point 8.9 ps longer, on the same clock plan; the tree builder's
result on the new placement was not traced further. The wiring is 0.1%
shorter. The tightest regions at global route stay within release 3.0's
range and bars although the new stacks block 5 to 9% more track length over
each bank macro (plan figure).

Hold buffers
------------

Release 3.2 has 1,669 hold buffers against release 3.0's 1,796 and release
1.3's 1,748 (``scripts/hold_buffers.py`` on each final netlist):

* Scan shift, 368 against 418 (3.0) and 469 (1.3). Every buffered scan
  link crosses between clock nets. Release 3.2 has 1,015 links across clock
  nets, 296 of them buffered, against release 3.0's 1,123 and 357, from the
  chain order that the flow sets by clock leaf on each placement.
* Macro pins, 186 against 268 and 129. ``make hold-buffer-paths``
  (``scripts/hold_buffer_paths.tcl``, FF, functional mode, the flow's SPEF)
  counts the hold buffers on the worst FF hold path into each of a macro's
  write pins: 530 in release 3.2 against 689 in release 3.0 and 466 in
  release 1.3. The data arrival of those paths without their hold buffers is
  6 to 12 ps later in release 3.2 at lane pairs 0 to 2 (for example 259.6
  against 271.0 ps at lane pair 2's bank 0) and 7 ps later at the payload
  macro (246.7 against 253.6 ps), so fewer buffers are needed; at lane pair
  3 it is within 1.2 ps of release 3.0's and the counts are close (83 and 89
  against 69 and 90). The placement of the write-data drivers that makes the
  paths longer was not traced.
* Port registers, 795 against 830 and 850, and other, 320 against 280 and
  300. These were not traced path by path.

Not run or not judged
---------------------

* The macros have only a typical timing view, so every timing, power and
  drop figure that includes them is an estimate.
* The router's drop estimate is 1% to 3% under sign-off's figure, and
  neither can show what the M8 ties over the macros did, since both feed
  each net along its M9 straps.
* The hold-buffer causes of the port-register and other classes were not
  traced; those of the macro pins rest on each macro's worst FF hold paths
  in the functional mode.
* Release 3.1's figures marked "as 3.0" are its record's, which changes
  only 82 stacks of release 3.0 (run 42).
