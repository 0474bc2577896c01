Release 1.3
===========

A clean checkout of commit 5aa2b35, beside the lock, with an empty home,
ran::

    make respin-1.3 SIGNOFF_FLAGS="--record -j 8" THREADS=8 FLOW_THREADS=8

It took 137 min 16 s and exited 0, most of it in the DRC draws and the
flow's deck. It built releases 1.0 and 1.1 from the
sources and held their final DEFs to the record, then built release 1.3 from
synthesis to GDS with its ECO stage (which found nothing to repair). Its
final DEF is byte-identical to the development build's (run 44)::

    layout_checksums: release 1.0 final DEF byte-identical to the record (e64c2ee4...)
    layout_checksums: release 1.1 final DEF byte-identical to the record (7eabef59...)
    macro_rows: PASS, .../in_order_respin/2_floorplan.def: 726 supply rows of 9 macros, each with at least 2 stacks
    of its own net to M9, no short, no pad within 64 nm of a signal pin edge, no narrow pad
    layout_checksums: release 1.3 final DEF byte-identical to the record (a1ddf3bf...)

Every project check passed::

    respin-checks: respin-check-floorplan-placed PASS    utilization 46.5%, target 46% within 4 points
    respin-checks: respin-check-floorplan PASS           utilization 47.6% without fill
    respin-checks: respin-stage-margins PASS             WNS 92.9, 128.8, 104.4 ps against 59, 47, 35 ps
    respin-checks: respin-scan-shift PASS
    respin-checks: respin-reset-xcheck PASS (and -netlist, -final)
    respin-checks: respin-vt-share-synth PASS (and -place, -final), SLVT 0%
    respin-checks: respin-routing-density PASS
    respin-checks: respin-rc-correlation PASS            R 1.1%, C 6.3% at most
    respin-checks: respin-slack-correlation PASS         largest -46.8 ps at u_input.ready_q, bar 58.8 ps
    respin-checks: respin-channel-use PASS
    respin-checks: respin-eq-placed PASS
    respin-checks: respin-macro-rows PASS                726 rows on the final DEF
    liberty_check: PASS (each of the ten views, both modes, SS, TT and FF)
    clock_targets: PASS mean insertion 275.6 ps, port register spread 14.3 ps
    respin-clock-targets: latency below the last common point, release 1.3: 1000 paths, max 166.0 ps, mean 133.9 ps
    respin-clock-targets: latency below the last common point, release 1.1: 1000 paths, max 272.9 ps, mean 232.1 ps
    spare_spacing: PASS 448 spare cells in 32 groups, 1.08% of the placed cells, worst cell 22.09 um from a spare
    abstract_compare: PASS outline, pins, 1213 signal pins and 2 supply pins of release 1.3 equal to release 1.1
    hold_buffers: total: 1748
    drop_estimate: VDD worst 6.62 mV 0.946% at u_issue_buffer.u_payload.g_32x46.u_macro

Release 3.0's latency below the last common point is run 39's figure (169.1
ps); its layout is not part of this build. Release 1.1's mean insertion is
timed by the same script on its final database, against no limit, since
release 1.1 has no clock target.

Sign-off
--------

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS heathfield_in_order_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table, started from release 1.1's final DEF, kept the ports,
the pin shapes, the pin order and the outline. The sign-off rows are
committed in runs/signoff.csv. No row of this level stood in the pending
list, so the release bars ran on the same build (``signoff run
signoff/heathfield_in_order_respin.toml --release -j 6``, 22 min 20 s)::

    PASS  frozen       4 of 4 items passed, 166 s
    PASS  slack        36 of 36 items passed, 588 s
    PASS  drc          3 of 3 items passed, 1253 s
    PASS  mutants      2 of 2 items passed, 1336 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS heathfield_in_order_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRC
---

