Release 3.2, plan and first layout
==================================

The development build of commit 3a2a402 (the plan) ran the grid studies of
the plan and then the release 2.1 netlist through the flow variant
``compact_respin``.

Plan
----

``make compact-respin-plan COMPACT_PLAN_THREADS=4`` rebuilt the grid on
three copies of release 3.0's final database: a control with release 3.0's
settings, release 1.3's M8 straps, and no M8 strap, the last two with the
pin-edge and narrow-pad rules. The control's special wiring equals release
3.0's shape for shape::

    grid_compare: VDD 96841 shapes in the reference, 96841 rebuilt, 0 missing, 0 extra
    grid_compare: VSS 96768 shapes in the reference, 96768 rebuilt, 0 missing, 0 extra
    grid_compare: PASS same supply wiring

``make compact-respin-plan-stage COMPACT_PLAN_THREADS=6`` then built both
designs on release 3.2's own grid stage, streamed each to GDS and ran the
macro row check, the floorplan check's grid layers and the flow's deck on the
67 windows of the 20 by 10 grid that hold part of a macro::

    compact-respin-plan-stage: none: macro_rows: PASS, .../stage_none/2_floorplan.def: 726 supply rows of 9 macros, ...
    compact-respin-plan-stage: none, grid layers M9: PASS grid_layers: supply straps and rails on M1 M2 M9, ...
    compact-respin-plan-stage: none, grid layers M8 M9: FAIL grid_layers: supply straps and rails on M1 M2 M9, ...
    compact-respin-plan-stage: none deck: M8.W.2 11344, V2.M3.AUX.2 7208, V4.M5.AUX.2 7480, V5.M6.AUX.2 11436, V6.M7.AUX.2 3784, V7.M8.AUX.2 15040
    compact-respin-plan-stage: straps: macro_rows: PASS, .../stage_straps/2_floorplan.def: 726 supply rows of 9 macros, ...
    compact-respin-plan-stage: straps, grid layers M9: FAIL grid_layers: supply straps and rails on M1 M2 M8 M9, ...
    compact-respin-plan-stage: straps, grid layers M8 M9: PASS grid_layers: supply straps and rails on M1 M2 M8 M9, ...
    compact-respin-plan-stage: straps deck: M8.S.6 274, M8.S.8 565, M8.W.2 11344, V2.M3.AUX.2 7208, ...

The specification's section on release 3.2 holds the plan's tables: the
stacks per row, the 88 stacks that the pin-edge rule leaves out, the deck's
counts, the blocked tracks and the drop per macro. Both designs pass the row
check, block the same tracks and give the same drop, and only the straps add
deck markers (M8.S.6 and M8.S.8) over the macros, so the variant has no M8
strap over the macros, with grid layers M9 for the floorplan check. On the
copies rebuilt on release 3.0's routed database the deck also flags M5.AUX.3
8, M6.AUX.3 108, M6.S.1 90, M7.AUX.3 4 and V6.S.1-2-3 2, every one within
0.5 um of a stack that release 3.0 did not have, where its signal wires
run; the release's own layout (below) has none of them.

Release 3.0's global route was measured for the comparison with the same
scripts (``scripts/macro_congestion.tcl`` and ``make compact-bands``).

First layout
------------

``make compact-respin-eco THREADS=8 FLOW_THREADS=8`` ran placement to GDS and
the ECO stage in 60 s. The grid stage had passed the macro row check before
placement (``make compact-respin-macro-rows-grid``)::

    macro_rows: PASS, build/flow/results/asap7/heathfield/compact_respin/2_floorplan.def: 726 supply rows of 9 macros,
    each with at least 2 stacks of its own net to M9, no short, no pad within 64 nm of a signal pin edge, no narrow pad

