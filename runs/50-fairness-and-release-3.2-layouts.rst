Release 3.2 again: the bounded wait and the first layouts
==========================================================

Development builds of commits 0f7d4ad to 2ae3a81 made and tested the
fairness patch set, the constraints that derate the macros' check values,
the layer RC on release 3.0's density, and seven layouts of the fairness
netlist before the one that release 3.2 keeps.

Starvation and the mend
-----------------------

The three cases of starvation were written as testbench runs from the
interface and specification, and run on the release 2.1 select and on the
fairness select at ``COLLECTORS`` 8 and 5 (``make fairness-bench-before``
and ``make fairness-bench``). On the release 2.1 select each try of each
run starved::

    starve_memory: try 1: victim id 573 warp 0 seq 0 r20 = a:r4 load not on the dispatch port within 2000 cycles of its operands being ready (cycle 2581)
    starve_results: try 1: victim id 4815 warp 0 seq 14 r20 = a:r4 b:r5 not on the dispatch port within 2000 cycles of its operands being ready (cycle 6822)
    starve_waiting: try 1: victim id 570 warp 0 seq 1 a:r5 b:r6 not on the dispatch port within 2000 cycles of its operands being ready (cycle 2594)

The cause is the round robin of issue select. An entry that waits for a
unit freed one at a time is eligible only in the cycles in which one is free,
and there the warp just after the pointer takes it, while the pointer moves
on at every select of warps that need no such unit. The mend orders the
warps by their last rename, puts the warp in rename behind every other for
the select, and leaves the order as it was after a select that rename
cancels. With the order alone, ``starve_waiting`` passed, but rename still let
an instruction selected in the cycle before a waiting collector freed take it
ahead of the parked entry selected in the next cycle. The park rule closes
that: an instruction that is not parked parks while any entry is parked. The
runs ``starve_park`` and ``starve_cancel`` were added for the rule and for
the order kept by a cancelled select, and every run's bound was set from its
lane latency.

.. list-table:: Starvation runs on the fairness select (make fairness-bench, 803cc6f)
   :header-rows: 1

   * - Run
     - Worst wait, ``COLLECTORS`` 8 / 5 (cycles)
     - Bound, 8 / 5 (cycles)
     - Release 2.1 select
   * - ``starve_memory``
     - 50 / 50
     - 597 / 570
     - fails
   * - ``starve_results``
     - 101 / 101
     - 1,173 / 1,146
     - fails
   * - ``starve_waiting``
     - 28 / 21
     - 693 / 250
     - fails
   * - ``starve_park``
     - n+9 / n+9
     - n+9
     - fails
   * - ``starve_cancel``
     - n+9 / n+9
     - n+9
     - fails

Over seeds 1 to 20 the worst waits were 55, 101 and 33 cycles at 8
collectors. ``make fairness-bench-selftest`` ran the runs on eleven bad edits
of the fairness select and park rule, and each failed with its error; the two
edits that no run catches (the warp in rename kept in its place, or put first,
for one select) fail the select order proof. The 24 runs of release 2.1 on the
fairness sources gave the same figures as on release 2.1's: 1000 dispatches
per 1,000 cycles in the workload, the stream figures of ``results`` at 1000,
500 throttled, and a worst wake-up of 3 cycles in ``fairness``.

``make fairness-select-order-proof`` proved by k-induction (2 s) that the
warp order stays a strict total order, that an eligible warp is always
granted, and that a warp with an eligible entry is passed at most seven times
in the cycles in which it waits, and reached seven passes in a cover trace.
``make fairness-memory-limit-proof`` proved the memory limit on the fairness
select with the in-order register free (54 s with its self-test). Both
self-tests fail on their bad inputs.

Macro check values and layer RC
-------------------------------

On release 3.2's first layout (2a69309), timed with the new constraints in
the router's timer with the flow's SPEF, the check values read 55 ps at both
macro pins, in both modes at SS and FF, in both timers, and 50 ps on the
shared constraints. Block slack did not move, and the worst slack at a macro
input fell by 5.0 ps:

.. list-table:: Release 3.2's first layout, shared and new constraints (ps)
   :header-rows: 1

   * - Mode, corner
     - Block setup / hold, both
     - Worst setup / hold at a macro input, shared
     - The same, new
   * - func, SS
     - +133.0 / +25.3
     - +159.4 / +123.6
     - +154.4 / +118.6
   * - func, FF
     - +334.7 / +14.0
     - +608.8 / +29.5
     - +603.8 / +24.5
   * - shift, SS
     - +6493.7 / +26.7
     - +8983.4 / +123.6
     - +8978.4 / +118.6
   * - shift, FF
     - +6711.5 / +14.0
     - +9432.8 / +29.5
     - +9427.8 / +24.5

