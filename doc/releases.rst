Heathfield-OC releases
======================

Releases 1.0 and 1.1 of Heathfield-OC run at 850 MHz, and releases 2.0 and
2.1 are the 938 MHz speed grade, all four in the outline of 209.52 um by
104.76 um. Release 3.0 has release 2.1's function at 850 MHz in an outline
of 192.78 um by 96.39 um. Releases 1.2, 3.1 and 2.2 are metal-only ECOs on
releases 1.1, 3.0 and 2.1 that fix M4 spacing markers at a bank macro's pin
edge, found after release in all of releases 1.0 to 3.0. Each release is made from one commit and rebuilt from a clean
checkout by its own make target. The RTL changes of later releases are
patches that make applies to a copy of the frozen RTL. The list of what was
not run or stays open in a release gives what that release adds to the lists
of the releases before it.

Release 1.0
-----------

Release 1.0 is made from commit 15cf4a9. ``make signoff`` rebuilt it from a
clean checkout in 28 minutes (run 23 in runs/): the sign-off command ended
SIGNOFF PASS, every check that the project runs beside it passed, and
``signoff/pending`` was empty, so the block was signed off at release.
Run 39 later found M4 spacing markers at a bank macro's pin edge in windows
that the sign-off draws never reached, which release 1.0 shares with
releases 1.1 to 3.0, so release 1.0 is no longer taken as signed off; release
1.2 carries the fix (section "Releases 1.2, 3.1 and 2.2"). The sign-off
command's release bars (``signoff run signoff/heathfield.toml --release``),
run on the same build, also ended SIGNOFF PASS, with the recorded figures
compared against runs/signoff.csv. ``make signoff`` still rebuilds it: on a
clean checkout of commit 20fda16 its final layout came out byte-identical,
every check passed with the new shift-mode views, and sign-off ended
SIGNOFF PASS with the recorded figures compared (run 29).

.. image:: images/routed.png
   :width: 600
   :alt: Routed layout, 209.52 um by 104.76 um

The routed layout of run 23, 209.52 um by 104.76 um, as ``make doc-pictures``
draws it. Wires over the middle band hide the eight bank macros, which
doc/images/placed.png shows.

Targets of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Each figure names the run in runs/ that gave it and the commit of the
sources that it was measured on.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Shader clock at SS, 0.63 V, 100 C, 5% OCV
     - 1176 ps, setup slack 0
     - +116.1 ps
     - 23, 15cf4a9
   * - Hold at FF, functional and shift modes
     - 0
     - +13.4 ps
     - 23, 15cf4a9
   * - Scan clock in shift mode
     - 10 ns
     - setup +6466.4 ps, hold +13.4 ps
     - 23, 15cf4a9
   * - Port budgets, uncertainty, derates, port register skew
     - the specification's, skew 30 ps
     - sdc and clocks checks pass, port skew 9.8 ps
     - 23, 15cf4a9
   * - Dispatches per 1,000 cycles of the workload
     - 1000
     - 1000
     - 23, 15cf4a9
   * - Cells
     - 67,000
     - 33,759 synthesized, 41,796 placed
     - 23, 15cf4a9
   * - Logic cells, first synthesis
     - about 50,000
     - 28,649 at ``COLLECTORS`` = 6, 33,542 at 8
     - 00
   * - Starting utilization
     - 46%
     - 45.8% by the outline, 46.2% placed
     - 09, ee37ebd
   * - Outline fixed at RTL freeze
     - 21,948 to 21,951 um2
     - 209.52 um by 104.76 um, 21,949 um2
     - 23, 15cf4a9
   * - SLVT share of cells
     - at most 25%
     - 0%
     - 23, 15cf4a9
   * - Static IR drop per rail
     - at most 2%
     - 0.96% VDD, 0.98% VSS
     - 23, 15cf4a9
   * - Layer RC against extraction, M2 to M7
     - 10% of the median per layer
     - R within 1.2%, C within 5.7% (M7 +5.7%, M2 -5.1%)
     - 23, 15cf4a9
   * - Estimated against extracted slack, 1,000 worst endpoints
     - 5% of the period (58.8 ps)
     - largest +52.0 ps, median 16.1 ps, none over; worst slack +5.9 ps
     - 23, 15cf4a9
   * - Stage margins and WNS shift
     - 59, 47, 35 ps
     - WNS 124.2, 130.8, 111.9 ps (route 109.1), shifts -6.6, 19.0,
       2.8 ps
     - 23, 15cf4a9
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
     - 23, 15cf4a9
   * - DRC and LVS
     - no error beyond a stock block's
     - pass; 47,894 markers in stock classes, not judged
     - 23, 15cf4a9
   * - Coverage of lines and branches
     - 90%
     - 100%, 100%
     - 23, 15cf4a9
   * - Mutants caught, all and control
     - 85%, 70%
     - 29 of 30, 19 of 20
     - 23, 15cf4a9
   * - Timing views against the routed block, each port
     - 2 ps or 1%
     - every arc within 0.01 ps at SS, TT and FF
     - 23, 15cf4a9
   * - Power of the workload at TT
     - none
     - 101.2 mW, of which the macros 84.5 mW (estimate)
     - 23, 15cf4a9

Closed, open and not checked in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 2b24677, and the outline at 209.52 um by
104.76 um. The specification, the interface, the reference model, the bench
with twelve runs, the layout from floorplan to GDS with an ECO stage, the
hand-off views and the project's own checks are complete.

These checks were not applicable, skipped or left partial, and stay so:

* The sign-off command marks ``frozen``, ``rebuilt``, ``levels``, ``faults``
  and ``record`` not applicable (no frozen design, committed views,
  hardened sub-block or planted fault is configured; a recording run
  compares nothing), and ``antenna``, because the kit has no antenna rules.
* Sign-off's DRC deck runs on 47 of the die's 231 windows, always the same
  47 without a seed, and 47,894 markers in classes that stock blocks break
  too are counted but not judged (run 23).