Global routing ended with no gcell edge over capacity (the router's count
after its fourth extra iteration was 1 track on 1 edge; its final report
and the flow's check have none)::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-0102] Start extra iteration 5/30
    Total          2329001        628180           26.97%             0 /  0 /  0
    route_overflow: PASS, no gcell edge over capacity
    band_congestion: north tightest (43.3, 71.8) (45.6, 74.1) um 82% inside the band, ...
    band_congestion: middle tightest (28.5, 49.0) (30.8, 51.3) um 84% inside the band, ...
    band_congestion: south tightest (52.4, 28.5) (54.7, 30.8) um 78% inside the band, ...

The ECO stage found nothing to repair::

    eco: before slow setup WNS 133.01 ps, hold WNS 22.81 ps
    eco: before fast setup WNS 344.75 ps, hold WNS 9.65 ps
    eco: before shift_slow setup WNS 6496.64 ps, hold WNS 24.22 ps
    eco: before shift_fast setup WNS 6721.58 ps, hold WNS 11.37 ps
    eco: nothing to repair

==========================  =============================
Figure at each stage, SS    WNS
==========================  =============================
Placement                   +149.1 ps (FF hold +2.0 ps)
Clock tree                  +157.4 ps
Global route                +139.1 ps (FF hold +15.0 ps)
Routed                      +133.0 ps (FF hold +9.7 ps)
==========================  =============================

Every step of ``make respin-3.2`` after the layout then ran on this build
with 8 threads: the macro rows, bands and macro congestion, equivalence,
views and their Liberty check, the project checks, the clock targets and
comparisons, the spares, the abstract, the hold buffers and the drop, all
passing. Sign-off without ``--record`` passed every check but ``record``,
which fails until the level has rows in runs/signoff.csv; the clean build's
run writes them (run 49)::

    SIGNOFF FAIL heathfield_compact_respin (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Sign-off's seeded draws on this build's GDS (seeds 1 to 19, two at a time,
3 cores each) checked 189 of the 200 windows with no judged marker, and the
flow's deck on the 67 macro windows, which hold every window never drawn,
found no marker outside the stock rules and no ACTIVE.LUP.1 marker::

    drc_windows: windows never drawn: 80 88 99 100 108 119 120 134 137 139 199
    drc_windows: PASS, 189 of the 200 windows were checked, at least 187 (93.5%), and no draw found a judged violation
    drc_undrawn_windows: markers by rule: GATE.S.1 154, LIG.LISD.S.7 2182, LIG.S.4-5 2319, M1.S.2 2323, M4.S.3 32, M4.S.4 16,
    M4.S.5 812, M5.S.5 299, M8.W.2 11344, V0.S.1 600, V2.M3.AUX.2 7208, V4.M5.AUX.2 7480, V5.M6.AUX.2 17544,
    V6.M7.AUX.2 3784, V7.M8.AUX.2 15040
    drc_undrawn_windows: PASS 67 windows, every marker in a stock rule

After the release commit, ``make compact-respin-checks-selftest`` on this
build held every new or reused check of release 3.2 to a bad input, and each
failed as it should::

    compact-respin-check-floorplan-selftest: PASS, the placement failed on utilization above a 40% ceiling and below a
    70% start, on the core inset, on whole rows, on the payload region and on the grid layers with an M8 strap
    compact-respin-clock-targets-selftest: PASS, release 3.2 failed on its mean insertion alone, ...
    compact-respin-spare-spacing-selftest: PASS, the bad input failed on the spacing and on the spare flop's scan input
    compact-respin-abstract-selftest: PASS, the moved straps failed on the supply pins and the moved pin on the signal pins
    compact-respin-drc-windows-selftest: PASS, 82 of 231 windows passed a 35% share and failed a 36% share
    compact-respin-macro-congestion-selftest: PASS, the grid stage failed
    respin-macro-rows-selftest: PASS, both layouts fail as expected
    hold-buffers-selftest: PASS
    compact-respin-band-bars-selftest: PASS, the north band at 92% and a south gcell edge over capacity failed
    compact-respin-trunk-resistance-selftest: PASS, the scaled trunk net failed

What changed in the plan: nothing. The first layout met every bar, so this
build is the release, and its final DEF's checksum (5f00a512...) is the
record's release 3.2 line (commit 2a69309).
