Release 3.0
===========

A clean checkout of commit fa2303c, beside the lock, ran::

    make compact SIGNOFF_FLAGS=--record THREADS=8 FLOW_THREADS=8

It took 57 min 1 s and exited 0. It built releases 1.0, 2.0 and 2.1 from
the sources and compared their final DEFs with runs/layout_checksums.txt::

    layout_checksums: release 1.0 final DEF byte-identical to the record (e64c2ee4...)
    layout_checksums: release 2.0 final DEF byte-identical to the record (eb71ab2c...)
    layout_checksums: release 2.1 final DEF byte-identical to the record (e0b6daab...)

It then built the derivative from synthesis to GDS with its ECO stage (which
found nothing to repair). Its final DEF (sha256 6dc73169...) is
byte-identical to that of the first layout in run 37, and that sum is now
the record's release 3.0 line. The band report, the equivalence of the
synthesized netlist, the views and their Liberty check, the project's
checks, the clock targets, the spare spacing, the abstract's pin order, the
sign-off and the trunk comparison all passed (the DRC windows, below, ran
apart and left two items pending)::

    band_congestion: north tightest (47.9, 70.7) (50.2, 73.0) um 83% inside the band
    compact-checks: compact-check-floorplan PASS 2 s
    clock_targets: PASS mean insertion 274.8 ps, port register spread 12.5 ps
    spare_spacing: PASS 448 spare cells in 32 groups, 1.09% of the placed cells, worst cell 22.13 um from a spare
    abstract_order: PASS every edge holds release 1.0's signal pins in release 1.0's order
    PASS  slack        36 of 36 items passed, 194 s
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS heathfield_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    spef_net_resistance: PASS 5 nets within 5.0%

The sign-off rows are committed in runs/signoff.csv. The pending list then
held no row for release 3.0, so the release bars ran on the same build
(``signoff run signoff/heathfield_compact.toml --release -j 6``, 16 min
44 s), with the figures of this run compared::

    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS heathfield_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An extra bench does not count at a release, so the release bars ran the
twelve runs of the design's bench, and the sign-off run above ran the
in-order and throttle runs in its coverage and mutant checks.

Against release 1.1
-------------------

Release 1.1 (run 29) has the same clock and constraints. Its layout is
release 1.0's with a 37-cell ECO, so the figures marked 1.0 are those of
release 1.0 as rebuilt in run 36, byte-identical to run 23's.

=========================================  ======================  ======================
Figure                                     Release 1.1 (run 29)    Release 3.0 (this run)
=========================================  ======================  ======================
Die area                                   21,949 um2              18,582 um2 (-15.3%)
Utilization, placed and routed             46.2% (run 09), 47.8%   55.0%, 56.4%
Tightest area at global route (1.0)        88% north, 87% middle,  83% north, 83% middle,
                                           75% south               81% south
Wire length, M2 to M7 (1.0)                399,818 um              368,879 um (-7.7%)
  M2, M3, M4 (1.0)                         63,654, 110,936,        58,083, 101,501,
                                           99,718 um               89,438 um
  M5, M6, M7 (1.0)                         55,827, 48,464,         52,654, 46,004,
                                           21,218 um               21,199 um
Wire length, sign-off's count              400,069 um              368,879 um
Hold buffers (1.0)                         2,401                   1,796
Synthesized cells, placed cells            33,918, 41,833          33,863, 41,223
Sign-off's cell area                       7,398.4 um2             7,353.3 um2
Setup, SS, func                            +116.3 ps               +145.9 ps
Hold, FF, func and shift                   +13.4 ps                +10.7 ps
Mean insertion to the registers, SS        371.2 ps (1.0)          274.8 ps
Sign-off's clock latency, port skew        400, 9.8 ps             274.6, 6.9 ps
Power of the workload at TT                101.2 mW                100.4 mW
Static drop, VSS                           0.98%                   0.98% (6.8 mV)
=========================================  ======================  ======================

The derivative is 15.3% smaller, its wiring 7.7% shorter and its setup slack
29.6 ps better. Its mean insertion is 96 ps shorter than release 1.0's,
from release 2.0's clock tree. Hold at FF is 2.7 ps lower. Power is 0.8 mW
lower. The latency below the last common point is 169.1 ps on the 1,000
worst setup paths, against release 2.0's 169.2 ps (run 34); it is reported,
not a target of this release. The causes of the slack and hold changes were
not traced path by path.