* Equivalence (``make eq``, ``make eq-placed`` and sign-off's) compares the
  functional mode only, with ``scan_en`` at 0. The shift mode rests on the
  scan shift simulation.
* The macros have only a typical timing view, so every timing, power and
  drop figure that includes them is an estimate.
* Mutant 13 survives, because it is equivalent under an invariant of the
  alias table, and mutant 98 survives, because the state it changes cannot
  be reached, which ``make memory-limit-proof`` proves by induction under
  two stated assumptions.
* The protocol models cover one warp, since two warps did not finish in the
  time allowed, and they have deadlock detection but no liveness proof.
* The clock mux is not glitch-free, so ``scan_mode`` may change only with
  both clocks stopped. The clock tree builder moves the mux 63 um from the
  clock pins.
* The timing views are nominal, without derates or uncertainty, and their
  clock-to-output tables come from the block's own timing, so the Liberty
  check confirms how they were written and read rather than an independent
  model.
* The layer RC rests on the routing density measured on one layout
  (tech/routing_density.txt); run 23's own density differs by at most a
  point of track use, and every layer passed.
* The estimate of slack is 16 ps pessimistic at the median, because the
  global routes keep long, high-fanout nets on lower layers than the
  router does (run 16). Two ways of lifting them overflowed global route.
* ``rtl/heathfield.sv`` instantiates the eight lanes one by one, so
  ``duplicates`` reports repeated instance blocks; the RTL is frozen.

Release 1.1 (in-order debug mode)
---------------------------------

Release 1.1 is made from commit ef65a45. It adds an in-order debug mode, set
by bit 10 of a configuration packet, in which every warp dispatches in
program order, so that during compiler and chip bring-up a fault of
out-of-order issue can be told apart from a fault of the program. Decode
must drive bit 10 to 0 from this release on unless it wants the mode, since
release 1.0 ignored the bit. The mode is built as a functional ECO on the
routed release 1.0 layout: the RTL and testbench changes are patches in
eco/in_order/ that make applies to a copy, and the layout change is a
scripted netlist edit of 37 cells with every release 1.0 cell, pin, macro
and strap kept in place. Release 1.1 also adds timing views of the scan
shift mode, which ``make views`` writes for either release (run 27).

``make eco-in-order SIGNOFF_FLAGS=--record`` rebuilt release 1.0, whose
final layout came out byte-identical to run 23's, and then release 1.1 from
a clean checkout in 45 minutes (run 29). The sign-off command ended SIGNOFF
PASS on the configuration of release 1.1, signoff/heathfield_in_order.toml,
with every planned figure of the edit met and every check that the project
runs beside it passing on the new layout, and ``signoff/pending`` is empty.
The release bars (``signoff run signoff/heathfield_in_order.toml
--release``), run on the same build, also ended SIGNOFF PASS. The M4 spacing
markers that run 39 found after release lie in release 1.1 too, at lane pair
2's bank 1 pin edge, so release 1.1 is no longer taken as signed off, and
release 1.2 fixes them.

.. image:: images/in_order.png
   :width: 600
   :alt: Release 1.1 layout with the ECO's new cells in red

The release 1.1 layout of run 29 as ``make in-order-picture`` draws it, with
the lowest metal layers showing the rows and the blank macros, and the ECO's
37 new cells in red: the ``in_order`` register and its input gate in the
north-west beside the input stage's configuration registers, and the 32
memory gates and the buffers beside the issue select logic.

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is held to the same limits as release 1.0, and to the planned
figures of its netlist edit. Each figure names its run and commit.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Shader clock at SS
     - 1176 ps, setup slack 0
     - +116.3 ps; worst path through the new cells +123.9 ps
     - 29, ef65a45; 26, ba432d5
   * - Hold at FF, functional and shift modes
     - 0
     - +13.4 ps; new scan links +30.6 and +33.3 ps
     - 29, ef65a45; 26, ba432d5
   * - Scan clock in shift mode
     - 10 ns
     - setup +6466.6 ps, hold +13.4 ps
     - 29, ef65a45
   * - Cells added, removed, moved, resized by the edit
     - 40, 0, 0, 0 (planned)
     - 37, 0, 0, 0
     - 29, ef65a45
   * - Nets rerouted by the edit
     - 150 (planned)
     - 89
     - 29, ef65a45
   * - Frozen ports, pins, pin order, outline, placement, clock tree
     - unchanged but for the new register's clock pin
     - pass
     - 29, ef65a45
   * - Equivalence of the edit to the patched RTL
     - equal
     - placed and final netlists equal
     - 29, ef65a45
   * - Patched RTL with the register at 0 against release 1.0
     - equal
     - 36,963 signals proved equal
     - 25, 33fdff8
   * - Memory limit with the register free
     - a load never reaches rename at the limit
     - proved by k-induction
     - 25, 33fdff8
   * - Dispatches per 1,000 cycles of the workload, bit 10 at 0
     - 1000
     - 1000
     - 29, ef65a45
   * - Dispatches per 1,000 cycles in the in-order mode
     - none (measured)
     - 1000, with all eight warps sending
     - 29, ef65a45
   * - Coverage of lines and branches, patched RTL
     - 90%
     - 100%, 100%
     - 29, ef65a45
   * - Mutants caught, all and control
     - 85%, 70%
     - 29 of 30, 19 of 20; and 8 of 8 bad edits of the changed logic
     - 29, ef65a45; 25, 3f2ab82
   * - Stage margin of the ECO's routed stage
     - loss within 35 ps of release 1.0's routed WNS
     - 109.1 ps, loss 0.0 ps
     - 29, ef65a45
   * - Layer RC, slack correlation
     - 10% median per layer; 58.8 ps
     - C within 5.7%; largest +52.0 ps
     - 29, ef65a45
   * - SLVT share, static IR drop
     - 25%, 2%
     - 0%, 0.98%
     - 29, ef65a45
   * - DRC and LVS
     - no error beyond a stock block's
     - pass; 0 judged on 216 of 231 windows over 37 draws
     - 29, ef65a45; 28, ef65a45
   * - Timing views against the block, func and shift
     - 2 ps or 1%
     - 9,672 arcs a view, 0 misses
     - 29, ef65a45
   * - Power of the workload at TT
     - none
     - 101.2 mW (estimate)
     - 29, ef65a45

Closed, open and not checked in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 changes to the RTL, the reference model and the testbench
are patches in eco/in_order/, and the locked sources stay as they are.

Release 1.1 adds these:

* On the release 1.1 layout, 37 seeded DRC draws checked 216 of the 231
  windows with no judged violation, and 15 windows were never drawn: 12
  along the die's edges and 3 over bank macros (run 28). Sign-off does not
  name the windows it draws, so ``make drc-windows`` infers each one from
  the vias of its clip.
* The shift-mode views (from commit 81871a4, for both releases 1.0 and 1.1)
  are nominal too. They also carry setup and hold arcs on the functional
  inputs, because the kit's scan flops check D whatever SE is, and they are
  written from library copies whose clock gates pass the shift clock (run
  27).
* The five in-order runs are an extra bench of the release 1.1
  configuration, because the design's bench holds at most twelve runs and
  keeps release 1.0's. Sign-off runs them in its coverage and mutant checks,
  and ``make test`` runs them too, but the release bars do not.
* The in-order dispatch rate of 1000 per 1,000 cycles was measured with all
  eight warps sending, which hides the one-at-a-time limit within a warp. No
  rate with fewer warps or dependent traffic was measured.
* The edit's pins are found by a random simulation against the patched
  synthesis; the proof is ``make eq-in-order``. The timing ECO stage found
  nothing to repair, so its repair branch did not run on release 1.1.
* ``[frozen]`` starts from the routed release 1.0 database's DEF, because
  sign-off's reader refuses the router's database (schema revision 0.139
  against 0.129).
* The RTL-to-RTL proof runs in Yosys, since the equivalence checker takes
  only a netlist as its second design. It models no X and takes unreset
  registers as equal at power-up.
* The ECO has no placement, clock tree or global route stage of its own, so
  only its routed stage is held to a margin, against release 1.0's routed
  WNS.

Make targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== ==================================================
Target                                 Result
====================================== ==================================================
``make eco-in-order``                  release 1.1 from the routed release 1.0 database
                                       (built first if missing): the layout ECO, its
                                       equivalence, views, Liberty check, the project's
                                       checks and the whole sign-off run
``make in-order-layout``               the layout ECO alone, in the flow variant
                                       ``in_order``
``make eq-in-order``                   the ECO's placed and final netlists proved equal
                                       to the patched RTL
``make in-order-checks``               the project's checks on the release 1.1 layout, in
                                       build/in_order/checks
``make in-order-views``                the hand-off views of release 1.1 in
                                       build/in_order/views
``make in-order-liberty-check``        each release 1.1 timing view against the ECO
                                       layout's own timing
``make in-order-rtl-equivalence``      the patched RTL with the in-order register at 0
                                       proved equal to release 1.0
``make in-order-memory-limit-proof``   the memory limit proof on the patched select, with
                                       the register free, outside integration
``make drc-windows``                   further seeded DRC draws on the release 1.1
                                       layout, and the union of the windows checked
``make in-order-picture``              doc/images/in_order.png
====================================== ==================================================

Release 2.0 (938 MHz speed grade)
---------------------------------

Release 2.0 is the 938 MHz speed grade, for the GPU's faster bin, whose
shader clock is 937.5 MHz, a quarter of the LPDDR5X-7500 write clock. It
builds the release 1.1 function again from synthesis to GDS at 1066 ps, in
the release 1.0 footprint: the die, the core, every signal pin, the pin
order, the macro places and the M8 and M9 supply straps are those of release
1.0, so the chip keeps its floorplan and supply vias in all 16 places, and
retimes with the grade's views. The grade adds a clock tree built below a
fixed clock mux and a trunk to the middle of the registers, LVT registers,
and 448 spare cells in 32 groups for later metal-only fixes.
``make grade-938`` builds it, with its own constraints (constraints/grade_938),
design description (design_938.json), technology set-up and sign-off
configuration (signoff/heathfield_938.toml).

``make grade-938 SIGNOFF_FLAGS=--record`` built release 2.0 from a clean
checkout of commit cb94bee in 59 minutes (run 34). It rebuilt release 1.0
first, whose final layout came out byte-identical to run 23's. No input of
the release 1.1 ECO changed, and ``make in-order-layout`` on commit 616f597
rebuilt release 1.1's final layout byte-identical to run 29's. The sign-off
command ended SIGNOFF PASS on signoff/heathfield_938.toml, with setup slack
+98.2 ps at 1066 ps, and every check that the project runs beside it passed
but one: the latency below the last common point of launch and capture is
169.2 ps against its 150 ps target. That target stands in
``signoff/pending`` after three kinds of clock tree missed it, so release
2.0 is not signed off in full, and the release bars were not run.

.. image:: images/grade_938.png
   :width: 600
   :alt: Release 2.0 routed layout, 209.52 um by 104.76 um

The routed release 2.0 layout of run 34 as ``make grade-938-picture`` draws
it, in the outline and with the macros of release 1.0.

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is held to the grade's limits (signoff/heathfield_938.limits.toml)
and to the specification's targets at 1066 ps. Each figure names its run
and the commit of the sources; run 34 is the clean build of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Shader clock at SS, 0.63 V, 100 C, 5% OCV
     - 1066 ps, setup slack 0
     - +98.2 ps (``inst_data[74]``); rename path +101.3 ps
     - 34, cb94bee
   * - Hold at SS and FF, functional and shift modes
     - 0
     - +32.0 ps at SS, +13.6 ps at FF
     - 34, cb94bee
   * - Scan clock in shift mode
     - 10 ns
     - setup +6513.6 ps, hold +13.6 ps
     - 34, cb94bee
   * - Port budgets 535, 481, 427, 481 ps, port register skew
     - the specification's, skew 53.3 ps
     - sdc and clocks checks pass, port skew 11.0 ps
     - 34, cb94bee
   * - Dispatches per 1,000 cycles of the workload at 1066 ps
     - 1000
     - 1000
     - 34, cb94bee
   * - Cells
     - 67,000
     - 33,982 synthesized, 42,807 placed
     - 34, cb94bee
   * - Footprint of release 1.0: outline, pins, pin order, straps
     - unchanged
     - frozen check pass; abstract equal, 1,213 signal pins, 68 VDD and
       69 VSS straps
     - 34, cb94bee
   * - Placed utilization
     - at most 51%
     - 46.4% placed, 48.2% routed
     - 34, cb94bee
   * - Mean clock insertion to the registers at SS
     - at most 300 ps
     - 276.5 ps (release 1.0: 367.6 ps)
     - 34, cb94bee
   * - Spread of insertion over the port registers at SS
     - at most 30 ps
     - 17.5 ps
     - 34, cb94bee
   * - Latency below the last common point, 1,000 worst setup paths
     - at most 150 ps
     - 169.2 ps, pending (release 1.0: 272.9 ps)
     - 34, cb94bee; trial 31
   * - Stage margins and WNS shift
     - 53, 43, 32 ps
     - WNS 88.9, 91.6, 87.7 ps (route 89.1)
     - 34, cb94bee
   * - SLVT share, static IR drop
     - 25%, 2%
     - 0.38%, 1.07% VDD and 1.09% VSS (estimate)
     - 34, cb94bee
   * - Layer RC against extraction, M2 to M7
     - 10% of the median per layer
     - R within 1.1%, C within 6.2% (M2 -6.2%, M7 +5.8%)
     - 34, cb94bee
   * - Estimated against extracted slack, 1,000 worst endpoints
     - 5% of the period (53.3 ps)
     - largest +33.8 ps, median 13.8 ps
     - 34, cb94bee
   * - Spare cells
     - about 1%, every cell within 25 um of a group
     - 448 (1.05%), farthest cell 20.9 um
     - 34, cb94bee
   * - DRC and LVS
     - no error beyond a stock block's
     - pass; 47,309 markers in stock classes, not judged
     - 34, cb94bee
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100% and 100%; 29 of 30, 19 of 20
     - 34, cb94bee
   * - Timing views against the block, func and shift
     - 2 ps or 1%
     - 9,672 arcs a view, 0 misses
     - 34, cb94bee
   * - Power of the workload at TT, leakage
     - none
     - 111.9 mW, leakage 1.20 mW (release 1.0: 101.2 mW, 1.17 mW;
       estimates)
     - 34, cb94bee

Closed, open and not checked in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds these:

* The latency below the last common point of launch and capture is
  169.2 ps on the 1,000 worst setup paths, over its 150 ps target, and
  stands in ``signoff/pending``. Three kinds of tree missed it (runs 31 and
  34): the tree builder puts about 150 ps below any root that it is given,
  and the worst paths part at the trunk's end. Its cost is the derate on the
  excess, under 2 ps, and sign-off setup slack is +98.2 ps.
* The release bars (``--release``) were not run, because the pending list is
  not empty.
* The abstract comparison covers the M9 supply pins and the signal pins. The
  M8 straps lie under the abstract's obstructions and are not compared; the
  grade runs release 1.0's grid script on the same outline.
* No fix was made for the cause of the slack difference (long nets that the
  global routes keep lower than the router), which is tracked instead: the
  largest difference is 33.8 ps against 53.3 ps, on the bank write enable
  (run 32).
* The spares were tried in the sign-off's netlist checks on the routed
  layout, where they needed no setting; their trial on the placed layout
  failed on a scan-output net name, not on the spares (run 32). No ECO had
  used them at release 2.0.
* The utilization ceiling and the trunk's place come from the placement of
  this netlist; a netlist change moves both.
* Hold repair took 3,137 buffers against release 1.0's 2,391, because LVT
  registers have a shorter clock-to-output.

Make targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== ==================================================
Target                                 Result
====================================== ==================================================
``make grade-938``                     release 2.0: release 1.0's final layout where
                                       missing, the grade from synthesis to GDS with its
                                       ECO stage, its views, Liberty check, the project's
                                       checks and the whole sign-off run
``make grade-938-eco``                 the grade's layout to GDS in
                                       build/flow/results/asap7/heathfield/grade_938/eco
``make grade-938-checks``              release 1.0's own checks on the grade's layout
                                       with its settings, in build/grade_938/checks
``make grade-938-clock-targets``       mean insertion, port spread and latency below the
                                       common point at SS
``make grade-938-spare-spacing``       the spare cells' count, kinds, ties and spacing
``make grade-938-abstract``            the grade's abstract against release 1.0's
``make grade-938-views``               the hand-off views of release 2.0 in
                                       build/grade_938/views
``make grade-938-picture``             doc/images/grade_938.png
====================================== ==================================================

Release 2.1 (dispatch throttle)
-------------------------------

Release 2.1 adds a dispatch throttle to release 2.0, set by bit 11 of a
configuration packet, so that firmware can cap each sub-core's dispatch rate,
and with it the block's current, on the faster bin. While the bit is 1, no
two consecutive cycles carry a dispatch handshake, and a stream of ready work
dispatches 500 instructions per 1,000 cycles. Decode must drive bit 11 to 0
from this release on unless it wants the throttle, since releases 1.0 to 2.0
ignore the bit. The throttle is a metal-only ECO on the routed release 2.0
layout: 20 of its 448 spare cells, two spare flops on an existing clock leaf
and in scan chain 13, and 35 nets routed again on M2 to M5 with every other
net's wiring held. No cell is added, removed, moved or resized, and only the
masks of M1 to M5 and V1 to V4 are made again. ``make eco-throttle`` builds
it, with its own patches (eco/throttle/), flow variant (``grade_938_throttle``)
and sign-off configuration (signoff/heathfield_938_throttle.toml).

``make eco-throttle SIGNOFF_FLAGS=--record`` built release 2.1 from a clean
checkout of commit 3db42ba in 69 minutes (run 36). It rebuilt releases 1.0
and 2.0 first, and the final DEFs of all three releases came out
byte-identical to runs/layout_checksums.txt. That record was written on the
machine of runs 35 and 36, since the files of runs 23 and 34 did not survive
the machine they were made on; the flow inputs of both releases are
unchanged since, and release 2.0's picture came out byte-identical to the
committed one. The sign-off command ended SIGNOFF PASS on
signoff/heathfield_938_throttle.toml, with setup slack +82.6 ps at 1066 ps,
no cell added, removed, moved or resized, 35 nets rerouted as planned and
release 2.0's base layers, footprint, clock tree and masks above M5
unchanged. Every check that the project runs beside it passed but the clock
latency below the last common point, which the ECO inherits from release
2.0's tree and which stands in ``signoff/pending``, so release 2.1 is not
signed off in full and the release bars were not run. Releases 2.0 and 2.1
also carry the M4 spacing markers at lane pair 2's bank 1 pin edge that run
39 found after release; release 2.2 fixes them for release 2.1.

.. image:: images/throttle.png
   :width: 600
   :alt: Release 2.1 layout with the used spares in red and the ECO's nets in blue

The release 2.1 layout of run 36 as ``make throttle-picture`` draws it: the
20 used spares in red, in group 3 beside the dispatch port's pins, group 27
beside the input stage's configuration logic and group 28 beside the
dispatch register, and the 35 nets that the ECO routed again in blue. The
long net from group 28 to group 3 carries the hide term to the port gates.

Targets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is held to the grade's limits (a copy of them, locked as
signoff/heathfield_938_throttle.limits.toml) and to the planned figures of
its edit, which the specification set before the first layout run. Each
figure names its run and the commit of the sources; run 36 is the clean
build of release 2.1, from commit 3db42ba.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Shader clock at SS, 0.63 V, 100 C, 5% OCV
     - 1066 ps, setup slack 0
     - +82.6 ps (``disp_ready`` to the lanes' dispatch clock gate);
       release 2.0 +98.2 ps
     - 36, 3db42ba
   * - Hold at SS and FF, functional and shift modes
     - 0
     - +32.0 ps at SS, +13.6 ps at FF
     - 36, 3db42ba
   * - Port budgets 535, 481, 427, 481 ps, port register skew
     - the specification's, skew 53.3 ps
     - sdc and clocks checks pass, port skew 11.0 ps
     - 36, 3db42ba
   * - Dispatches per 1,000 cycles, workload and throttled
     - 1000 with the bit at 0, 500 with it set
     - 1000 and 500
     - 36, 3db42ba
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0 (planned)
     - 0, 0, 0, 0; filler and decap unchanged
     - 36, 3db42ba
   * - Nets rerouted, spares used
     - 35 and 20 (planned)
     - 35; 20 of 448 (groups 3, 27, 28)
     - 36, 3db42ba
   * - Highest layer touched, masks
     - M5 (planned)
     - M5; masks M1 to M5 and V1 to V4, base layers unchanged
     - 36, 3db42ba
   * - Release 2.0's base layers, pins, pin order, outline, clock tree,
       M6 to M9 and V5 to V8
     - unchanged, the two new clock sinks excepted
     - frozen check pass; abstract equal to release 2.0's, 1,213 signal
       pins and 2 supply pins
     - 36, 3db42ba
   * - Routed stage against release 2.0's routed WNS of 89.1 ps
     - within 32 ps (57.1 ps)
     - 70.4 ps (release 2.0 read back from its DEF: 83.1 ps)
     - 36, 3db42ba
   * - Clock leaf of the new flops
     - none
     - 33 to 35 sinks, +6.5 fF, latency spread 1.9 ps at SS
     - 36, 3db42ba
   * - Mean clock insertion, port spread at SS
     - at most 300 ps, 30 ps
     - 282.4 ps, 19.5 ps (on the database read back from the DEF)
     - 36, 3db42ba
   * - Latency below the last common point, 1,000 worst setup paths
     - at most 150 ps
     - 177.5 ps, pending (the tree of release 2.0)
     - 36, 3db42ba
   * - Estimated against extracted slack, 1,000 worst endpoints
     - 5% of the period (53.3 ps)
     - largest 49.9 ps at ``disp_valid``, median 12.6 ps
     - 36, 3db42ba
   * - Scan shift, four-state reset, SLVT share, layer RC
     - every chain, no unknown control output, 25%, 10%
     - 16 chains, 0 misses (chain 13 two flops longer); pass; 0.38%;
       R within 0.2% and C within 5.9% on M7
     - 36, 3db42ba
   * - Spares left
     - every cell within 25 um of a group
     - 428 (1.00%), farthest cell 20.9 um
     - 36, 3db42ba
   * - DRC and LVS
     - no error beyond a stock block's
     - pass; seeded draws checked 216 of 231 windows, every window that an
       ECO net crosses among them, with no judged violation
     - 36, 3db42ba; draws 36
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100% and 100%; 29 of 30, 19 of 20
     - 36, 3db42ba
   * - Timing views against the block, func and shift
     - 2 ps or 1%
     - 9,672 arcs a view, 0 misses
     - 36, 3db42ba
   * - Power of the workload at TT, leakage, static drop
     - none, 2%
     - 111.9 mW, 107.1 mW throttled; 1.20 mW; 1.09% (estimates)
     - 36, 3db42ba

Closed, open and not checked in release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds these:

* The latency below the last common point is 177.5 ps on the release 2.1
  database, over its 150 ps target, and stands in ``signoff/pending``. The
  ECO changes no clock cell, so the cause is release 2.0's tree, and the
  release bars were not run.
* The project's checks time a database read back from the final DEF, since
  the layout is spliced as a DEF. Extraction gives such a database about 23%
  more resistance on the clock trunk than the flow's own, which moves every
  register's clock about 10 ps later. Release 2.0 read back the same way
  (``make throttle-def-control``) has a routed WNS of 83.1 ps against 70.4 ps
  for release 2.1, beside the 89.1 ps of run 34 that the stage margin holds
  to. Sign-off reads the DEF itself.
* The seeded DRC draws run outside ``make eco-throttle``, on the development
  build, whose final DEF has the checksum of run 36. They checked 216 of the
  231 windows, every window that an ECO net crosses among them, and 15
  windows were never drawn: 14, 104, 105, 125, 126, 132, 140, 143, 146, 154,
  155, 159, 167, 209 and 230.
* The mutant draw of sign-off held no mutant of the throttle logic, which
  rests on 14 bad edits, each failing a throttle run (``make
  throttle-bench-selftest``). The bad edit that takes the throttle from bit
  12 is caught through the random filler bits of the configuration packets,
  which depend on the seed.
* The seven throttle runs are an extra bench. Sign-off runs them in its
  coverage and mutant checks, and ``make test`` and ``make eco-throttle`` run
  them, but the gate-level simulation and the release bars run the twelve
  runs of release 1.0 only.
* The port rule restated on the dispatch register's valid bit (review row
  T6) is checked at the ports only, since the testbench does not look inside
  the block. A lost or changed instruction in a hidden cycle is caught by the
  operand, order, payload and drain checks.