Sign-off's seeded draws on the release build (seeds 1 to 22, two at a
time) checked 216 of the 231 windows with no judged marker::

    drc_windows: seed-1: pass, 0 judged violations, 48130 markers, 87 of 231 windows checked so far
    drc_windows: seed-22: pass, 0 judged violations, 49052 markers, 216 of 231 windows checked so far
    drc_windows: PASS, 216 of the 231 windows were checked, at least 216 (93.5%), and no draw found a judged violation
    respin-drc-pin-edge: windows never drawn: 7,14,105,125,126,132,140,146,154,155,159,167,209,220,230

The seeds drew the same windows on the development build's GDS of the same
DEF, where they also found no judged marker.

The flow's deck then ran with the die's 21 by 11 grid on the 44 windows that
hold a macro's pin edge or were never drawn. Every marker lies in a stock
rule, with two ACTIVE.LUP.1 markers in window 14 (x 144.8 to 145.1 um, y 6.3
um), which a cut with a 31 um halo, wide enough to carry every tap within the
rule's 30 um, clears, so they are false, as in releases 1.0 and 2.1::

    drc_undrawn_windows: 44 windows of 9.98 by 9.52 um cut with a 1.0 um halo
    drc_undrawn_windows: markers by rule: ACTIVE.LUP.1 2, ..., M8.S.6 174, M8.S.8 365, M8.W.2 7470, ...
    drc-pin-edge: 2 ACTIVE.LUP.1 markers in windows 14, cut again with a 31 um halo
    drc_undrawn_windows: PASS 1 windows, every marker in a stock rule
    drc-pin-edge: PASS, the 2 ACTIVE.LUP.1 markers are gone on the wide cut, every other marker is in a stock rule

The macro grid picture, which the run drew last, is byte-identical to the
committed doc/images/in_order_respin_grid.png.

The stock rules are the committed list and those that release 1.3's own
draws report. One is new: M8.S.6, 174 markers in these windows, where the
stacks' M8 pads (382 and 396 nm long) stand 72 nm from the new 0.20 um M8
straps against the deck's 120 nm. Sign-off reports M8.S.6 and does not judge
it, as for M8.S.8 and M8.W.2, which the grids of every release break. It is
listed as a weakness of the grid in doc/releases.rst.

Against releases 1.1 and 1.2
----------------------------

