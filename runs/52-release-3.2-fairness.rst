Release 3.2, new layout
=======================

A clean checkout of commit 6a50fea, beside the lock, with an empty home,
ran::

    make respin-3.2 SIGNOFF_FLAGS="--record -j 8" THREADS=8 FLOW_THREADS=8

and the release bars after it, on the same build::

    signoff run signoff/heathfield_compact_respin.toml --release -j 4 --out build/signoff/compact_respin_release

It ran from 09:37 to 12:52 (3 h 15 min), beside a run of ``.ci/run`` on
the same commit for its first 36 minutes. It built release 3.0 from the sources and held its final DEF to the
record, then built release 3.2 from the fairness sources, synthesis to GDS
with its ECO stage::

    layout_checksums: release 3.0 final DEF byte-identical to the record (6dc73169...)
    macro_rows: PASS, .../compact_respin/2_floorplan.def: 726 supply rows of 9 macros, each with at least 2 stacks
    of its own net to M9, no short, no pad within 64 nm of a signal pin edge, no narrow pad
    layout_checksums: release 3.2 final DEF byte-identical to the record (e64fb71c...)

Every project check passed::

    compact-respin-checks: compact-respin-check-floorplan-placed PASS   utilization 55.0%, start 53% less 4 points to ceiling 56%
    compact-respin-checks: compact-respin-check-floorplan PASS          utilization 56.5% without fill, ceiling 58%
    compact-respin-checks: compact-respin-stage-margins PASS            WNS 98.0, 142.3, 131.2 ps against 59, 47, 35 ps
    compact-respin-checks: compact-respin-scan-shift PASS
    compact-respin-checks: compact-respin-reset-xcheck PASS (and -netlist, -final)
    compact-respin-checks: compact-respin-vt-share-synth PASS (and -place, -final), SLVT 0%
    compact-respin-checks: compact-respin-routing-density PASS
    compact-respin-checks: compact-respin-rc-correlation PASS           the flow's own layer RC, R 1.2%, C 6.7% at most (M2)
    compact-respin-checks: compact-respin-slack-correlation PASS        largest 42.2 ps at u_lane6.g_collector[7].g_slot[2].held[0], bar 58.8 ps
    compact-respin-checks: compact-respin-channel-use PASS
    compact-respin-checks: compact-respin-eq-placed PASS
    compact-respin-checks: compact-respin-macro-rows PASS               726 rows on the final DEF
    compact-respin-checks: compact-respin-band-bars PASS                north 81%, middle 90%, south 83%, no edge over capacity
    liberty_check: PASS (each of the ten views, both modes, SS, TT and FF, 9672 arcs a view)
    clock_targets: PASS mean insertion 268.1 ps, port register spread 10.2 ps
    compact-respin-clock-targets: latency below the last common point, release 3.2: 1000 paths, max 156.1 ps, mean 148.6 ps
    compact-respin-clock-targets: latency below the last common point, release 3.0: 1000 paths, max 169.1 ps, mean 126.2 ps
    spare_spacing: PASS 448 spare cells in 32 groups, 1.09% of the placed cells, worst cell 19.04 um from a spare
    abstract_compare: PASS outline, pins, 1213 signal pins and 2 supply pins of release 3.2 equal to release 3.0
    hold_buffers: total: 1755 (scan 379, macro pins 193, port registers 816, other 367)
    drop_estimate: VDD 6.62 mV 0.946%, VSS 6.62 mV 0.946% of 0.7 V

The layer RC check judged the flow's own file and named the other only for
comparison::

    flow_layer_rc: M2 extracted R 30.07 ohm/um, C 0.1509 fF/um; flow R 29.71 (+1.2%), C 0.1617 (-6.7%); re-derived R 29.71 (+1.2%), C 0.1616 (-6.6%)
    flow_layer_rc: M5 extracted R 19.05 ohm/um, C 0.1287 fF/um; flow R 18.99 (+0.3%), C 0.1370 (-6.0%); re-derived R 18.99 (+0.3%), C 0.1342 (-4.1%)
    rc_correlation: PASS every layer M2 to M7 within 10.0% (median)