* The throttled rate shows in the port counts alone. With three or six
  warps and without the collector-room term, one or two warps still progress
  at 6% to 12% of the dispatches, so only the per-warp checks of
  ``throttle_warps3`` and ``throttle_warps6`` fail on that fault.
* Estimated against extracted slack differs by 49.9 ps at ``disp_valid``,
  near the 53.3 ps bar: the placement estimate of the new port gates' long
  hide wire is pessimistic.
* The spare flops are RVT ``SDFHx1`` with only an inverted output, 137 ps
  from clock to output at SS, so the room paths from the throttle register
  are the slowest new paths.
* The throttled workload power (107.1 mW) drops the logic's share only: the
  macros' power is the assumed figure of the limits, 93.8 mW of the 111.9 mW,
  whatever the dispatch rate.
* No hold buffer was needed, so the ECO's hold repair with spare buffers did
  not run. The first layout of the plan broke sign-off's rule that every
  input port meets a buffer or inverter, which the plan had not listed (run
  35).
* The abstract comparison's messages name release 1.0 as their reference,
  although ``make throttle-abstract`` compares with release 2.0's views.

Make targets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== ==================================================
Target                                 Result
====================================== ==================================================
``make eco-throttle``                  release 2.1: releases 1.0 and 2.0 where missing,
                                       the throttle sources and synthesis, the layout
                                       ECO, the layout checksums, the throttle runs, the
                                       RTL proof, the project's checks and the whole
                                       sign-off run