Release 1.1 is run 29 (its layout is release 1.0's with a 37-cell ECO, so
figures marked 1.0 are release 1.0's) and release 1.2 is run 41, which
changes only 44 stacks of release 1.1. Hold buffers by class are counted by
``scripts/hold_buffers.py`` on each final netlist, since the run records do
not give them; release 3.0's are 418, 268, 830 and 280 (1,796).

===========================================  =====================  =====================  =====================
Figure                                       Release 1.1 (run 29)   Release 1.2 (run 41)   Release 1.3 (this run)
===========================================  =====================  =====================  =====================
Setup, SS, func / shift                      +116.3 / +6466.6 ps    as 1.1                 +117.1 / +6478.0 ps
Setup, FF, func                              +337.4 ps              as 1.1                 +338.5 ps
Hold, SS, func / shift                       +38.1 / +36.9 ps       as 1.1                 +28.7 / +30.2 ps
Hold, FF, func / shift                       +13.4 / +13.4 ps       as 1.1                 +12.7 / +13.8 ps
Mean insertion at SS, port spread            367.6 ps, 15.2 ps      as 1.1                 275.6 ps, 14.3 ps
                                             (this run's script)
Latency below the last common point          272.9 ps               as 1.1                 166.0 ps
Placed cells, spares                         41,833, none           as 1.1                 41,479, 448 (1.08%)
Hold buffers: scan shift, macro pins,        615, 267, 1,091, 428   as 1.1                 469, 129, 850, 300
port registers, other (total)                (2,401)                                       (1,748)
Utilization placed, routed                   46.2% (run 09), 47.8%  as 1.1                 46.5%, 47.6%
Wire, M2 / M3 / M4 (1.0)                     63,654 / 110,936 /     as 1.1                 65,096 / 112,863 /
                                             99,718 um                                     101,031 um
Wire, M5 / M6 / M7 (1.0)                     55,827 / 48,464 /      as 1.1                 55,973 / 49,745 /
                                             21,218 um                                     24,541 um
Wire, sign-off's total                       400,069 um             as 1.1                 409,249 um
Tightest area at global route per band       88% north, 87%         as 1.1                 85% north, 82%
(1.0)                                        middle, 75% south                             middle, 75% south
Tightest window over the bank macros,        57 to 84%, 40%         as 1.1                 61 to 75%, 40%
payload macro (1.0)
Tightest window in the four channels (1.0)   69 to 76%              as 1.1                 72 to 75%
Supply rows with two stacks of own net       678 of 726             678 of 726             726 of 726
Rows with no stack                           48 (six VDD rows of    48                     0
                                             each bank macro)
Power of the workload at TT, leakage         101.2 mW, 1.17 mW      as 1.1                 100.4 mW, 1.17 mW
Sign-off's static drop                       0.98%                  0.957% VDD,            0.976%
                                                                    0.977% VSS
Router's drop, worst, VDD / VSS              0.946 / 0.946%         0.946 / 0.946%         0.946 / 0.946%
Router's drop, bank macros, VDD / VSS        0.869 / 0.432% (plan,  as 1.1 / 0.395% at     0.436 / 0.432%
                                             every macro at 5 mW)   lane pair 2's bank 1
===========================================  =====================  =====================  =====================

The router's drop uses each macro's locked power (5 mW a bank macro, 1 mW
the payload macro) except where the plan's figure, with every macro at
5 mW, is named. The 1.1 windows over the macros and channels are from
``scripts/macro_congestion.tcl`` on release 1.0's global route.

Setup and hold are within 1 ps of release 1.1's at SS and FF. Release 2.0's
clock plan takes 92 ps off the mean insertion and 107 ps off the latency
below the last common point. The wiring is 2.3% longer, most of it on M7
(+3,323 um), and the tightest windows over the macros and in the channels
stay within release 1.0's range although the new stacks block about 7% more
track length over each bank macro (plan figure).

Hold buffers fall from 2,401 to 1,748. The hold buffers on every worst FF
hold path into the macros number 487 in release 1.1, 449 in release 3.0 and
332 here. The macro-pins class counts only chains that drive a macro pin,
and falls from 267 to 129 for two reasons. At the payload macro the chains
now sit ahead of the last inverter, which the placer put closer to the macro
(36.8 um against 68.2 um in release 3.0), so 86 of its buffers count as
other although it needs as much repair as before. At the outer bank macros
(``u_sram2`` and ``u_sram3``) the register that drives the write data stands
further away in the larger die, on buffered wires, so the data path alone
is 72 to 81 ps (56 to 71 ps in release 3.0) and needs fewer buffers. The
port registers fall by 241, because release 2.0's tree gives a
``wb_data`` path a hold requirement of about 36.6 ps at FF against release
1.0's 42.4 ps, three buffers a bit in place of four; most of the difference
is at global route, where release 1.0's requirement grew by 6 ps. Scan shift
falls by 146: every buffered scan link crosses between clock nets, and 357
need buffers against 464; the shorter latency below the common point is the
likely cause, and the gap to release 3.0 (51) is not explained. These
figures come from path timing at FF in the functional mode on the routed
parasitics of releases 1.0, 3.0 and 1.3, a few paths per class.

Not run or not judged
---------------------

* The macros have only a typical timing view, so every timing, power and
  drop figure that includes them is an estimate.
* The router's drop estimate is 1% to 3% under sign-off's figure.
* The hold-buffer causes rest on a sample of paths at FF in the functional
  mode; the stage of each buffer is read from its name's number range.
* Release 1.1's windows over the macros are release 1.0's global route;
  release 1.1's ECO adds 37 cells and no global route of its own.
