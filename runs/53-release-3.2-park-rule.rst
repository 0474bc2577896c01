Release 3.2, mended park rule
=============================

Release 3.2's park rule made rename park every instruction that must wait on
a broadcast while any entry was parked, also one that nothing contends with.
In the ``park_blocked`` run a load of warp 5 is parked and then held at the
memory limit, and a reader of warp 0 whose source's result reaches the
writeback port in cycle n came out on the dispatch port in n+6 (accepted in
n-3) and n+5 (accepted in n-4), where the Writeback port allows n+3 (commit
3da006c)::

    BENCH FAIL park_blocked: try 3: offset -4: reader id 328 warp 0 seq 5 a:r4 not on the dispatch port by cycle n+3 after its source's result in cycle n (cycle 669)

The fix (8e749d9) parks such an instruction only while a parked entry could
be selected but for the waiting limit, counting the collector and result
entries that rename would take as free. ``park_blocked`` then passes at
``COLLECTORS`` 8 and 5 with the reader by n+3 at every offset up to n-3, the
ten starvation, park and cancel runs pass, both fairness proofs and their
self-tests pass, and the bench self-test fails ``park_blocked`` on the old
rule (tests/fairness/park_rule_any_parked.sed) and on the free units held
true (13 rows caught, 2 listed misses).

Layouts of the mended netlist
-----------------------------

The first layout, on the technology set-up of release 3.0's routing density,
stopped at global route::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [ERROR FLW-0980] Global routing left gcell edges over capacity: congestion.rpt 3, congestion_post_recover_power.rpt 1, ...

The edges lay on M4 and M6 inside the east edge of ``u_bank1.u_sram1``
(x 83.8 to 84.4 um, y 38.8 to 42.8 um), on bank read data of both banks'
second macros and on buffered select nets whose loads sit on both sides of
the macro. An M6 adjustment of 0.05 in place of 0.10 left the same three
edges, since over the macro's stacks the capacity of such an edge rounds to
the same count of tracks. Three trials from the same netlist followed, each
to the routed layout:

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route
     - Bands N / M / S
     - Slack correlation
     - Flow M5 C against extraction
   * - Cells between the macro rows padded by one more site
     - 0 edges over
     - 83 / 94 / 79%
     - 66.1 ps, FAIL (17 bits of one collector slot in lane 0)
     - 9.4% over
   * - M6 adjustment 0
     - 0 edges over
     - 90 / 106 / 88%, FAIL
     - 35.2 ps
     - not measured
   * - Set-up on run 52's routing density
     - 0 edges over
     - 83 / 87 / 82%
     - 45.2 ps
     - 3.6% over

The padded trial's failing endpoints share one select net that repair
buffered as a chain of six loaded buffers, along which the estimate, with
M5 capacitance 9.4% over extraction, grew 66 ps more delay than extraction.
The layout of run 52 has release 3.2's outline, bands and netlist but for
the park rule, so its density is the nearest to the new layout's own. Release
3.2's set-up now reads it (56e0dc8, ``make compact-respin-density-table``
on that commit's final DEF, held to its checksum), with no padding or
routing setting changed. Its final DEF (c0e7890d...) came out the same from
the development build at 8 threads and a trial at 4 threads.

Clean checkout
--------------

A clean checkout of commit 5b35d15, beside the lock, with an empty home,
ran::

    make respin-3.2 SIGNOFF_FLAGS="--record -j 8" THREADS=8 FLOW_THREADS=8

and the release bars after it, on the same build::

    signoff run signoff/heathfield_compact_respin.toml --release -j 4 --out build/signoff/compact_respin_release

The make target ran from 17:33 to 21:02 (3 h 29 min), beside a sign-off
run of the bench, coverage and mutants on the development build for its
first 90 minutes and a run of ``.ci/run`` on the same commit (exit 0, 55
steps, 2,420 s). It built release 3.0 from the sources and held its final
DEF to the record, then built release 3.2 from the fairness sources,
synthesis to GDS with its ECO stage. The release bars ran from 19:49 to
21:37 (6,443 s), beside the DRC draws for their first 75 minutes::

    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS heathfield_compact_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

::

    layout_checksums: release 3.0 final DEF byte-identical to the record (6dc73169...)
    layout_checksums: release 3.2 final DEF byte-identical to the record (c0e7890d...)
    compact-respin-checks: compact-respin-check-floorplan-placed PASS   utilization 55.1%, start 53% less 4 points to ceiling 56%
    compact-respin-checks: compact-respin-check-floorplan PASS          utilization 56.5% without fill, ceiling 58%
    compact-respin-checks: compact-respin-stage-margins PASS            WNS 118.6, 142.1, 132.2 ps against 59, 47, 35 ps
    compact-respin-checks: compact-respin-rc-correlation PASS           the flow's own layer RC, R 1.3%, C 7.0% at most (M2)
    compact-respin-checks: compact-respin-slack-correlation PASS        largest 45.2 ps at u_lane7.g_collector[6].g_slot[2].held[26], bar 58.8 ps
    compact-respin-checks: compact-respin-band-bars PASS                north 83%, middle 87%, south 82%, no edge over capacity
    (every other project check of the target PASS, as in run 52)
    macro_checks: PASS every setup and hold value is the view's times 1.10
    clock_targets: PASS mean insertion 275.6 ps, port register spread 14.4 ps
    spare_spacing: PASS 448 spare cells in 32 groups, 1.08% of the placed cells, worst cell 19.14 um from a spare
    abstract_compare: PASS outline, pins, 1213 signal pins and 2 supply pins of release 3.2 equal to release 3.0
    hold_buffers: total: 1811 (scan 389, macro pins 193, port registers 878, other 351)
    drop_estimate: VDD 6.62 mV 0.946%, VSS 6.62 mV 0.946% of 0.7 V

