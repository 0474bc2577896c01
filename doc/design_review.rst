Heathfield-OC design review
===========================

The plan was reviewed before design work, from the requirements and the
plan alone, by working concrete cases through it. A second reading of the
plan against the requirements added the cases C1 to C4, and the layout at
RTL freeze added C5. The release 1.1 change, the in-order debug mode as a
functional ECO on the routed layout, was reviewed in the same way from the
requirements, the plan's release 1.1 section and the released specification
and interface, and added E1 to E4. The release 2.0 plan, the 938 MHz speed
grade, was reviewed in the same way from the requirements, the plan's
release 2.0 section and the release 1.0 run record, and added G1 to G8. Each
fault is listed here with the case that shows it, its severity, the fix, and
the bench run or layout run that covers it. Bench runs are named by their
``+test`` argument. Every run of release 1.0 passes on the frozen RTL (runs
11 and 23 in runs/), the checks of E1 to E4 are recorded in runs 25, 26 and
29, and those of G1 to G8 in runs 30 to 34.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A writer of r5 is renamed in the cycle in which the previous writer of
       r5 is broadcast. The broadcast cleared r5's pending state at the same
       edge as the rename set it, so a later reader took the old value from
       the bank.
     - serious
     - The bank write uses the latest bit as it stood at the start of the
       cycle, and a register stays pending while any entry of it is the
       latest (ordering rule 4).
     - ``chains``: accumulate chain with each writeback in the next writer's
       rename cycle
   * - R2
     - Three warps each run a late load and a dependent add. The adds hold
       collectors for 200 cycles, and the stream of the other warps falls to
       three dispatches in four cycles.
     - serious
     - At most ``COLLECTORS`` - 4 collectors hold an instruction that waits
       on a broadcast. Further ones are parked in the issue buffer and
       passed.
     - ``results``: waiting dependents beside an independent stream
   * - R3
     - A warp with a load out for 300 cycles reached its tag limit and the
       global ready stopped every warp, one packet too late.
     - serious
     - The limit is per warp and enforced by withholding that warp's credits
       (ordering rule 6).
     - ``taglimit``
   * - R4
     - Tags compared by their top bits could not order a store waiting in a
       collector and a younger load, and the load went first.
     - serious
     - Tags are ordered by their difference modulo 16, and memory
       instructions wait for every instruction of their warp in rename or a
       collector (ordering rules 2 and 7).
     - ``memory``
   * - R5
     - Hash function 0 put every register in bank 0, so r2 and r3 shared a
       bank and the workload could not be built.
     - serious
     - The hash reads only the warp and ``r[4:1]``, and function 0 returns 0.
     - ``banks``: every register of every warp under each hash
   * - R6
     - A dependent entered in its producer's rename cycle kept a bit against
       the freed entry and deadlocked with the next instruction written there.
     - minor
     - Ordering rule 8.
     - ``chains``
   * - R7
     - With ``disp_ready`` as the only load enable, lanes that wait for valid
       never saw valid.
     - minor
     - The dispatch register loads when ``disp_ready`` is high or
       ``disp_valid`` is low.
     - ``backpressure``
   * - R8
     - A result entry is held L+6 cycles for a lane latency L, so the entry
       count bounds the latency at full rate.
     - minor
     - The workload uses L = 8. With 32 entries the rate holds up to L = 26,
       or L = 10 with 12 entries held by loads and ``COLLECTORS`` - 4 by
       waiting writers.
     - ``workload``, ``results`` (long latency, rate reported)
   * - R9
     - A disabled warp's buffered instructions never issued, so a held hash
       change never found the block empty and the port stayed closed.
     - serious
     - Packets of a disabled warp are dropped with their credit returned,
       accepted instructions complete, and a configuration packet waits in
       the input register.
     - ``config``
   * - R10
     - With a registered reset and registered outputs, ``inst_ready`` was high
       in the first reset cycle and a packet was lost with its credit.
     - serious
     - The three outputs are ANDed with the reset register, ``wb_valid`` is
       ignored in reset, and ``rst_n`` is low for two cycles or more.
     - ``reset``
   * - R11
     - A writeback for a freed entry still found its latest bit set and wrote
       the bank.
     - minor
     - The latest bit clears when the entry is freed, and such a writeback is
       ignored (ordering rule 9).
     - ``errors``
   * - R12
     - A fifth packet to a full warp overwrote an entry or displaced another
       packet.
     - minor
     - It is dropped, and the testbench flags it.
     - ``errors``
   * - R13
     - The cell ceiling in the limits was read as a relaxed size target.
     - none
     - Kept. It is the ceiling of the size check, and the size target is
       reached through ``COLLECTORS``.
     - first synthesis, both counts recorded (run 00)
   * - R14
     - Rename is the longest one-cycle path, about 1.0 ns in RVT cells by
       hand estimate.
     - note
     - Field mux moved into I1 and the alias table made associative.
     - placed timing at SS: +134.8 ps at RTL freeze (run 09)
   * - R15
     - The macro inputs need about five hold buffers each, some 3,500 cells,
       beside the macros.
     - note
     - Channels between each macro pair are sized for them.
     - run 17: the macro inputs took about 270 hold buffers, and every
       channel is at most 52% full in its rows and at most 50% of its
       global-route capacity (``make channel-use``)
   * - R16
     - One macro's 7 mA through a few via stacks is half the drop budget.
     - note
     - A VDD and a VSS strap cross every macro.
     - sign-off drop analysis: 4.00% on VDD at the payload macro (run 11);
       0.96% on VDD and 0.98% on VSS with the stacks of run 12 (run 23)
   * - C1
     - A load out for 100 cycles with a store waiting on it and eight short
       instructions in between let a later load's tag wrap past the store's,
       although only two instructions were live.
     - serious
     - The span from the oldest live tag to the newest, plus decode's
       credits, is at most eight, and memory instructions also wait for
       every instruction of their warp in a collector.
     - ``memory``, ``taglimit``
   * - C2
     - A packet dropped for a disabled warp and a rename of the same warp
       both returned a credit in one cycle on one pulse, and a credit was
       lost.
     - serious
     - Owed credits are counted per warp and returned one per cycle
       (ordering rule 10).
     - ``config``
   * - C3
     - Outstanding loads could take all 16 result entries and stop every
       instruction with a destination.
     - serious
     - 32 result entries with 5-bit tags, and at most 12 held by memory
       instructions (ordering rule 12).
     - ``results``: rate of the stream beside outstanding loads
   * - C4
     - Dispatch select had no order, so a woken instruction could lose to a
       full-rate stream from the other warps for ever.
     - serious
     - Dispatch select grants the oldest ready collector (ordering rule 11).
     - ``fairness``
   * - C5
     - The plan counted 1,089 south pins at four M5 tracks each. The ports
       give 1,091, because the control group holds 67 pins, and the outline
       at 46% leaves 3.96 tracks a pin.
     - note
     - None needed. The pins are placed on M5 at the track pitch, and the
       router reaches every one.
     - global route with no overflow and 0 router violations (run 09)
   * - E1
     - (release 1.1) With the ``in_order`` bit set, the chosen entry changes,
       so the next state of the rename register, ``rename_valid``, the
       round-robin pointer and the payload read address change. Copying
       the patched RTL's synthesized cones of these registers into the
       routed database replaces about a thousand placed cells, the select
       paths of about +120 ps among them, breaks the frozen placement and
       lays out the binding paths again without global placement and
       repair.
     - serious
     - The ECO is a netlist edit on the routed database. It adds the
       register and one gate per entry on the branch of the memory bit that
       feeds the ordering term alone, or one gate on each eligibility where
       synthesis left no such branch, and it is proved equal to the patched
       RTL. Only the new cells are excepted from ``[frozen]``.
     - ``[frozen]`` placement and the cells-added goal of
       signoff/heathfield_in_order.toml, and ``make eq-in-order`` (runs 26
       and 29)
   * - E2
     - (release 1.1) Release 1.0 ignores bit 10, and its testbench fills bits
       73:10 of every configuration packet at random. On the patched RTL
       about half of its traffic after a configuration packet would run in
       order, so a passing release 1.0 bench would not show release 1.0
       behaviour with the bit clear. A decode built to the release 1.0
       interface may also send bit 10 high.
     - serious
     - The patched testbench drives bit 10 to 0 in the release 1.0 runs,
       and the new runs drive it explicitly. The interface and integration
       notes tell decode to drive bit 10 to 0 unless it wants the mode.
     - ``make in-order-rtl-equivalence``, and the twelve runs of release 1.0
       with bit 10 at 0 on the patched RTL (runs 25 and 29)
   * - E3
     - (release 1.1) The chains run west to east and the new register sits
       in the north-west, so appending it to a chain end adds two links of
       about 190 um across clock leaves and rewires a ``scan_out`` net that
       carries a 530 ps budget.
     - minor
     - The register is spliced into the chain between two configuration
       registers on its own clock leaf.
     - scan shift simulation through every chain of the ECO layout (``make
       in-order-checks``), and hold at FF in the release 1.1 sign-off (runs
       26 and 29)
   * - E4
     - (release 1.1) An entry selected in the cycle before the bit takes
       effect, while an older entry of its warp is cancelled in rename and
       parked, is renamed after the bit is set and reaches the port ahead
       of the older one. A testbench that checks every dispatch after the
       packet fails there.
     - note
     - The guarantee is stated at the ports. An instruction accepted after a
       packet that sets the bit, with no packet that clears it accepted
       before its dispatch, is dispatched after every older instruction of
       its warp.
     - ``in_order`` and ``in_order_switch``, checked in that form (runs 25
       and 29)
   * - G1
     - (release 2.0) On the rename path of run 23 (948.5 ps of data,
       13.9 ps of setup, -58.3 ps of skew), 1066 ps leaves 68.6 ps after
       setup and uncertainty. Most of the skew is the 5% derate on about
       340 ps of latency that launch and capture do not share, so with the
       first tree targets met the path keeps about +26 ps at sign-off, and
       global route misses its 32 ps margin.
     - serious
     - A trunk shared by launch and capture runs to the middle of the
       registers, at most 150 ps of latency may lie below the last common
       point on the 1,000 worst setup paths, and synthesis at the grade's
       clock with LVT flops finds the rest on the cone. The run record gives
       the arithmetic for the grade's worst paths.
     - stage margins and ``make grade-938-clock-targets`` (runs 31 and 34).
       The latency below the common point is 169.2 ps on the routed layout
       and stays pending, and sign-off setup slack is +98.2 ps (run 32)
   * - G2
     - (release 2.0) The integration notes tell the chip to balance each
       ``clk`` pin as a sink of 371 ps at SS and 198 ps at FF. A grade tree
       of 300 ps clocks the registers about 70 ps earlier at SS, which takes
       that time from decode's input budget and moves the hold of the outputs
       at the lanes.
     - serious
     - The footprint stays that of release 1.0 and the timing does not. The
       chip retimes with the grade's views and balances its tree to the
       insertion delay that the integration notes give for the grade at SS
       and FF.
     - the Liberty check of the grade's views, and the insertion table of
       the integration notes from the routed layout of run 34
   * - G3
     - (release 2.0) The plan blamed the late tree of release 1.0 on the
       clock cells and the clock RC. Run 14 gave the tree builder the
       set-up's clock cells and insertion rose by 26 ps, the routed clock RC
       has been in the set-up since run 15, and 400 ps is the sign-off's
       latency where the registers' mean was 371 ps. The measured causes are
       the mux, moved 63 um behind an unbuffered ``clk`` wire, and the
       port-buffer move of run 22.
     - serious
     - The mux and its select inverter are fixed below the clock pins with a
       buffer on the pin side, the tree takes a written list of clock cells
       that keeps small leaf buffers, and a tree trial at placement showed
       the reachable figures before the targets were taken into closure.
     - the tree trial of run 31: the grade's tree reached 272.4 ps of mean
       insertion, 17.5 ps of port spread and 162.7 ps below the common
       point, against 300, 30 and 150 ps, and no other tree of the trial
       came below 162.7 ps
   * - G4
     - (release 2.0) The block's supply pins are its M9 straps, VSS and VDD
       alternating at a 3.0 um pitch. Straps shifted by 1.5 um put the
       chip's VDD vias on VSS, another pitch leaves vias on nothing, and a
       ``[frozen]`` check of the signal pins still passes.
     - serious
     - The M8 and M9 straps stay exactly those of release 1.0, and a project
       script compares the grade's abstract with release 1.0's, supply pins
       included.
     - ``make grade-938-abstract``, seen to fail on release 1.0's abstract
       with its straps moved by 1.5 um. The grade's abstract equals release
       1.0's, with 1,213 signal pins, 68 VDD and 69 VSS straps (runs 32 and
       34)
   * - G5
     - (release 2.0) The release 1.0 floorplan check holds placed
       utilization to 46% within 4 points. Release 1.1 reads 47.8%, and
       repair at 1066 ps, the threshold mix and about 420 spare cells take
       the grade past 50%.
     - serious
     - The grade's own floorplan-check settings keep release 1.0's outline,
       pin, macro and chain rules, and hold placed utilization to a ceiling
       of 51%, which the specification derives from release 1.0's routed
       congestion before the first grade run.
     - the grade's floorplan check, seen to fail with the ceiling set to
       40% (run 34)
   * - G6
     - (release 2.0) Release 1.0 reached 52.0 ps of slack difference at
       ``u_alias_table.valid[18]``, and the bar at 1066 ps is 53.3 ps. The
       difference comes from long nets that the estimate and the router put
       on different layers, so it does not shrink with the period.
     - minor
     - No fix of the cause was made for the grade, and the figure is
       tracked from the first grade run against the 53.3 ps bar. The
       largest difference of run 32 is again a long net, the bank write
       enable from the collector control to four macros (44.7 fF, 11.4 ps of
       the difference on its wire), and the estimate's clock wires (8.4 ps
       at launch). The two ways of lifting long nets tried in run 16
       overflowed global route.
     - slack correlation, tracked from run 32, where the largest difference
       is 33.8 ps at pin ``wen_in`` of ``u_bank0.u_sram1`` and
       ``u_alias_table.valid[18]`` reads 26.6 ps
   * - G7
     - (release 2.0) The set-up derives the stage margins from the release
       1.0 constraints, so separate constraints alone leave the grade at 59,
       47 and 35 ps, and a set-up rebuilt from the grade's constraints would
       change release 1.0's repair targets.
     - minor
     - The grade has its own set-up folder, build/grade_938/tech, built from
       its own constraints, with margins of 53, 43 and 32 ps.
     - the margins that the grade's stage-margin check prints (run 34), and
       release 1.0's final layout byte-identical at the release (run 34)
   * - G8
     - (release 2.0) The sign-off passes the period from the design
       description to the bench, and release 1.1's says 1.176 ns, so the
       workload's activity and the power and drop figures would be taken at
       the wrong clock.
     - minor
     - The grade has its own design description, with ``clk`` at 1.066 ns.
       The RTL and the bench are unchanged.
     - the grade's bench and power check at 1066 ps, whose report states
       the period of the workload run (run 32)