``make grade-938-throttle-layout``     the layout ECO alone, in the flow variant
                                       ``grade_938_throttle``
``make throttle-paths-plan``           the slack through each ECO net, on release 2.0
                                       as routed and estimated, and on the edit
``make throttle-checks``               the project's checks on the release 2.1 layout,
                                       in build/grade_938_throttle/checks
``make throttle-views``                the hand-off views of release 2.1 in
                                       build/grade_938_throttle/views
``make throttle-drc-windows``          seeded DRC draws over every window that an ECO
                                       net crosses, outside ``make eco-throttle``
``make throttle-rtl-equivalence``      the patched RTL with both new registers at 0
                                       proved equal to release 1.1
``make throttle-bench``                the seven throttle runs
``make throttle-picture``              doc/images/throttle.png
====================================== ==================================================

Release 3.0 (compact derivative)
--------------------------------

Release 3.0 is release 2.1's function at 850 MHz (1176 ps) in a 2:1 outline
of 192.78 um by 96.39 um, 18,582 um2, 15.3% below the 21,949 um2 of
releases 1.0 to 2.1. It is a new layout from synthesis, with release 1.0's
constraints, and the specification's section "Compact derivative (release
3.0)" gives its floorplan, the band analysis behind it and its planned
figures. Release 3.0 is commit fa2303c. A clean checkout of it ran ``make
compact SIGNOFF_FLAGS=--record`` (run 39). That run rebuilt releases 1.0,
2.0 and 2.1 to their recorded checksums, and the derivative's final DEF came
out byte-identical to the first layout of run 37, whose checksum
runs/layout_checksums.txt now records. The sign-off command ended SIGNOFF
PASS at ``heathfield_compact``, and so did its release bars, run on the same
build. Every check that the project runs beside it passed but two, which
stood in ``signoff/pending``, so release 3.0 is not signed off in full
(release 3.1 fixes the markers, and run 42 revisits the draws):

* ``compact_drc_windows_share``: the seeded DRC draws reach 183 of the
  die's 200 windows (91.5%), against the 93.5% that release 1.1's draws
  reached. In 16 draws of 40 windows the sign-off command never picked the
  17 windows that the macros cover, and the row's reason, which started
  with ``tool:``, took it that more draws would not help. That was wrong:
  the draws follow the seed, seeds 17 and 19 picked six of those windows on
  release 3.0 with no judged marker, and release 3.0's draws now reach 189
  of 200 windows (94.5%, run 42), so the row is removed.