No macro input fails hold with the new values. Sign-off's timing on that
layout with the new constraints (``--only slack,sdc,constrained``) passed all
36 slack items with the figures of run 49.

The layer RC checks now judge the flow's own values. Capacitance error
against extraction, R within 1.3% on every layer:

.. list-table:: Layer capacitance, flow's values against extraction
   :header-rows: 1

   * - Layer
     - 3.0
     - 1.3
     - 3.2 first layout, release 1.0's table
     - 3.2 first layout, release 3.0's table
   * - M2
     - -4.4%
     - -6.2%
     - -4.2%
     - -6.4%
   * - M3
     - +2.7%
     - -2.8%
     - +2.8%
     - +0.1%
   * - M4
     - +6.0%
     - +0.1%
     - +6.9%
     - +2.8%
   * - M5
     - -0.1%
     - -4.8%
     - -0.4%
     - -4.9%
   * - M6
     - +5.2%
     - +1.1%
     - +5.8%
     - +3.3%
   * - M7
     - +9.1%
     - +4.4%
     - +10.3% (miss)
     - +0.3%

Releases 3.0 and 1.3 pass on their own values; release 3.0's M7 is 0.9
points under the bar. Release 3.2's set-up now reads release 3.0's density.
The placed netlists of releases 3.0 and 1.3 were proved equal to their
sources (8 s and 7 s).

Layouts of the fairness netlist
-------------------------------

Seven layouts of the fairness netlist, or of one of its three changes alone
(E1 to E3, in copies of the tree), ran from synthesis to global route:

.. list-table:: Global route of the first layouts
   :header-rows: 1

   * - Layout
     - Change from release 3.2's first layout
     - First-route overflow
     - Left over capacity
   * - Try 1
     - all three, synthesis on the new constraints
     - 4,940 tracks
     - 4 edges, M6
   * - Try 2
     - all three
     - 5,520 tracks
     - 8 edges, M6
   * - E1
     - release 3.0's density table only
     - 5,088 tracks
     - 2 edges, M6
   * - E2
     - fairness netlist and constraints, release 1.0's table
     - 4,595 tracks
     - 2 edges, M6
   * - E3
     - fairness netlist and table, shared constraints
     - 5,276 tracks
     - 1 edge, M6
   * - E4
     - all three, M6 keeping 10% for detailed routing
     - 5,208 tracks
     - none
   * - E5
     - as E4, north band padding 3 sites
     - -
     - none

Release 3.2's first layout had 3,994 tracks of first-route overflow and
none left. Every edge left over capacity was on M6 over a bank macro, within
about 3 um of its edge (x 30.2, 76.4 to 77.5, 83.8 and 163.6 to 165.9 um, y
37 to 52 um), and the router reported free tracks on each::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.

Its nets were bank read addresses and read data, the capture selects of the
collector lanes and scan links, all crossing the macro band. The macro's
obstruction covers M1 to M4, so M6 is the only horizontal layer over the
macros, and release 3.2's stacks block 5 to 8% more of it than release
3.0's. E4 and the development layout after it routed with no edge over
capacity, but put the north band's tightest gcell at 93% of capacity at
(90.1, 77.5) um, over release 3.0's 90% bar. The nets there are the issue
buffer's age bits and the select's registers. E5 pads the north band's cells
by one more site on each side and reads 83%.

With both settings, the development build of 2ae3a81 (8 threads) reached
GDS with the ECO stage, and a clean build of 2ae3a81 at 4 threads, run
inside ``make release-layouts``, gave the same final DEF (e64fb71c...), while
releases 1.0 to 3.1 and 1.3 came out byte-identical to their records::

    layout_checksums: release 3.1 final DEF byte-identical to the record (3b18663c...)
    layout_checksums: release 1.3 final DEF byte-identical to the record (a1ddf3bf...)
    layout_checksums: FAIL, release 3.2 final DEF differs from the record

The last line is the record of release 3.2's first layout, which the
release commit 6c9b449 replaces. The development build's project checks all
passed, and its sign-off passed every check it reached before it was
stopped for the clean run, except the bench rule that forbids a testbench
override of the design's parameters, which 803cc6f removed. Run 52 gives
the figures of the clean build.

Not run or not kept
-------------------

* Layout E5's route and sign-off: it served the band bars alone.
* Sign-off of the development build beyond its timing checks: the bench,
  coverage, mutant, DRC, power and drop checks were left to run 52.
* The testbench in Verilator at ``COLLECTORS`` 5.