``make compact-respin-macro-checks`` read 55 ps for every setup and hold
check at both macro pins, in both modes at SS and FF, in both timers.
Sign-off's timer, func mode at SS, hold into a bank macro::

      0.00    0.00 ^ u_lane0.broadcast_data[0]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
     60.46   60.46 v u_lane0.broadcast_data[0]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
    130.58  191.04 ^ _36890_/Y (INVx1_ASAP7_75t_R)
      0.00  191.04 ^ u_bank0.u_sram0.g_128x64.u_macro/wdata_in[0] (fakeregfile_128x64)
      8.00    8.00   clock uncertainty
     55.00   63.00   library hold time
    macro_checks: PASS every setup and hold value is the view's times 1.10

Sign-off
--------

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS heathfield_compact_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench ran the twelve runs of release 1.0 and the in-order, throttle and
five starvation runs. The worst setup path runs inside issue select
(``u_select.rename_entry[0]`` to ``rename_entry[1]``, +144.6 ps), and the
worst hold at FF is a scan link in lane 7 (+12.7 ps). The surviving mutants
are 13 (all; equivalent under an invariant of the alias table), 97 (control;
the parked bit of the rename register held at 0, which ``starve_park`` and
``starve_cancel`` catch but sign-off does not count) and 100 (control; the
memory count compare held true, on which the memory limit proof fails since
21429dd).

The release bars ran afterwards on the same build (5,495 s, beside the DRC
draws for their first hour)::

    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS heathfield_compact_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRC
---

The seeded draws checked 187 of the 200 windows, and the flow's deck then
ran on the 70 windows that hold part of a macro, lie at a pin edge or were
never drawn (80 91 99 100 119 120 134 137 139 147 196 197 199)::

    drc_windows: PASS, 187 of the 200 windows were checked, at least 187 (93.5%), and no draw found a judged violation
    drc_undrawn_windows: FAIL 4 markers in rules outside the sign-off draws' stock rules
    drc-pin-edge: 4 ACTIVE.LUP.1 markers in windows 196,197, cut again with a   31 um halo
    drc_undrawn_windows: window 196: no marker
    drc_undrawn_windows: window 197: no marker
    drc-pin-edge: PASS, the 4 ACTIVE.LUP.1 markers are gone on the wide cut, every other marker is in a stock rule

The four latch-up markers (x 158.9 to 168.7 um, y 89.5 to 91.0 um) come
from the 1 um halo cut, which leaves out the taps of their rows beyond it.
Cut again with a 31 um halo, which holds every tap within the rule's 30 um,
the rule finds none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2, first layout (run 49)
     - Release 3.2 (run 52)
   * - Setup SS func / shift
     - +142.3 / +6497.8 ps
     - +144.6 / +6479.3 ps
   * - Hold FF func / shift
     - +12.9 / +13.5 ps
     - +12.7 / +12.7 ps
   * - Mean insertion, port spread
     - 285.7, 10.9 ps
     - 268.1, 10.2 ps
   * - Latency below common point
     - 178.0 ps
     - 156.1 ps
   * - Synthesized, placed cells
     - 33,863, 41,081
     - 33,686, 41,235
   * - Hold buffers scan / macro / port / other
     - 368 / 186 / 795 / 320
     - 379 / 193 / 816 / 367
   * - Utilization placed / routed
     - 55.0 / 56.4%
     - 55.0 / 56.5%
   * - Wire (sign-off)
     - 368,447 um
     - 377,808 um
   * - Bands N / M / S at global route
     - 82 / 84 / 78%
     - 81 / 90 / 83%
   * - Layer RC, the flow's own values
     - C 10.3% on M7 (run 50)
     - R 1.2%, C 6.7%
   * - Power / leakage TT
     - 100.3 / 1.17 mW
     - 100.7 / 1.17 mW
   * - Sign-off drop
     - 0.976%
     - 0.976%

The latency below the common point fell by 22 ps with no change to the clock
plan; it is reported, not a target, and its cause was not traced. The middle
band's tightest gcell rose from 84% to 90%, under its 95% bar, and that cause
was not traced either.

Not run
-------

* The release's hold-buffer causes were counted by class, not traced.
