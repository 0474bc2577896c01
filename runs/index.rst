Runs
====

Each row is a run that decided something. Slack is in ps at SS in the
functional mode, hold at SS and FF, and the area is the flow's standard-cell
area without macros, except where sign-off's own count is named. A dash means that the run did not reach the
stage that gives the figure, or did not keep it. A WNS marked "tree" or "route" is the flow's own at the end of that stage, for a
run that did not reach sign-off's timing.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 8 12 8 6 10 8

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold SS / FF
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, ``COLLECTORS`` = 6
     - synthesis
     - -75.6
     - -503
     - -20.6 / -
     - -
     - -
     - 7,109
     - 00
   * - First placement, ``COLLECTORS`` = 6
     - placement
     - +143.5
     - 0
     - -
     - -
     - -
     - 5,873
     - 00
   * - Scan chains stitched
     - placement
     - +110.4
     - 0
     - -
     - -
     - -
     - -
     - 01
   * - Macro clock pins on the register tree
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - 02
   * - Side scan pins across M4
     - global route
     - -
     - -
     - -
     - failed
     - -
     - -
     - 03
   * - Issue-buffer congestion
     - global route
     - +80.9
     - 0
     - -
     - 5 edges
     - -
     - -
     - 04
   * - Macro pin stripes on M3 tracks
     - detailed route
     - -
     - -
     - -
     - -
     - 522
     - -
     - 05
   * - First complete layout
     - GDS
     - +68.7
     - 0
     - 29.0 / 9.3
     - 5 edges
     - 0
     - 9,811
     - 06
   * - Second complete layout
     - GDS
     - +122.8
     - 0
     - 18.3 / 4.2
     - 3 edges
     - 0
     - 9,806
     - 07
   * - Sign-off timing of the second layout
     - sign-off timing
     - +122.8
     - 0
     - - / -0.7
     - 3 edges
     - 0
     - 9,806
     - 08
   * - Layout at RTL freeze
     - GDS
     - +146.0
     - 0
     - 37.1 / 13.7
     - 0
     - 0
     - 9,980
     - 09
   * - Port buffer on ``disp_ready``
     - GDS, sign-off timing
     - +135.0
     - 0
     - 41.1 / 13.6
     - 0
     - 0
     - 9,973
     - 10
   * - First full sign-off
     - sign-off
     - +135.0
     - 0
     - 41.1 / 13.6
     - 0
     - 0
     - 9,973
     - 11
   * - Power grid at the macro supply pins
     - GDS, sign-off drop, DRC, timing
     - +151.7
     - 0
     - - / 13.0
     - 0
     - 0
     - -
     - 12
   * - Clean rebuild and whole sign-off
     - SIGNOFF PASS
     - +151.7
     - 0
     - - / 13.0
     - 0
     - 0
     - 7,467 (sign-off's count)
     - 13
   * - Clock tree of the set-up's clock buffers only
     - global route, stopped on overflow
     - +126.9 (tree)
     - 0
     - -
     - 1
     - -
     - -
     - 14
   * - Layer RC from the routing density
     - sign-off timing
     - +136.8
     - 0
     - - / 10.5
     - 0
     - -
     - -
     - 15
   * - Long, high-fanout nets held to M6 and M7
     - global route, stopped on overflow
     - +129.0
     - -
     - -
     - 3
     - -
     - -
     - 16
   * - Long, high-fanout nets held to M4 to M7
     - route, for diagnosis past the overflow
     - +125.7 (route)
     - 0
     - - / 12.1
     - 3
     - -
     - -
     - 16
   * - Scan chains by clock leaf
     - sign-off timing
     - +154.8
     - 0
     - - / 13.7
     - 0
     - -
     - 9,820
     - 17
   * - Payload macro at the north edge, R0
     - global route, stopped on overflow
     - +119.7 (tree)
     - -
     - -
     - 3
     - -
     - -
     - 18
   * - Payload macro at the north edge, MY
     - global route, stopped on overflow
     - +147.4 (tree)
     - -
     - -
     - 3
     - -
     - -
     - 18
   * - Payload macro at the foot of the north band
     - global route, stopped on overflow
     - +134.0 (tree)
     - -
     - -
     - 2 to 3
     - -
     - -
     - 18
   * - Payload macro over the collector control gap
     - sign-off, nine checks
     - +130.7 (route)
     - 0
     - 39.1 / 13.7
     - 0
     - 0
     - 9,898
     - 18
   * - Payload macro over the gap, with runs 15 and 17
     - global route, stopped on overflow
     - -
     - -
     - -
     - 2
     - -
     - -
     - 18
   * - Two-column stacks on the bank macros
     - sign-off, drc, ir and timing
     - +145.8
     - 0
     - - / 12.5
     - 0
     - 0
     - -
     - 19
   * - Two-column stacks with runs 15 and 17
     - global route, stopped on overflow
     - +121.3 (tree)
     - 0
     - -
     - 3
     - -
     - -
     - 19
   * - ECO with a planted 20 ps hold bar
     - sign-off, most checks
     - +150.2
     - 0
     - 49.4 / 19.5
     - 0
     - 0
     - 7,670 (sign-off's count)
     - 20
   * - Closing sign-off with the new set-up
     - SIGNOFF PASS; Liberty check failed
     - +136.0
     - 0
     - 33.9 / 14.3
     - 0
     - 0
     - 7,377 (sign-off's count)
     - 21
   * - Port buffers beside their pins
     - route
     - +109.1 (route)
     - 0
     - - / 13.8
     - 0
     - -
     - -
     - 22
   * - Release 1.0
     - SIGNOFF PASS, every own check passed
     - +116.1
     - 0
     - 38.1 / 13.4
     - 0
     - 0
     - 7,395 (sign-off's count)
     - 23
   * - Memory limit proof (no layout)
     - proof and cover pass, self-test fails as it must
     - -
     - -
     - -
     - -
     - -
     - -
     - 24
   * - In-order sources (no layout)
     - bench, coverage, mutants and both proofs pass; 8 bad edits fail
     - -
     - -
     - -
     - -
     - -
     - -
     - 25
   * - In-order layout ECO
     - route; frozen and goals pass
     - +116.3
     - 0
     - - / 13.4
     - -
     - 0
     - 7,398 (sign-off's count)
     - 26
   * - Shift-mode timing views (no layout)
     - Liberty check of 10 views passes
     - -
     - -
     - -
     - -
     - -
     - -
     - 27
   * - DRC windows of release 1.1, 37 seeded draws
     - drc on 216 of 231 windows, 0 judged
     - -
     - -
     - -
     - -
     - 0
     - -
     - 28
   * - Release 1.1
     - SIGNOFF PASS, every own check passed, release bars passed
     - +116.3
     - 0
     - 38.1 / 13.4
     - -
     - 0
     - 7,398 (sign-off's count)
     - 29
   * - Grade synthesis at 1066 ps, LVT flops
     - synthesis
     - +5
     - 0
     - -
     - -
     - -
     - 8,145 with the macros
     - 30
   * - Grade placement, scan outputs on one net
     - placement
     - -227.1
     - -
     - -
     - -
     - -
     - -
     - 30
   * - Grade placement, scan outputs split
     - placement
     - +120.9
     - 0
     - -
     - -
     - -
     - -
     - 30
   * - Grade global route, two sites of padding, and its trials
     - global route
     - -
     - -
     - -
     - 1 to 3 edges
     - -
     - -
     - 30
   * - Grade with three sites of padding, four-stage trunk
     - GDS
     - +90.0 (route)
     - -
     - -
     - 0
     - -
     - -
     - 30
   * - Grade clock tree trial, nine trees on one placement
     - clock tree, trial
     - -
     - -
     - -
     - -
     - -
     - -
     - 31
   * - Grade spare cells on the placed layout
     - sign-off, structure, equiv and rtl; structure failed
     - -
     - -
     - -
     - -
     - -
     - -
     - 32
   * - First whole grade sign-off
     - sign-off; eight checks stopped on trunk net names
     - -
     - -
     - -
     - -
     - -
     - -
     - 32
   * - Second whole grade sign-off
     - sign-off, 29 passed, record failed
     - +98.2
     - 0
     - 32.0 / 13.6
     - 0
     - 0
     - 7,478 (sign-off's count)
     - 32
   * - First clean build of release 2.0
     - own checks; clock targets stopped for want of the final SPEF
     - -
     - -
     - -
     - 0
     - -
     - -
     - 33
   * - Release 2.0
     - SIGNOFF PASS, every own check passed but one pending clock target
     - +98.2
     - 0
     - 32.0 / 13.6
     - 0
     - 0
     - 7,478 (sign-off's count)
     - 34
   * - Throttle layout ECO, four layouts of the plan
     - sign-off checks by group; layout d passes layout, decks, timing and logic
     - +82.6
     - 0
     - 32.0 / 13.6
     - 0
     - 0
     - 7,478 (sign-off's count)
     - 35
   * - Release 2.1
     - SIGNOFF PASS, every own check passed but one pending clock target
     - +82.6
     - 0
     - 32.0 / 13.6
     - 0
     - 0
     - 7,478 (sign-off's count)
     - 36
   * - Release 3.0, first floorplan (357 rows, the planned bands and padding)
     - sign-off, every check but record
     - +145.9
     - 0
     - 25.1 / 10.7
     - 0
     - 0
     - 7,353 (sign-off's count)
     - 37
   * - Read-back layer resistance, release 2.1's checks and views
     - routed timing and views of release 2.1
     - +79.6 (route)
     - 0
     - - / 13.9
     - -
     - -
     - -
     - 38
   * - Release 3.0 from a clean checkout of fa2303c
     - SIGNOFF PASS and release bars; DRC windows 183 of 200 and M4 markers
       in the windows never drawn pending
     - +145.9
     - 0
     - 25.1 / 10.7
     - 0
     - 0
     - 7,353 (sign-off's count)
     - 39
   * - Pin-edge clearance: stack list, the flow's deck before the fix,
       latch-up recheck, drop estimate and the edit on a development build
     - development build of releases 1.0 to 3.0 and the three edits
     - +116.3, +82.6, +145.9 (1.1, 2.1, 3.0)
     - 0
     - -
     - -
     - M4.S.2 30, 30, 54 before; 0 after
     - -
     - 40
   * - Release 1.2 from a clean checkout of 0435f61
     - SIGNOFF OPEN at ``heathfield_in_order_drcfix``, frozen M5 pending
       (``tool:``)
     - +116.3
     - 0
     - 38.1 / 13.4
     - 0
     - 0
     - 7,398 (sign-off's count)
     - 41
   * - Release 3.1 from a clean checkout of 0435f61; sign-off's DRC draws
       with further seeds on releases 3.0 and 3.1
     - SIGNOFF OPEN at ``heathfield_compact_drcfix``, frozen M5 pending
       (``tool:``)
     - +145.9
     - 0
     - 25.1 / 10.7
     - 0
     - 0
     - 7,353 (sign-off's count)
     - 42
   * - Release 2.2 from a clean checkout of 5c05ab7
     - SIGNOFF OPEN at ``heathfield_938_throttle_drcfix``, frozen M5
       (``tool:``) and release 2.1's clock latency pending
     - +82.6
     - 0
     - 32.0 / 13.6
     - 0
     - 0
     - 7,478 (sign-off's count)
     - 43
   * - Release 1.3, first layout with release 1.0's two sites of padding
     - global route
     - route
     - -
     - -
     - 4 edges
     - -
     - -
     - 44
   * - Release 1.3 with three sites of padding (development build of
       5824f0d)
     - GDS and ECO stage
     - +102.8 route
     - 0
     - 24.1 / 9.1
     - 0
     - -
     - 9,812
     - 44
   * - Releases 1.0 to 3.1 rebuilt from a clean checkout of 31179f5
     - GDS, checksums only
     - -
     - -
     - -
     - -
     - -
     - -
     - 45
   * - Release 1.3 from a clean checkout of 5aa2b35, with its release bars
     - SIGNOFF PASS and release bars at ``heathfield_in_order_respin``
     - +117.1
     - 0
     - 28.7 / 12.7
     - 0
     - 0
     - 7,366 (sign-off's count)
     - 46
   * - Release 3.2 plan grids and first layout, development build of 3a2a402
     - sign-off without ``--record`` (record row missing), DRC draws
     - +142.3
     - 0
     - 25.4 / 12.9
     - 0
     - 0
     - 7,344 (sign-off's count)
     - 47
   * - Releases 1.0 to 3.1 and 1.3 rebuilt from a clean checkout of 3a2a402
     - GDS, checksums only
     - -
     - -
     - -
     - -
     - -
     - -
     - 48
   * - Release 3.2 from a clean checkout of 2a69309, with its release bars
     - SIGNOFF PASS and release bars at ``heathfield_compact_respin``
     - +142.3
     - 0
     - 25.4 / 12.9
     - 0
     - 0
     - 7,344 (sign-off's count)
     - 49
   * - Fairness patch set, macro check values, layer RC and seven layouts of the fairness netlist, development builds of 0f7d4ad to 2ae3a81
     - GDS, project checks, sign-off timing; releases 1.0 to 3.1 and 1.3 byte-identical
     - route 131.8
     - 0
     - 40.9 / 13.5 (route)
     - 0
     - -
     - 9,810 (route)
     - 50
   * - Release 3.2's new layout from a clean checkout of 6c9b449, cut off by a machine stop during its DRC recheck and release bars
     - SIGNOFF PASS; DRC recheck and release bars not finished, logs lost
     - -
     - -
     - -
     - -
     - -
     - -
     - 51
   * - Release 3.2's new layout from a clean checkout of 6a50fea, with its release bars
     - SIGNOFF PASS and release bars at ``heathfield_compact_respin``
     - +144.6
     - 0
     - 40.7 / 12.7
     - 0
     - 0
     - 7,373 (sign-off's count)
     - 52
   * - Release 3.2 with the mended park rule, set-up on release 3.0's routing density
     - global route (stopped)
     - -
     - -
     - -
     - 3 (1 after repair)
     - -
     - -
     - 53
   * - The same with the cells between the macro rows padded by one more site (trial)
     - route
     - +163.5 route
     - 0
     - - / +13.8 route
     - 0
     - 0
     - -
     - 53
   * - The same with no M6 adjustment (trial)
     - route
     - +131.0 route
     - 0
     - -
     - 0
     - 0
     - -
     - 53
   * - The same on a set-up from run 52's routing density (trial, then the development build)
     - route
     - +137.9 route
     - 0
     - -
     - 0
     - 0
     - -
     - 53
   * - Release 3.2 with the mended park rule from a clean checkout of 5b35d15, with its release bars
     - SIGNOFF PASS and release bars at ``heathfield_compact_respin``
     - +142.8
     - 0
     - 40.9 / 14.6
     - 0
     - 0
     - 7,363 (sign-off's count)
     - 53
   * - Park exit, trial layout at 8 threads in a scratch checkout
     - route
     - +124.4 route
     - 0
     - 44.1 / 13.9
     - 0
     - 0
     - -
     - 55
   * - Release 3.2 with the park exit from a clean checkout of 43f03e6
     - SIGNOFF FAIL at ``heathfield_compact_respin`` (coverage, mutants), stopped in the DRC draws
     - -
     - -
     - -
     - 0
     - 0
     - -
     - 55
   * - Release 3.2 with the park exit from a clean checkout of 591bade, with its release bars
     - SIGNOFF PASS and release bars at ``heathfield_compact_respin``
     - +132.7
     - 0
     - 44.1 / 13.9
     - 0
     - 0
     - 7,536 (sign-off's count)
     - 55