* ``compact_m4_spacing_at_macro_pins``: ``make compact-drc-undrawn`` runs the
  flow's DRC deck on those 17 windows in the draws' stead. It finds 12
  M4.S.2 markers (24 nm against 40 nm) where the M4 pads of a VSS strap's
  via stacks meet the pin-access wires of lane pair 3's bank 0 macro. The
  windows that release 1.1's draws never reached hold the same kind of
  marker at lane pair 2's bank 1 pins, in releases 1.0 and 2.1 alike.

.. image:: images/compact.png
   :width: 600
   :alt: Release 3.0 routed layout, 192.78 um by 96.39 um

The routed layout of release 3.0 as ``make compact-picture`` draws it, at the
same scale as the release 1.0 picture. The bank macros stand from y 32.40 um,
so the north band keeps 27.15 um and the south band 29.16 um.

Targets of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is held to release 1.0's limits with a die-area ceiling in
place of the 1.0 outline (locked as signoff/heathfield_compact.limits.toml),
and to the planned figures of its floorplan. Each figure names its run.
Runs 37 and 39 built the same final DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Target
     - Limit or plan
     - Measured
     - Run
   * - Die area
     - at most 18,650 um2
     - 18,582 um2 (192.78 um by 96.39 um)
     - 39
   * - Shader clock at SS, 0.63 V, 100 C, 5% OCV
     - 1176 ps, setup slack 0
     - +145.9 ps
     - 39
   * - Hold at SS and FF, functional and shift modes
     - 0
     - +25.1 ps at SS, +10.7 ps at FF
     - 39
   * - Port register skew
     - 58.8 ps (sign-off), 30 ps spread (project)
     - 6.9 ps, spread 12.5 ps
     - 39
   * - Dispatches per 1,000 cycles
     - 1000
     - 1000
     - 39
   * - Utilization, starting, placed and routed
     - 53% starting, placed at most 56%, routed at most 58%
     - 53.0%, 55.0%, 56.4%
     - 37
   * - Padded density at global placement
     - at most 0.65
     - 0.608 on the floorplan's netlist
     - 37
   * - Tightest area at global route, north, middle, south
     - at most 90%, 95%, 95%, no edge over capacity
     - 83%, 83%, 81%, no edge over
     - 37
   * - Wire length against release 1.0, M2 to M7
     - within 10% on each layer
     - -8.8%, -8.5%, -10.3%, -5.7%, -5.1%, -0.1% (M4 over the plan)
     - 37
   * - Hold buffers against release 1.0's 2,401
     - within 15%
     - 1,796 (-25%, under the plan)
     - 37
   * - Stage margins 59, 47, 35 ps
     - each stage's WNS above its margin
     - 151.2, 156.1, 132.4 ps; routed 132.9 ps
     - 37
   * - Slack correlation, 1,000 worst endpoints
     - 58.8 ps
     - largest 39.9 ps
     - 37
   * - Layer RC, M2 to M7, from the derivative's own routed density
     - 10% of the median
     - largest C -6.7% on M2, R +1.3% on M2
     - 37
   * - SLVT share
     - at most 25%
     - 0%
     - 37
   * - Clock insertion, port spread (project, SS)
     - 300 ps, 30 ps
     - 274.8 ps, 12.5 ps
     - 37
   * - Latency below the last common point (reported, not a target)
     - none
     - 169.1 ps (release 2.0: 169.2 ps, run 34)
     - 37
   * - Spare cells
     - about 1%, every cell within 25 um
     - 448 (1.09%), farthest cell 22.1 um
     - 37
   * - Trunk resistance, flow against sign-off at SS
     - within 5% a net
     - within 0.8% to 3.7%
     - 39
   * - Abstract pin order against release 1.0's
     - same order on every edge
     - same order, 1,210 of 1,213 pins at new places
     - 37
   * - Views in both modes, Liberty check
     - 2 ps or 1%
     - 0 misses in every view
     - 37
   * - Static IR drop per rail
     - at most 2%
     - 0.96% VDD, 0.98% VSS
     - 39
   * - Workload power at TT
     - none
     - 100.4 mW (leakage 1.17 mW)
     - 39
   * - Coverage, lines and branches; mutants, all and control
     - 90%; 85% and 70%
     - 100%, 100%; 29 of 30, 19 of 20
     - 39
   * - DRC and LVS
     - no error beyond a stock block's
     - sign-off pass; seeded draws over 183 of 200 windows (91.5%, 16 draws,
       0 judged markers), never drawn 74 80 88 99 100 102 108 111 119 120
       126 129 134 137 139 179 199; the flow's deck on those 17 finds 12
       M4.S.2 markers (fixed in release 3.1); seeds 17 and 19 add 74, 102,
       111, 126, 129 and 179, 189 of 200 (94.5%)
     - 39, draws on the build of 37; 42 for seeds 17 and 19

Closed, open and not checked in release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The first floorplan met every band figure, routed clean and closed
  timing, so no other floorplan was laid out, and no die below 18,582 um2 was
  tried (run 37).
* The placed ceiling of 56% was planned before the first layout run, and the
  routed ceiling of 58% was added after it, when the final database came out
  at 56.4%.
* The wire length on M4 fell 10.3% and the hold buffers 25%, both outside
  their planned bands, on the side of less wiring. The cause of the fewer
  hold buffers was not traced.
* The latency below the last common point is measured and reported, and is
  not a target of this release.
* The seeded DRC draws ran outside ``make compact``, on the build of run 37,
  whose final DEF is byte-identical to run 39's. Two items stood pending
  (see above). Release 3.1 fixes the M4 markers, and further draws on the
  development build of run 40 (seeds 17 and 19, run 42) took the windows
  drawn to 189 of 200, so neither row stands now; the released GDS still
  carries the markers.
* The macros have only a typical timing view, so every timing, power and
  drop figure that includes them is an estimate, as for release 1.0.

Make targets of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== ==================================================
Target                                 Result
====================================== ==================================================
``make compact``                       release 3.0: releases 1.0, 2.0 and 2.1 where
                                       missing and their checksums, the derivative from
                                       synthesis to GDS with its ECO stage, its band
                                       report, equivalence, views, checks and sign-off,
                                       and the trunk's resistance against sign-off's
``make compact-outline``               the outline and padding budget from the floorplan
``make compact-place``                 the flow to placement, in the variant ``compact``
``make compact-bands``                 the tightest area of the die and of each band at
                                       global route
``make compact-checks``                release 1.0's project checks on the derivative, in
                                       build/compact/checks
``make compact-views``                 the hand-off views in build/compact/views
``make compact-drc-windows``           seeded DRC draws to 93.5% of the die's windows,
                                       outside ``make compact``
``make compact-drc-undrawn``           the flow's DRC deck on the windows that the draws
                                       never reach
``make compact-picture``               doc/images/compact.png
====================================== ==================================================

Releases 1.2, 3.1 and 2.2 (pin-edge clearance)
----------------------------------------------

Run 39 found M4 spacing markers (M4.S.2, 24 nm against 40 nm) at a bank
macro's pin edge, in windows that the sign-off draws never reached, in every
release from 1.0 to 3.0. Each supply via stack from the M9 straps to a
macro's supply rows had its M4 pad cut to the row's end, 48 nm inside the
pin edge, so the pad stood 24 or 26 nm from the signal pins on its track.
Releases 1.2, 3.1 and 2.2 are metal-only ECOs on the routed layouts of
releases 1.1, 3.0 and 2.1 that leave out the V4 cut and the M4 pad of each
such stack and keep the stack from M5 up: 44 VSS stacks at lane pair 2's
bank 1 west edge in releases 1.2 and 2.2, and in release 3.1 44 VSS stacks
at lane pair 3's bank 0 east edge and 38 VDD stacks whose cut-short pads
over lane pair 3's bank 1 broke the width rule M4.W.3. Nothing else
changes: function, cells, placement, clock tree, signal wiring, pins,
outline and every mask but M4 and V4 are the base's. The specification's
section "Pin-edge clearance (releases 1.2, 3.1 and 2.2)" gives the cause,
the list and the plan, run 40 the measurements before the edit, and runs 41
to 43 each point release from a clean checkout.

=======  ==============  =============  ========  =====================================
Release  Base            Commit         Run       Sign-off
=======  ==============  =============  ========  =====================================
1.2      1.1             0435f61        41        SIGNOFF OPEN at
                                                  ``heathfield_in_order_drcfix``, 58 min