Sign-off
--------

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS heathfield_compact_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench ran the twelve runs of release 1.0 and the in-order, throttle,
starvation, park, cancel and ``park_blocked`` runs, and measured 1000
dispatches per 1000 cycles in the workload. The worst setup slack at SS is
+142.8 ps, hold at FF +14.6 ps in both modes, and shift setup +6511.0 ps.
Control mutants 99 and 107 are caught only by ``starve_park`` and
``starve_cancel``, so by the design's own bench 15 of 20 are caught (17 of
20 with the extra runs).

Mutants 98 (control, ``rename_valid`` held at 1 in the in-rename term of
``ready_parked``) is equivalent: the park rule reaches the block only through
``rename_go`` and ``rename_park``, both of which take ``rename_valid``, and
with ``rename_valid`` at 1 the mutant changes nothing. Mutant 97 (the parked
bit of the rename register held at 0) is caught by ``starve_park`` and
``starve_cancel`` in ``make fairness-bench-selftest``, and mutant 101 (the
memory count compare held true) by the memory limit proof's self-test, but
sign-off counts only the twelve runs of the design's bench. Mutant 13 (all)
is equivalent under an invariant of the alias table.

DRC
---

The seeded draws checked 188 of the 200 windows, and the flow's deck then
ran on the 68 windows that hold part of a macro, lie at a pin edge or were
never drawn (80 88 91 99 100 119 120 134 137 139 196 199)::

    drc_windows: PASS, 188 of the 200 windows were checked, at least 187 (93.5%), and no draw found a judged violation
    drc_undrawn_windows: FAIL 2 markers in rules outside the sign-off draws' stock rules
    drc-pin-edge: 2 ACTIVE.LUP.1 markers in windows 196, cut again with a   31 um halo
    drc_undrawn_windows: window 196: no marker
    drc-pin-edge: PASS, the 2 ACTIVE.LUP.1 markers are gone on the wide cut, every other marker is in a stock rule

The two latch-up markers (x 157.1 and 158.9 um, y 89.1 and 90.0 um) come
from the 1 um halo cut, which leaves out the taps of their rows beyond it,
as in run 52.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (run 52)
     - Release 3.2, mended park rule (run 53)
   * - Setup SS func / shift
     - +144.6 / +6479.3 ps
     - +142.8 / +6511.0 ps
   * - Hold FF func / shift, hold SS
     - +12.7 / +12.7, 40.7 ps
     - +14.6 / +14.6, 40.9 ps
   * - Mean insertion, port spread
     - 268.1, 10.2 ps
     - 275.6, 14.4 ps
   * - Latency below common point
     - 156.1 ps
     - 163.8 ps
   * - Synthesized, placed cells
     - 33,686, 41,235
     - 33,953, 41,383
   * - Hold buffers scan / macro / port / other
     - 379 / 193 / 816 / 367
     - 389 / 193 / 878 / 351
   * - Utilization placed / routed
     - 55.0 / 56.5%
     - 55.1 / 56.5%
   * - Wire (sign-off)
     - 377,808 um
     - 366,089 um
   * - Bands N / M / S at global route
     - 81 / 90 / 83%
     - 83 / 87 / 82%
   * - Layer RC, the flow's own values
     - R 1.2%, C 6.7% (M2)
     - R 1.3%, C 7.0% (M2); M5 C 3.6%
   * - Slack correlation
     - 42.2 ps
     - 45.2 ps
   * - Stage margins
     - 98.0 / 142.3 / 131.2 ps
     - 118.6 / 142.1 / 132.2 ps
   * - Power / leakage TT
     - 100.7 / 1.17 mW
     - 100.3 / 1.17 mW
   * - Sign-off drop
     - 0.976%
     - 0.978%
   * - DRC windows drawn
     - 187 of 200
     - 188 of 200

The mended netlist has 267 more synthesized cells, most of them in the park
rule's 32 ready terms. The middle band's tightest gcell fell from 90% to
87%, and the spread of register insertion at SS widened to 26.8 ps (269.0 to
295.8 ps); neither cause was traced.

Not run
-------

* The one case of Dispatch order without a bound (a parked instruction with
  a destination, which needs a waiting collector and a result entry in the
  same cycle) has no run.
* ``park_blocked`` was compiled and run in Verilator at ``COLLECTORS`` 8
  only (release 3.2's bench at 5 collectors runs in the simulator).
* Hold buffers are counted by class, not traced.