Dispatch throttle (release 2.1)
-------------------------------

The release 2.1 plan, the dispatch throttle as a metal-only ECO on the
routed release 2.0 layout, was first worked through the dispatch pipeline
of the RTL as built (dispatch select, the D1 stage, the dispatch register
and its ``disp_ready`` enable), which gave T1 and T2. It was then reviewed
from the requirements, the whole plan, the RTL of dispatch and select, the
grade's sign-off configuration and the release 1.1 proof scripts, which gave
T3 to T7. The Heathfield-OC specification, section "Dispatch throttle
(release 2.1)", holds every fix, and the checks of T1 to T7 are recorded in
run 36.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - Dispatch select is limited to a grant in every second cycle, with
       grants in cycles t and t+2. The lanes drop ``disp_ready`` in t+1, so
       the D1 stage holds, and raise it in t+2. The held instruction is
       loaded at the end of t+2 and the next one at the end of t+3, so
       handshakes fall in t+3 and t+4.
     - serious
     - The state of the cycle after a handshake depends on ``disp_ready``,
       so the fix is on the ``disp_ready`` paths. A hold register,
       ``dispatch_hold``, is set for the cycle after each handshake while
       ``throttle`` is 1, and hides that cycle. One gate behind the
       ``disp_valid`` output buffer holds the port's valid low, and one gate
       between the spare inverter that ``disp_ready`` now meets and its port
       buffer holds the lanes' ready low inside the block, so the dispatch register and every internal use of
       the handshake hold. Both gates stand in spare group 3 beside the pins.
     - ``throttle_ready``: ``disp_ready`` dropped at random, with the check
       in every cycle that no two consecutive cycles carry a handshake
   * - T2
     - The spare flops have no reset, so ``throttle`` could come out of
       reset at 1 and throttle a block that decode never configured.
     - minor
     - ``throttle`` takes the write and keep terms of the ``in_order``
       register, which the reset register clears, so it is 0 out of reset.
       ``dispatch_hold`` has no reset of its own. Its next state takes the
       port's valid, which the dispatch reset holds low, so it is 0 in
       reset and whenever ``throttle`` is 0.
     - ``throttle_reset``: four resets with the bit set, after which the
       block must dispatch at the full rate, and a packet that sets the bit
       in the first cycle out of reset. The four-state reset simulation on
       the final netlist (``make throttle-checks``)
   * - T3
     - Collector room assumes that the collector in D1 leaves in every
       cycle, but with the throttle it leaves only in a handshake cycle.
       With the lanes always ready, three warps of independent instructions
       without a destination and every collector busy, the room, select and
       rename terms repeat every four cycles (counted term by term, not
       simulated), and rename cancels every third select. The round-robin
       pointer moves on at every select, so the selects run A, B, C and C
       is cancelled every time. With six warps, two warps starve. The total
       still reads 500 per 1,000 cycles, so an eight-warp workload cannot
       show it.
     - serious
     - Collector room counts the collector in D1 as leaving only in a cycle
       that is not hidden (``d1_valid`` and not the hide term). The term is
       built from the D1 valid bit and the two new registers by a spare
       ``OAI21x1`` and ``INVx2`` of group 28, so it arrives early in the
       select path, and it replaces the D1 valid bit at the two room gates.
     - ``throttle_warps3`` and ``throttle_warps6``: each warp's dispatch
       count in a throttled stream of three and of six warps
   * - T4
     - The release 1.1 proof ties one register, pairs signals by name,
       proves each pair over one cycle without induction and requires equal
       register lists. With only ``throttle`` tied, ``dispatch_hold`` stays
       free, and from a state with it at 1 the patched ``disp_valid`` and
       dispatch enables differ from release 1.1's, so the proof cannot pass.
     - serious
     - The proof ties both new registers to 0. This is sound because the
       next state of ``dispatch_hold`` is 0 whenever ``throttle`` is 0. The
       register lists must differ by exactly ``u_input.throttle`` and
       ``u_collector_control.dispatch_hold``.
     - ``make throttle-rtl-equivalence``, and its self-test, which must
       fail on a copy with a changed collector-room term (``make
       throttle-rtl-equivalence-selftest``)
   * - T5
     - A handshake in the last cycle with ``throttle`` at 1 sets the hold
       register for the next cycle, in which the block should already
       behave as release 2.0, so clearing the bit hides one more cycle.
     - minor
     - The hide term takes ``throttle`` as well as ``dispatch_hold``, so a
       cycle with ``throttle`` at 0 is never hidden.
     - ``throttle_switch``: the bit cleared by a packet accepted in cycle
       t, with and without a handshake in t+1, and a handshake required in
       every cycle from t+2 on with the lanes ready
   * - T6
     - In a hidden cycle ``disp_valid`` is low at the port while the
       dispatch register holds, so the interface's load rule, stated with
       ``disp_valid``, no longer holds at the port.
     - minor
     - The interface states the load rule on the register's own valid bit.
       It also states that ``disp_valid``, once high, stays high until its
       handshake, and that in the hidden cycle after a handshake it is low
       while the next instruction is held and shown again unchanged.
     - the Heathfield-OC interface, section "Dispatch throttle (release
       2.1)", and the bench's port checker, which fails a dispatch output
       that changes during a stall, a ``disp_valid`` that is high in a
       hidden cycle, and two handshakes in consecutive cycles
   * - T7
     - The spare groups hold only inverting gates, one ``BUFx2`` and a tie,
       and ``SDFHx1`` has only an inverted output. Each planned gate
       therefore becomes a ``NAND2x1`` and an ``INVx2``, about 13 um away
       in each direction from the control pins, so a slack planned for a
       single gate in place is too high.
     - minor
     - Each function is planned from the spare stages that it really takes,
       group by group, and the edit is timed with those stages and their
       detours in place. The worst planned setup slack is +74.3 ps, on the
       room paths from the new registers, above the floor of 57.1 ps
       (release 2.0's routed WNS of 89.1 ps less the 32 ps stage margin).
     - the planned slack of the touched paths in the specification, built
       from the real spare stages (``make throttle-paths-plan``)

Compact derivative (release 3.0)
--------------------------------

The release 3.0 plan was reviewed from the requirements, the whole plan, the
released floorplan, utilization-ceiling and stage-margin sections, the
congestion records of runs 04, 09, 22, 29 and 34, the macro sizes and the
flow's floorplan, macro, grid and floorplan-check scripts, with their
arithmetic replayed on the largest legal 2:1 outline under the ceiling. That
was arithmetic, not a layout run. The Heathfield-OC specification, section
"Compact derivative (release 3.0)", holds every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Release 1.0's two sites of padding on every cell add about
       2,300 um2, which over the derivative's free core gives a padded
       density above release 1.0's placement density of 0.60.
     - serious
     - The specification budgets padded area: one site on every cell and two
       more on the cells of the north band, at a placement density of 0.65.
       ``make compact-outline`` prints the padded density against the
       placement density and fails when it is over.
     - ``make compact-outline``, and the first placement of each floorplan
       in its run record
   * - C2
     - The macro band cannot shrink, so the height loss falls on the row
       bands. With release 1.0's band rule the north band's tightest area
       scales to about 127%, and the south band had no figure.
     - serious
     - The specification measures release 1.0's routing demand of each band
       (tightest area, cells and wiring by kind), states the band heights
       with the north band at 27.15 um (at least release 1.0's 26.88 um),
       scales each band's demand to the new outline and moves placement
       room between the bands by padding. Every layout run reports the
       tightest area of each band.
     - ``make compact-bands`` at global route in each layout run
   * - C3
     - The grid script stops when the payload macro's middle is not midway
       between a VSS and a VDD strap, which release 1.0's strap offsets give
       once in 13.5 um.
     - minor
     - The M9 strap offsets are derived from the payload macro's place, with
       pitch and widths kept (``HEATHFIELD_STRAPS_FROM_PAYLOAD``).
     - the derivative's floorplan, its grid check and sign-off's drop
   * - C4
     - Release 1.1's draws covered 216 of 231 windows, and the smaller die
       has fewer windows, so the same count cannot be reached.
     - minor
     - The target is the share, 93.5% of the derivative's windows, with
       those never drawn listed.
     - the derivative's seeded DRC draws (run 39: 183 of 200 windows, 91.5%,
       pending), and the flow's deck on the 17 never drawn
       (``make compact-drc-undrawn``)
   * - C5
     - Release 1.0's floorplan check holds utilization to 46% within 4
       points and the payload macro in the north-east corner.
     - minor
     - The derivative's check holds placed utilization between its starting
       utilization less 4 points and the placed ceiling of 56%, the outline
       2:1 with the core 2.16 um inside the die and whole rows, and the
       payload macro in the region that the specification chooses (the
       north-east region, as in release 1.0).
     - ``make compact-check-floorplan`` and its self-test

Pin-edge clearance (releases 1.2, 3.1 and 2.2)
----------------------------------------------

The plan of the point releases was reviewed from the requirements, the
plan, the grid paragraph of the specification, the release 3.0 run record,
the pending list, the grid and macro scripts, the stand-in DRC script and the
bank macro's abstract, with the geometry worked by hand. The Heathfield-OC
specification, section "Pin-edge clearance (releases 1.2, 3.1 and 2.2)",
holds every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Release 3.1, lane pair 3's bank 0, pin edge at x 165.932 um. Each
       signal pin is a 24 nm M4 square at the edge and each supply row ends
       48 nm inside it, so a pad on the row's end stands 24 nm from the pin
       on its track whatever the access wire does. A 0.15 um strap clearance
       also misstates the zone.
     - serious
     - The access wires are not moved. No stack's M4 pad may end within
       64 nm of a signal pin edge (40 nm from the 24 nm pin), in the edit
       and in the grid script's rule.
     - ``make pin-edge-stacks`` on every release, and the flow's deck on
       every pin-edge window after the fix (``make drcfix-1.2-drc`` and the
       others)
   * - D2
     - The windows checked do not explain where the markers are. Release
       3.0's straps also reach row ends at x 132.808 and 182.308 um, releases
       1.0 to 2.1 have their markers in column 14, where none of release
       1.1's never-drawn windows lies, and the stand-in's default grid of 20
       by 10 is right only for release 3.0.
     - serious
     - The list of affected stacks comes from the geometry on the whole die
       of each release, and the stand-in runs with the die's grid given on
       every window that holds a bank macro's pin edge, before and after.
     - the list and the stand-in before (run 40) and after (runs 41 to 43)
   * - D3
     - Removing whole stacks of release 2.2 from V4 to V8 would change up to
       ten masks, where its base froze M6 to M9 and V5 to V8.
     - serious
     - Only the V4 cut and M4 pad of each listed stack are left out, and
       M1 to M3, M5 to M9 and V1 to V3 and V5 to V8 are frozen in each point
       release.
     - each point release's frozen table in sign-off, and
       ``make drcfix-1.2-masks`` (GDS layers) and the others
   * - D4
     - The plan gave 5 mW and 1 mW for all three, where release 2.1's
       locked limits, which release 2.2 copies, give 5.6 mW and 1.2 mW.
     - serious
     - Each point release's drop is stated at its base's locked macro
       power.
     - the drop before and after in each run record
   * - D5
     - A share of 183 of 200 windows for release 3.1 would lower release
       3.0's 93.5%, release 2.2 inherits release 2.1's clock latency row, so
       its release bars cannot run, and real latch-up markers cannot be
       cleared by a metal-only ECO.
     - serious
     - Release 3.1 keeps the 93.5% target with its ``tool:`` row carried
       forward, release 2.2 ships without release bars, and real latch-up
       markers become pending rows of every release that has them.
     - the pending list and the README; run 40 found the latch-up markers
       false; run 42's further draws reached 189 of release 3.0's windows
       and every window that release 3.1 changes, so the draws' row was
       removed

Release 1.3 (re-implementation with a complete macro grid)
----------------------------------------------------------

The plan of release 1.3 was reviewed from the requirements, the architecture,
the grid script, release 1.1's final DEF and grid log and the two macros'
abstracts. The Heathfield-OC specification, section "Release 1.3: the release
1.1 function with a complete macro grid", holds every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The grid lays the bank macros' M8 straps 0.32 um wide at 2.7 um plus
       multiples of 5.4 um, alternately VSS and VDD, so each of the six
       stackless VDD rows (centres 2.736 um plus multiples of 5.376 um) lies
       under a strap, and three of those straps are VDD. The recorded cause, a
       VSS strap over each row, explains only half, and straps centred on
       rows of their own net would leave rows of both nets without stacks.
     - serious
     - The cause is shown from release 1.1's DEF and grid log and by
       grid-only trials, and no M8 strap lies over any supply row: 0.20 um
       straps in the gaps, centred 0.624 um above each macro's lower edge,
       every 10.752 um per net.
     - ``make respin-macro-rows-grid`` on the grid stage before placement,
       ``make respin-macro-rows`` on the final layout, and its self-test on
       releases 1.1 and 3.0
   * - P2
     - A payload row is 5.888 um long and meets exactly two whole crossings
       of its net, so one M8 strap over it leaves it with none, at the
       block's worst drop point. The macro types' row lattices differ (768 nm
       against 384 nm between nets), and a lattice centred on bank rows can
       land half over a payload row.
     - serious
     - The lattice's 10.752 um pitch is fourteen bank row pitches and seven
       payload periods, and its two offsets lie in row gaps of both macros.
       The specification states that payload rows have no spare crossing.
     - the macro row check on the payload macro (22 rows, two stacks each),
       and the drop at its rails in the plan and the run record

Release 1.3 as built, and release 3.2 (the compact derivative with the complete macro grid)
-------------------------------------------------------------------------------------------

Release 1.3 was read as landed (runs 44 to 46, the grid section, the grid
script, the flow's deck and the technology LEF's M8 rules), together with a
plan of a release 1.3 variant without M8 straps that was not built; its
findings G1 to G5 carry into release 3.2. The plan of release 3.2 was then
reviewed from the requirements, the sections on releases 3.0, 1.2 to 2.2, 1.3
and 3.2, the grid, floorplan-check and flow settings of releases 3.0 and 1.3,
runs 39, 40, 42 and 46, both sign-off configurations and the pending list
(H1). The Heathfield-OC specification, section "Release 3.2: the compact
derivative with the complete macro grid", holds every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - Release 1.3's 0.20 um M8 straps stand 72 nm from the stacks' M8 pads
       (382 to 396 by 40 nm) on the rows either side, and the flow's deck
       flags M8.S.6 (120 nm beside an edge of 120 to 500 nm) 174 times in run
       46's 44 windows. The technology LEF asks 40 nm at these widths, and
       sign-off does not judge M8.S.6.
     - minor
     - Release 1.3 keeps it, listed. Release 3.2 builds both M8 designs on
       its grid stage and chooses no M8 strap over the macros: 0 M8.S.6
       against 274 with straps on the 67 macro windows.
     - ``make compact-respin-plan-stage`` (deck counts by rule for both
       designs), and the deck's count of each M8 rule over every macro
       window of release 3.2 beside releases 1.3 and 3.0 in the run record
   * - G2
     - A release cannot pass by narrowing its frozen table: leaving M9 out
       of a metal-only change's frozen layers hides the M8-to-M9 vias that
       the frozen check counts as M9 changes.
     - serious
     - A new implementation keeps its footprint (``ports``, ``pins``,
       ``pin_order``, ``outline``) in a frozen table from its base's final
       DEF and holds its supply pins with the abstract comparison; a
       metal-only change keeps every layer it claims and carries a
       ``tool:`` row where the check miscounts.
     - the ``[frozen]`` table of ``signoff/heathfield_compact_respin.toml``
       against release 3.0's final DEF, and ``make
       compact-respin-abstract`` with its self-test (M9 straps moved by half
       a pitch fail)
   * - G3
     - The floorplan check requires M8 among the grid layers, so a grid
       without M8 straps (M8 holding only stack pads) fails it on the
       placed and final databases.
     - serious
     - Release 3.2 sets its grid layers to M9 (``HEATHFIELD_GRID_LAYERS``),
       with the reason in the specification.
     - the floorplan check on the grid stage of both designs (each passes
       with its own layers and fails with the other's), on the placed and
       final databases, and its self-test case ``m8_strap``
   * - G4
     - The drop estimate and sign-off feed each net along its M9 straps, and
       the rails and macro rows tie those straps too, so removing the M8
       ties is not expected to move the drop.
     - minor
     - The plan says so, reports the drop per macro for both designs (equal
       to the last digit) and states that the ties' effect is not measured.
     - ``make compact-respin-plan-drop``, and the drop per macro and rail in
       the run record
   * - G5
     - Run 44's record prints "Overflow: 12 tracks on 12 gcell edges" for
       the three-site run beside "routed with no overflow".
     - minor
     - The line is the router's count after its second extra iteration; it
       went on to a third and its final report has no edge over capacity,
       which the flow's congestion check reads. The record now shows both.
     - runs/44-respin-first-layouts.rst, from the run's global-route log
       and ``flow/route_overflow.tcl`` on its reports
   * - H1
     - The plan held every band to 95% of capacity at global route, but
       release 3.0's plan holds the north band to 90%, so a route with the
       north band at 92% would pass the plan and fail release 3.0's bar.
     - serious
     - The bars are release 3.0's: north at most 90%, middle and south at
       most 95%, no gcell edge over capacity.
     - the project check ``compact-respin-band-bars`` on the band report of
       release 3.2's global route, and its self-test (north at 92% and one
       south gcell edge over capacity fail)

Release 3.2 again (the bounded wait, the macro check values, placed equivalence and the flow's layer RC)
--------------------------------------------------------------------------------------------------------

After release 3.2 was signed off, its function was read against the Dispatch
order guarantee of the Heathfield-OC interface (J1 to J3), its constraints
against the macros' typical-only view (J4), its test command against the
requirements on placed netlists (J5) and its layer RC check against the values
that its flow estimated with (J6). J7 and J8 came up in the first layouts of
the fairness netlist. The Heathfield-OC specification, sections "Issue
select", "Rename cancel" and "Release 3.2: the compact derivative with the
complete macro grid", holds every fix, and release 3.2 is laid out again with
all of them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J1
     - Warps 4 to 7 keep 12 loads outstanding and warps 1 to 3 stream, so
       every memory result entry that frees is wanted at once. A load of
       warp 0 is eligible only in the cycles in which one is free, and there
       plain round robin gives the entry to the warp just after the pointer,
       which moves on at every select. The load is never dispatched.
     - serious
     - Issue select serves the warps least recently renamed first, with the
       warp in rename behind every other, and a select that rename cancels
       leaves the order as it was. Releases 1.0 to 3.1 keep the fault.
     - ``starve_memory`` at ``COLLECTORS`` 8 and 5 (fails on the release
       2.1 select), ``make fairness-select-order-proof`` and its self-test
   * - J2
     - Warps 3 to 7 keep all 32 result entries in use with writers whose
       results return after 108 to 132 cycles. A writer of warp 0 waits
       without bound for a result entry in the same way.
     - serious
     - As J1.
     - ``starve_results`` at ``COLLECTORS`` 8 and 5
   * - J3
     - One warp more than there are waiting collectors alternates a writer
       and its reader, so a reader is always ready for each waiting collector
       that frees. A parked reader of warp 0, with its operand back, is never
       eligible in a cycle in which it would win. An instruction selected in
       the cycle before a waiting collector frees also takes it ahead of the
       parked entry selected in the next cycle.
     - serious
     - As J1, and rename parks an instruction that is not parked and must
       wait on a broadcast while a parked entry could be selected (J9).
     - ``starve_waiting`` at ``COLLECTORS`` 8 and 5, and ``starve_park``,
       which fails with the park rule taken out
   * - J4
     - The macros' delays carry the 10% derate of their typical-only view,
       but their setup and hold check values (50 ps) do not, at SS and FF
       in both modes.
     - minor
     - Release 3.2's constraints also derate the check values by 10%, late
       and early, so both read 55 ps. The shared constraints of the other
       releases are unchanged.
     - ``make compact-respin-macro-checks`` in both timers, and its
       self-test on the shared constraints (every value 50 ps fails)
   * - J5
     - The test command proves only the synthesized netlists of releases
       3.2, 3.0 and 1.3 and then places them, although placement edits the
       netlist.
     - minor
     - Each of the three groups proves its placed netlist too.
     - ``compact-respin-eq-placed``, ``compact-eq-placed`` and
       ``respin-eq-placed`` in ``make test``
   * - J6
     - The layer RC check judges values derived again from the final DEF,
       not the values that placement, clock tree and global route repair
       used. On release 3.2's first layout the flow's M7 capacitance was
       10.3% under extraction.
     - serious
     - Each release's check judges its flow's own layer RC and checks that
       the stage logs read it. Release 3.2's set-up takes the routing density
       of its own layout of run 52, which has its outline, bands and netlist
       but for the park rule (J12). Releases 3.0 and 1.3 pass on their own
       values.
     - ``compact-respin-rc-correlation``, ``compact-rc-correlation``,
       ``respin-rc-correlation``, ``compact-respin-flow-layer-rc`` and its
       self-test
   * - J7
     - Global routing of the fairness netlist left 1 to 8 gcell edges over
       capacity in five layouts, every one on M6 over a bank macro within
       a few um of its edge and with free tracks. The macro's obstruction
       covers M1 to M4, so M6 carries every horizontal wire over the macros,
       and release 3.2's stacks block 5 to 8% more M6 there than release
       3.0's.
     - serious
     - Release 3.2 keeps 10% of M6 for detailed routing at global route,
       against 15% on M5 and M7.
     - the flow's congestion check at global route, the band bars, and the
       routed layout's DRC
   * - J8
     - The first layout that routed put the north band's tightest gcell at
       93%, over release 3.0's 90% bar, on the issue buffer's age bits and
       the select's warp order.
     - minor
     - Release 3.2 pads the north band's cells by 3 sites on each side
       instead of 2.
     - ``compact-respin-band-bars``

Release 3.2, the park rule and the select bound
-----------------------------------------------

After the second layout of release 3.2, its park rule and the bound of
Dispatch order were read again against the Writeback port figures and the
warp order of issue select (J9 to J11). J12 came up in the first layout of
the mended netlist. The Heathfield-OC specification, sections "Rename cancel"
and "Issue select", holds the fix and the bound, and release 3.2 is laid out
again with them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J9
     - A load of warp 5 is parked and then held at the memory limit while
       no collector waits on a broadcast. A reader of warp 0 accepted in
       cycle a, whose source's result is at the writeback port in cycle
       n = a+3, is parked in rename because an entry is parked, renamed
       two cycles later and on the dispatch port in n+6, although nothing
       contends with it.
     - serious
     - Rename parks a broadcast wait only while a parked entry could be
       selected but for the waiting limit, counting the collector and
       result entries that rename would take as free.
     - ``park_blocked`` at ``COLLECTORS`` 8 and 5, which fails on the rule of
       release 3.2's second layout (tests/fairness/park_rule_any_parked.sed
       in ``make fairness-bench-selftest``)
   * - J10
     - The documents gave the bound of issue select for one instruction,
       but each rename of another instruction of its warp moves the warp
       behind every other. A writer of warp 0 that waits for a result entry
       while younger instructions of its warp are renamed is passed again
       after each of those renames, so it can wait for more than eight
       cycles with a free entry.
     - minor
     - The bound is stated for a warp, and an instruction's count starts
       again at each rename of another instruction of its warp.
     - ``make fairness-select-order-proof``, which proves the bound for a
       warp
   * - J11
     - A parked instruction with a destination is eligible only in a cycle
       in which a waiting collector and a result entry (for a load, a
       memory result entry) are both free. Traffic that frees the two in
       different cycles, with other warps ready to take each, passes it
       without end. Found by reading the eligibility rules.
     - serious
     - A parked entry keeps the sources that were pending at its rename and
       leaves the park when the bank write of the last of them matches its
       row and bank. With its operands back it needs no waiting collector.
     - ``park_writer`` at ``COLLECTORS`` 8 and 5, which fails on a park kept
       until rename (tests/fairness/park_kept.sed in ``make
       fairness-bench-selftest``)
   * - J12
     - The first layout of the mended netlist, on the set-up of release
       3.0's routing density, left 3 gcell edges over capacity at global
       route (1 after repair), on M4 and M6 inside the east edge of bank 1's
       second macro, where bank read data and buffered select nets cross the
       macro. A trial with the cells between the macro rows padded by one
       more site routed, but put the flow's M5 capacitance 9.4% over
       extraction and the slack correlation at 66.1 ps, over its 58.8 ps bar.
     - minor
     - Release 3.2's technology set-up takes the routing density of its
       layout of run 52, the same outline, bands and netlist but for the
       park rule.
     - the flow's congestion check at global route, ``compact-respin-rc-correlation``,
       ``compact-respin-slack-correlation`` and ``compact-respin-band-bars``