3.1      3.0             0435f61        42        SIGNOFF OPEN at
                                                  ``heathfield_compact_drcfix``, 51 min
2.2      2.1             5c05ab7        43        SIGNOFF OPEN at
                                                  ``heathfield_938_throttle_drcfix``,
                                                  75 min
=======  ==============  =============  ========  =====================================

Each point release's sign-off passed every check but one item of the frozen
check, ``layer/M5``. The frozen check counts each left-out M4-to-M5 via as
a change on M5, because the via carries an M5 enclosure, although the M5 pad
of the stack's M5-to-M6 via at the same point covers it and the M5 mask does
not change. The project's mask comparison (``make drcfix-1.2-masks`` and the
others) compares every GDS layer with the base's, flattened, and finds only
M4 and V4 changed. The item stands in ``signoff/pending`` with a reason that
starts with ``tool:``, so the three point releases are not signed off in
full, and their release bars were not run. Release 2.2 also keeps release 2.1's clock tree and its pending clock latency item (169.2 ps below the last common point against 150 ps, run 43), so it ships without release bars in any case.

.. image:: images/drcfix_3.1.png
   :width: 600
   :alt: Release 3.1 routed layout with the changed stacks in red

Release 3.1 as ``make drcfix-3.1-picture`` draws it: the routed layout with
the 82 changed stacks marked in red, the VSS column at lane pair 3's bank 0
east edge and the VDD column over lane pair 3's bank 1.
doc/images/drcfix_1.2.png and doc/images/drcfix_2.2.png show the 44
changed stacks of releases 1.2 and 2.2.

Targets of the point releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the figures that the edit moves, or that a point release measures
anew, are listed. Every other figure of the targets tables of releases 1.1,
2.1 and 3.0 holds for its point release, and the sign-off of each point
release gave the same timing at each corner, cell count, wire length and
workload power as its base, to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Target
     - Limit
     - 1.2 (run 41)
     - 3.1 (run 42)
     - 2.2 (run 43)
   * - M4 markers in the pin-edge windows and the base's windows never
       drawn (the flow's deck)
     - none outside the stock rules
     - 0, against 30 M4.S.2 in release 1.1
     - 0, against 54 M4.S.2 and 164 M4.W.3 in release 3.0
     - 0, against 30 M4.S.2 in release 2.1
   * - Windows in that stand-in, with the die's grid
     - every pin-edge window and every window never drawn
     - 45 of 231 (21 by 11)
     - 46 of 200 (20 by 10)
     - 43 of 231 (21 by 11)
   * - Latch-up markers on a 1 um cut, on the 31 um cut
     - none on the cut that carries the taps
     - 4, 0
     - 0, 0
     - 2, 0
   * - Masks changed against the base
     - M4 and V4 only
     - M4 (44 pads), V4 (44 cuts)
     - M4 (82 pads), V4 (246 cuts)
     - M4 (44 pads), V4 (44 cuts)
   * - Static IR drop per rail (sign-off)
     - at most 2%
     - 0.957% VDD, 0.977% VSS
     - 0.957% VDD, 0.976% VSS
     - 1.069% VDD, 1.091% VSS
   * - Changed macro's rail, router's estimate before and after
     - none
     - VSS 2.37 to 2.77 mV
     - VSS 2.07 to 2.95 mV, VDD 4.51 to 6.02 mV
     - VSS 2.64 to 3.07 mV
   * - Setup at SS, hold at FF
     - 0
     - +116.3 ps, +13.4 ps (as 1.1)
     - +145.9 ps, +10.7 ps (as 3.0)
     - +82.6 ps, +13.6 ps (as 2.1)
   * - Sign-off's seeded DRC draws
     - 93.5% of the windows
     - release 1.1's record kept (216 of 231), 4 windows changed
     - 187 of 200 on release 3.1 itself (93.5%, seeds 17 to 36, run 42), the
       8 windows changed among them
     - release 2.1's record kept (216 of 231), 4 windows changed

Closed, open and not checked in the point releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The M4 spacing markers of releases 1.0 to 3.0 are fixed in releases 1.2,
  2.2 and 3.1 (releases 1.0 and 2.0 get no point release of their own, and
  hold the same stacks as releases 1.1 and 2.1). The released GDS of
  releases 1.0 to 3.0 still carries them.
* The latch-up markers that the 1 um cuts showed (windows 211 and 228 of
  releases 1.0 to 2.1, window 14 of releases 1.0 and 2.1) are gone on a
  31 um cut that carries the taps, so they are false, and no row was added.
* The frozen ``layer/M5`` item stays open with a ``tool:`` reason (above).
* Six VDD supply rows of each bank macro (rows 3, 10, 17, 24, 31 and 38)
  meet no via stack in any release; the point releases leave them so.
* The stand-in of run 39 counted a marker that the deck reports inside a
  child cell in that cell's own frame, and so missed most of the markers in
  its windows; it now flattens each clip.
* The drop before and after each edit is the router's estimate at each
  base's locked macro power; sign-off gives each point release's own drop.
* Releases 1.0 and 2.0 were not run through the stand-in after the fix,
  since they get no point release.

Make targets of the point releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== ==================================================
Target                                 Result
====================================== ==================================================
``make drcfix-1.2`` (3.1, 2.2)         the point release: the base where missing and its
                                       checksum, the edit and its checks, the stand-in
                                       DRC, the drop estimate, the base's project checks
                                       and sign-off
``make drcfix-1.2-layout``             the edit stage on the base's routed database
``make drcfix-1.2-edit``               the edit against the list, and the DEF otherwise
                                       unchanged
``make drcfix-1.2-masks``              every GDS layer against the base's
``make drcfix-1.2-drc``                the flow's deck on the pin-edge windows and the
                                       base's windows never drawn, grid given
``make drcfix-1.2-drop``               the router's drop estimate
``make drcfix-1.2-checks``             the base's project checks, views in
                                       build/drcfix/1.2/views
``make drcfix-1.2-picture``            doc/images/drcfix_1.2.png
``make pin-edge-stacks``               the stacks within 64 nm of a pin edge, every
                                       release
``make drc-pin-edge``                  the stand-in on any layout, grid given
``make drc-latchup-recheck``           latch-up markers of a window on a 1 um and a 31 um
                                       cut, with the nearest taps
``make drop-estimate``                 the router's drop at a given macro power
``make drcfix-grid``                   release 3.0's grid stage with the rule on, and the
                                       rule's check on both grids
====================================== ==================================================


Release 1.3 (release 1.1 with a complete macro grid)
----------------------------------------------------

Release 1.3 is release 1.1's function, the locked RTL with the in-order
patch, placed and routed again from synthesis at 850 MHz (1176 ps) with
release 1.0's constraints, in release 1.0's footprint. The die, core, signal
pin shapes, pin order, macro places and M9 straps are release 1.0's. Three
things are new: a macro grid whose M8 straps lie in the gaps between the
macros' supply rows, so that every supply row of every macro meets at least
two via stacks of its own net, the pin-edge rule of releases 1.2 to 2.2 in
the grid stage, and release 2.0's clock plan and spare cells. The
Heathfield-OC specification, section "Release 1.3: the release 1.1 function
with a complete macro grid", gives the cause of the six stackless rows, the
grid and its planned figures. Release 1.3 is commit 5aa2b35. A clean
checkout of it ran ``make respin-1.3 SIGNOFF_FLAGS="--record -j 8"`` with 8
threads (run 46). That run rebuilt releases 1.0 and 1.1 to their recorded
checksums, and release 1.3's final DEF came out byte-identical to the
development build's (run 44), whose checksum runs/layout_checksums.txt
records. The sign-off command ended SIGNOFF PASS at
``heathfield_in_order_respin``, and so did its release bars, with no row of
this level in ``signoff/pending``.

.. image:: images/in_order_respin.png
   :width: 600
   :alt: Release 1.3 routed layout, 209.52 um by 104.76 um

The routed layout of release 1.3 as ``make respin-picture`` draws it.

.. image:: images/in_order_respin_grid.png
   :width: 600
   :alt: Macro grid over lane pair 1's bank 0 macro

The macro grid over lane pair 1's bank 0 macro (x 55.5 to 69.5 um, y 40.2
to 49.0 um) as ``make respin-grid-picture`` draws it: M9 straps in grey,
M8 in green. The two 0.20 um M8 straps lie in row gaps, and every short
green bar on an M9 strap is the M8 pad of a stack on a supply row.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Every figure is run 46's unless another run is named. Release 1.3 is held to
release 1.1's limits, the block's, and to release 2.0's clock and spare
targets.