Worst paths
-----------

Sign-off's worst paths of each kind::

    setup/func/SS   +145.9 ps  u_collector_control.busy[5] to u_select.rename_source_row[9]/D
    hold/func/FF    +10.7 ps   wb_tag[2] to u_collector_control.broadcast_tag[2]/D
    output_hold/FF  +54.2 ps   u_lane4.dispatch_data[72] to disp_c[136]
    setup/shift/SS  +6494.1 ps disp_ready to u_lane1.u_dispatch_gate.u_cell/ENA

The project's slack correlation finds its largest difference at a
collector slot's ``held`` register of lane 1 (39.9 ps against the 58.8 ps
bar, run 37).

DRC windows
-----------

``make compact-drc-windows`` drew windows for sign-off's DRC with seeds 1 to
16 (``signoff run ... --only drc --seed N``) on the build of run 37, whose
final DEF equals this run's. Each draw checked 40 of the die's 200 windows
and found 0 judged markers. The union stopped at 183 windows after draw 14,
and draws 15 and 16 added none. The 17 never drawn (74 80 88 99 100 102 108
111 119 120 126 129 134 137 139 179 199) are those that the macros cover. A
window that can be drawn escapes 16 draws with odds of 0.8^16, 2.8%, so the
sign-off command does not draw these, and 183 of 200 (91.5%) is what the
draws reach, below release 1.1's 93.5%. The loop was stopped there::

    drc_windows: checked 183 of 200 windows in 16 draws, 17 left
    drc_windows: FAIL, 183 windows checked, fewer than 187 (93.5% of 200); give more draws

``make compact-drc-undrawn`` runs the flow's own DRC deck on those 17
windows, each cut from the GDS with a 1 um halo, and counts the markers inside
each window. A marker in one of the 16 rules that the draws report but do
not judge passes, any other fails. It found 12 M4.S.2 markers (24 nm
against 40 nm) in window 137::

    drc_undrawn_windows: markers by rule: GATE.S.1 32, M4.S.2 12, M4.S.3 19, M4.S.5 93, M5.S.5 46, M8.S.8 177, M8.W.2 2228
    drc_undrawn_windows:   window 137: M4.S.2 at (165.908, 63.180) is not a stock rule
    drc_undrawn_windows: FAIL 12 markers in rules outside the sign-off draws' stock rules

At x 165.884 um the M4 pad of a via stack from the VSS strap at x 165.808 um
down to the macro's supply pins ends 24 nm from a pin-access wire of lane
pair 3's bank 0 macro, whose pin edge is at x 165.932 um. The same check on
release 1.0's and release 2.1's GDS, over the 15 windows that release 1.1's
draws never reached, finds 8 M4.S.2 markers of the same kind at lane pair
2's bank 1 pins (x 143.72 um) and 2 ACTIVE.LUP.1 markers in window 14 of
the south band, so the releases before 3.0 share it. Both items stand in
``signoff/pending`` (``compact_drc_windows_share``, whose reason starts with
``tool:``, and ``compact_m4_spacing_at_macro_pins``). A layout whose via
stacks keep clear of the macros' pin edges was not built. The straps of
both nets lie every 1.5 um, and the eight bank pin edges fall at x 10.844,
27.054, 60.092, 76.302, 116.684, 132.894, 165.932 and 182.142 um, whose
phases within 1.5 um leave no gap wider than 0.298 um. No strap offset can
therefore keep every strap more than 0.15 um from every pin edge, so the fix
is to leave out the via stacks next to the pin edges, or to move the
macros, not to shift the straps.

The first run of the stand-in check deleted the clipped window's cells
recursively, which took the via cells that later windows shared, and left
false M5 width markers in every window after the first. Only the clip's top
cell is now deleted. The check's self-test adds two M2 squares 10 nm apart
in window 80 and must fail on M2.S.1 (``make compact-drc-undrawn-selftest``).

Not run or not judged
---------------------

* The seeded DRC draws and the stand-in check ran outside ``make compact``,
  on the build of run 37, whose final DEF is the same.
* Only the first floorplan was laid out (run 37), and no die under 18,582 um2
  was tried.
* The macros have a typical timing view only, so every timing, power and drop
  figure that includes them is an estimate.