==============================  ====================  =============================
Target                          Limit                 Release 1.3 (run 46)
==============================  ====================  =============================
Setup slack at SS, func         0                     +117.1 ps
Hold slack at FF, func / shift  0                     +12.7 / +13.8 ps
Shift mode setup at SS          0 at 10 ns            +6478.0 ps
Mean insertion, port spread     300 ps, 30 ps         275.6 ps, 14.3 ps
Latency below common point      reported              166.0 ps (1.1: 272.9 ps,
                                                      3.0: 169.1 ps, run 39)
Spare cells                     about 1%, 25 um       448 in 32 groups (1.08%),
                                                      worst cell 22.09 um away
Die area                        1.0's outline         21,949 um2
Cells                           67,000                41,479 placed
Utilization                     46% within 4 points   46.5% placed, 47.6% final
                                                      without fill
SLVT share                      at most 25%           0%
Static IR drop per rail         at most 2%            0.976% (6.83 mV)
Macro supply rows               2 stacks of own net   726 of 726 rows
Layer RC, M2 to M7              10% of median         R 1.1%, C 6.3% at most
Estimated vs extracted slack    5% of period          46.8 ps (4.0%)
Stage margins                   59, 47, 35 ps         92.9, 128.8, 104.4 ps
DRC draws                       93.5% of 231 windows  216 of 231, 0 judged markers
DRC, pin-edge and undrawn       no marker beyond the  44 windows, none; 2
windows                         stock rules           ACTIVE.LUP.1 false
Timing views, Liberty check     0 misses              0 misses, 4,836 arcs a mode
Workload power at TT            none                  100.4 mW, 1.17 mW leakage
==============================  ====================  =============================

Closed, open and not checked in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The six VDD rows of each bank macro that had no stack in every earlier
  release now meet two or three stacks, and the bank macros' worst VDD drop
  halves (0.869% to 0.436% with every macro at 5 mW, plan figures).
* The pin-edge rule leaves out the V4 cut and M4 pad of 44 VSS stacks at
  lane pair 2's bank 1 pin edge, as in release 1.2, and the flow's deck
  finds no M4 marker in any pin-edge window.
* The new M8 straps stand 72 nm from the M8 pads of the stacks on the rows
  either side. The flow's deck flags that as M8.S.6 (120 nm where an edge
  is 120 to 500 nm long), 174 times in the pin-edge windows and on every
  bank macro. Sign-off reports M8.S.6 and does not judge it, as for the
  other M8 and M9 wire rules that the technology LEF does not give the
  router (M8.S.8 and M8.W.2 fire on the grids of every release), so it
  stands as a stock marker. A strap narrow enough to clear it (104 nm)
  would break M8.W.4, and one-cut stacks would raise the drop; neither was
  tried.
* The payload macro's rows meet exactly two stacks each and have no spare
  crossing. It remains the block's worst drop point (0.946% in the router's
  estimate, run 46).
* The macros have only a typical timing view, so every timing, power and
  drop figure that includes them is an estimate.
* The drop before the build (the plan) is the router's estimate on release
  1.1's database with the new grid, 1% to 3% under sign-off's figure.

Make targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ===========================================
Target                                  Result
======================================  ===========================================
``make respin-1.3``                     releases 1.0 and 1.1 where missing, release
                                        1.3 from synthesis to GDS, its checks,
                                        sign-off and DRC draws
``make respin-floorplan``               the grid stage
``make respin-macro-rows-grid``         the macro row check on the grid stage
``make respin-macro-rows``              the same on the final layout
``make respin-eco``                     the layout to GDS with its ECO stage
``make respin-checks``                  release 1.1's project checks on release 1.3
``make respin-views``                   views in build/in_order_respin/views
``make respin-clock-targets``           release 2.0's clock targets
``make respin-spare-spacing``           spare cell spacing and ties
``make respin-abstract``                the abstract against release 1.1's
``make respin-hold-buffers``            hold buffers by class
``make respin-macro-congestion``        demand over each macro and channel
``make respin-drc-windows``             sign-off's seeded DRC draws
``make respin-drc-pin-edge``            the flow's deck on the pin-edge and
                                        undrawn windows
``make respin-picture``                 doc/images/in_order_respin.png
``make respin-grid-picture``            doc/images/in_order_respin_grid.png
======================================  ===========================================

Release 3.2 (the compact derivative with the complete macro grid)
-----------------------------------------------------------------

Release 3.2 is release 3.0's function with the bounded wait of issue select:
the locked RTL with the in-order, throttle and fairness patches, placed and
routed again from synthesis at 850 MHz (1176 ps) in release 3.0's footprint.
The die (192.78 by 96.39 um), core, rows, signal pin shapes, pin order, macro
places and M9 straps are release 3.0's, and so are the band plan, the
placement density, the clock plan, the spares and the utilization rule. Issue
select serves the warps least recently renamed first, rename parks a
broadcast wait while a parked entry could be selected for the waiting
collector, and a parked entry leaves the park once the results that it found
pending in rename are written back. An instruction that waits for a result
entry, a memory result entry or a waiting collector therefore takes one
within a bound (the Heathfield-OC interface, Dispatch order). Every supply
row of every macro meets at least two via stacks of its own net, no M8 strap
lies over either macro, and the pin-edge rule leaves out the V4 cut and M4
pad of the 88 stacks beside lane pair 3's pin edges. The constraints derate
the macros' setup and hold check values too, the technology set-up takes
the routed density of release 3.2's layout of run 52, global routing keeps 10% of M6 for detailed
routing, and the north band's cells are padded by 3 sites. The
Heathfield-OC specification, section "Release 3.2: the compact derivative
with the complete macro grid", gives each of these with its reason.

Release 3.2 is commit 591bade. A clean checkout of it ran ``make respin-3.2
SIGNOFF_FLAGS="--record -j 8"`` with 8 threads and an empty home (run 55).
That run rebuilt release 3.0 to its recorded checksum, and release 3.2's
final DEF came out byte-identical to the record, which two scratch builds
at 8 threads gave alike. The sign-off command
ended SIGNOFF PASS at ``heathfield_compact_respin``, with no row of this
level in ``signoff/pending``, and so did its release bars.

Release 3.2's earlier layouts are rebuilt by ``make respin-3.2`` from a clean
checkout of their commits and are replaced by this layout. Commit 2a69309
(run 49), without the fairness patches and with release 1.0's constraints
and set-up, keeps the round-robin fault of issue select. Commit 6a50fea (run
52) parks a broadcast wait while any entry is parked, so a dependent that
nothing contends with can reach the dispatch port in n+6 after its source's
result. Its final DEF is the input of ``make compact-respin-density-table``.
Commit 5b35d15 (run 53) keeps a parked entry parked until it is renamed, so
a parked writer whose operand is back can be passed without end
(``park_writer``).

.. image:: images/compact_respin.png
   :width: 600
   :alt: Release 3.2 routed layout, 192.78 um by 96.39 um

The routed layout of release 3.2 as ``make compact-respin-picture`` draws it.

.. image:: images/compact_respin_grid.png
   :width: 600
   :alt: Macro grid over lane pair 3's bank 0 macro and its pin edge

The macro grid over lane pair 3's bank 0 macro and the channel east of its
pin edge (x 157.0 to 171.0 um, y 40.2 to 49.0 um) as ``make
compact-respin-grid-picture`` draws it: M9 straps in grey outline, M8 in
green, V4 in red. There is no M8 strap; every short green bar on an M9 strap
over the macro is the M8 pad of a stack on a supply row. The column at x
165.7 um, next to the pin edge, has its pads but no V4 cut under them, and
the scattered red squares are the signal wiring's V4 cuts.

Targets of release 3.2
~~~~~~~~~~~~~~~~~~~~~~

Every figure is run 55's unless another run is named. Release 3.2 is held to
release 3.0's limits and utilization rule, and to release 2.0's clock and
spare targets.

==============================  ====================  =============================
Target                          Limit                 Release 3.2 (run 55)
==============================  ====================  =============================
Setup slack at SS, func         0                     +132.7 ps
Hold slack at FF, func / shift  0                     +13.9 / +13.9 ps
Shift mode setup at SS          0 at 10 ns            +6467.5 ps
Macro check values              10% derate            55 ps setup and hold at SS
                                                      and FF, both modes (make
                                                      compact-respin-macro-checks)
Mean insertion, port spread     300 ps, 30 ps         275.0 ps, 13.4 ps
Latency below common point      reported              166.1 ps (3.0: 169.1 ps)
Spare cells                     about 1%, 25 um       448 in 32 groups (1.05%),
                                                      worst cell 19.95 um away
Die area                        18,650 um2            18,582 um2 (3.0's outline)
Cells                           67,000                42,727 placed, 35,037
                                                      synthesized
Utilization                     53% start, 56%        55.9% placed, 57.5% final
                                placed, 58% final     without fill
SLVT share                      at most 25%           0%
Static IR drop per rail         at most 2%            0.976% (6.83 mV)
Macro supply rows               2 stacks of own net   726 of 726 rows
Band congestion at global       north 90%, middle     north 85%, middle 89%, south
route                           and south 95%, no     80%, no edge over capacity
                                edge over capacity
Layer RC, M2 to M7              10% of median         R 1.3%, C 5.5% at most (M2),
                                                      the flow's own values
Estimated vs extracted slack    5% of period          48.9 ps (4.2%)
Stage margins                   59, 47, 35 ps         135.2, 139.3, 111.2 ps
Starvation, park, cancel and    bounded wait, n+3     pass at COLLECTORS 8 and 5
parked writer runs, proofs      and n+5               (.ci/run on 591bade), and in
                                                      sign-off's bench
DRC draws                       93.5% of 200 windows  187 of 200 (93.5%), no
                                                      judged violation
DRC, macro, pin-edge and        no marker beyond the  none in 70 windows; 2
undrawn windows                 stock rules           ACTIVE.LUP.1 markers at the
                                                      cut edge of window 196 gone
                                                      with a 31 um halo
Timing views, Liberty check     0 misses              0 misses
Coverage, lines and branches    90%                   100%, 100%
Mutants, all and control        85%, 70%              28 of 30, 15 of 20
Workload power at TT            none                  100.8 mW, 1.17 mW leakage
==============================  ====================  =============================

Closed, open and not checked in release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A warp that can issue is renamed within eight of the cycles in which it
  can (``make fairness-select-order-proof``), and an instruction's count
  starts again at each rename of another instruction of its warp. The three
  starvation runs, ``starve_park`` and ``starve_cancel`` pass at
  ``COLLECTORS`` 8 and 5. Every other release keeps round robin and starves
  in the same runs.
* A parked entry leaves the park once the results that it found pending are
  written back, so a parked writer whose operand is back waits for one
  result entry under the warp order (``park_writer`` at ``COLLECTORS`` 8 and
  5, which fails on the park kept until rename and on the release 2.1
  select). No run catches an exit on a bank write of the other register of
  a source's pair (a listed miss of ``make fairness-bench-selftest``), since
  rename cancels and parks such an entry again.
* Rename holds back a broadcast wait only while a parked entry could be
  selected, so a dependent that nothing contends with reaches the dispatch
  port in n+3 or n+5 (``park_blocked`` at ``COLLECTORS`` 8 and 5).
* The macros' setup and hold check values carry the 10% derate of their
  typical-only view, at SS and FF in both modes.
* The layer RC check judges the values that placement, clock tree and global
  route used, and the stage logs must name them.
* The six VDD rows of each bank macro that had no stack in releases 3.0 and
  3.1 meet two or three stacks, and the 54 M4.S.2 and 164 M4.W.3 markers of
  release 3.0 at lane pair 3's pin edges are gone.
* There is no M8 strap over the macros, so the effect of the missing M8 ties
  is not measured; the drop estimate and sign-off feed each net along its M9
  straps.
* Mutant 13 survives, equivalent under an invariant of the alias table.
  Mutant 24 inverts the park exit's bank match for one entry and source, so
  a parked entry there leaves the park only when it is renamed. It survives
  every run of run 55's bench, since ``park_writer`` parks only warp 0's
  entries with the pending register in source A. ``park_exit`` (commit
  aaa7480, after run 55) parks a reader in every entry with the pending
  register in each source position, and it fails on the same edit made to
  one entry and source (``make fairness-bench-selftest``). Sign-off's bench
  runs it from commit 5c20f68, and sign-off's bench, coverage and mutant
  checks on that commit found mutant 24 caught by ``park_exit``.
  Three control mutants survive the twelve runs of the design's bench, which
  bind the mutant count. Mutant 97 holds the parked bit of the rename
  register at 0; ``starve_park`` and ``starve_cancel`` catch the same edit
  (``make fairness-bench-selftest``), but sign-off does not count them for
  mutants. Mutant 98 holds ``rename_valid`` at 1 in the in-rename term of the
  park rule's ready entries; it is equivalent, because the park rule acts
  only through ``rename_go`` and ``rename_park``, which both take
  ``rename_valid``. Mutant 101 holds the alias table's memory count compare
  true when rename holds no load, so a load at the limit is selected and
  rename cancels it; ``make fairness-memory-limit-proof-selftest`` fails on
  the same edit.
* The payload macro's rows meet exactly two stacks each and have no spare
  crossing. It remains the block's worst drop point (0.946% in the router's
  estimate).
* The macros have only a typical timing view, so every timing, power and
  drop figure that includes them is an estimate.
* Hold-buffer causes are counted per class (scan 399, macro 317, port
  registers 871, other 346), not traced path by path. The macro pin class
  grew from 193 in run 53 and was not traced.
* The testbench ran in Verilator at ``COLLECTORS`` 8 only, as sign-off runs
  it; ``COLLECTORS`` 5 ran in the simulator only.

Make targets of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ===========================================
Target                                      Result
==========================================  ===========================================
``make respin-3.2``                         release 3.0 where missing, release 3.2
                                            from synthesis to GDS, its checks,
                                            sign-off and DRC draws
``make fairness-sources``                   the fairness sources in build/fairness
``make fairness-bench``                     the starvation runs at ``COLLECTORS`` 8
                                            and 5
``make fairness-bench-before``              the same runs failing on the release 2.1
                                            select
``make fairness-bench-selftest``            the runs on bad edits of the fairness RTL
``make fairness-select-order-proof``        the warp order and the bound by k-induction
``make fairness-memory-limit-proof``        the memory limit on the fairness select
``make compact-respin-macro-checks``        the macros' check values in both timers
``make compact-respin-density-table``       run 52's routing density for the set-up
``make compact-respin-plan``                the plan's grid rebuilds on release 3.0's
                                            database: rows, tracks, drop, deck
``make compact-respin-plan-stage``          both M8 designs on the grid stage
``make compact-respin-floorplan``           the grid stage
``make compact-respin-macro-rows-grid``     the macro row check on the grid stage
``make compact-respin-macro-rows``          the same on the final layout
``make compact-respin-eco``                 the layout to GDS with its ECO stage
``make compact-respin-bands``               demand per band at global route
``make compact-respin-band-bars``           the bands against release 3.0's bars
``make compact-respin-macro-congestion``    demand over each macro and channel
``make compact-respin-checks``              release 3.0's project checks on release
                                            3.2
``make compact-respin-views``               views in build/compact_respin/views
``make compact-respin-clock-targets``       release 2.0's clock targets
``make compact-respin-spare-spacing``       spare cell spacing and ties
``make compact-respin-abstract``            the abstract against release 3.0's
``make compact-respin-hold-buffers``        hold buffers by class
``make compact-respin-drc-windows``         sign-off's seeded DRC draws
``make compact-respin-drc-pin-edge``        the flow's deck on the macro, pin-edge
                                            and undrawn windows
``make compact-respin-picture``             doc/images/compact_respin.png
``make compact-respin-grid-picture``        doc/images/compact_respin_grid.png
==========================================  ===========================================

Hand-off views
--------------

``make views`` writes the views of the final routed database to
build/views, and ``make signoff`` builds them too. ``make in-order-views``
writes the same set for release 1.1 to build/in_order/views, and ``make
eco-in-order`` builds them too. ``make grade-938-views`` writes the set of
release 2.0, from the grade's constraints and with its SLVT cells, to
build/grade_938/views, and ``make grade-938`` builds them too. None is
committed.

==============================  ===============================================
File                            Contents
==============================  ===============================================
``heathfield.gds``              the merged layout; the register-file macros
                                are empty cells, since the kit has no layout
                                for them
``heathfield.lef``              the abstract: pins, M9 supply straps as pins,
                                obstructions on M1 to M8
``heathfield_ss.lib``,          timing views of the functional mode, late
``_tt``, ``_ff``                arcs, each written with its corner alone
``heathfield_ss_early.lib``,    the same with early clock-to-output arcs
``_tt_early``, ``_ff_early``
``heathfield_shift_ss.lib``,    timing views of the scan shift mode at SS and
``_shift_ff``, and their        FF, late and early, clocked by ``scan_clk``
``_early`` views
``heathfield.v``,               the netlist without and with supply pins
``heathfield_pg.v``
``heathfield_ss.spef``,         the extracted parasitics of each corner
``_tt``, ``_ff``
``heathfield_func.sdc``,        the constraints of each mode
``heathfield_shift.sdc``
==============================  ===============================================

The integration notes tell you how to place the block, connect its
supplies, balance your clock tree to it, and use the views.
