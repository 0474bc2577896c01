Heathfield-OC integration
=========================

Heathfield-OC is one flat hard block in ASAP7, placed once in each sub-core
of the GPU, so four shader cores of four sub-cores hold 16 copies. Each copy
runs on its own shader clock input at 850 MHz (1176 ps), takes decoded
instructions on its north edge, and sends operands to the eight execution
lanes and takes their results on its south edge. The behaviour at
the ports is given in the Heathfield-OC interface document, and the design
in the Heathfield-OC specification.

Every figure below names the run in runs/ that produced it. Figures that
come from a layout run stand in tables so that they can be replaced after
the next run. The register-file macros have a typical timing view only, so
every timing, power and drop figure that includes them is an estimate.

Outline and placement
---------------------

===================  ==========================================================
Item                 Value
===================  ==========================================================
Outline              209.52 um by 104.76 um, 21,949 um2, origin at the
                     south-west corner
Core                 2.16 um inside the outline on every side, 372 rows of
                     0.27 um
Signal layers        M1 to M7
Supply grid          M1 and M2 rails, M8 straps over the macros, M9
                     straps over the whole core
Pins                 M5 on the north and south edges, M4 on the west and
                     east edges, M9 straps for the supplies
===================  ==========================================================

The block keeps its standard cells, macros and supply grid inside the core,
so no cell of the block lies within 2.16 um of the outline, and no south pin
lies within 1.0 um of a corner. The block needs no halo of its own, and a
chip cell can abut the outline. Leave room outside each pin edge for the
routes that reach the pins: every signal pin is drawn on the outline,
0.096 um deep, and is reached from outside on its own layer.

You can place a copy in any orientation that keeps the layer directions, so
R0, MY, MX and R180 (N, FN, FS and S in DEF). Rotations by 90 degrees are
not allowed, because the edge pins would then lie on layers running the
wrong way and the M9 supply straps would run horizontally.

A mirrored copy reverses the order of the pins along each mirrored edge:

* MY (mirror about the vertical axis) puts lane 7 at the west end of the
  south edge with ``wb_data[255]`` westmost, reverses the bit order within
  every 32-bit group and the control group, moves the instruction group to
  the east half of the north edge, and swaps the scan sides, so ``scan_in``
  is on the east edge and ``scan_out`` on the west edge. The M5 pins of a
  copy in MY fall half a track pitch (0.024 um) away from the tracks that
  they occupy in R0, because the block's M5 tracks start a quarter pitch
  (0.012 um) from its west edge and so do not map onto themselves. If the
  chip continues the block's M5 tracks (offset 0.012 um, pitch
  0.048 um), offset the x origin of every MY or R180 copy by 0.024 um from
  the grid that you use for R0 copies.
* MX (mirror about the horizontal axis) swaps the north and south edges,
  keeps the order along each of them, and puts ``scan_in[0]`` and
  ``scan_out[0]`` at the top of the side edges. The M4 tracks of the side
  pins are unchanged.

Pins
----

The pins are placed by flow/pins.tcl. Every signal pin is a rectangle on
the outline, 0.024 um wide and 0.096 um deep, centred on a track of its
layer. Positions are pin centres in R0, measured on the routed DEF of the
layout of run 23 (commit 15cf4a9).

South edge
~~~~~~~~~~

The south edge carries 1,091 pins on M5. Read from the west, lane 0 comes
first with ``disp_a[31:0]``, ``disp_b[31:0]``, ``disp_c[31:0]`` and
``wb_data[31:0]`` (bit 0 of each group westmost), then lane 1 with bits 63
to 32 of each bus, and so on to lane 3. The control group follows, in the
order ``disp_valid``, ``disp_ready``, ``disp_ctrl[0]`` to ``disp_ctrl[58]``,
``wb_valid``, ``wb_tag[0]`` to ``wb_tag[4]``. Lanes 4 to 7 come last. The
pins are spread evenly over the 4,323 M5 tracks that lie more than 1.0 um
from the corners, so neighbouring pins are four tracks (0.192 um) apart, or
three tracks (0.144 um) at 40 places.

.. list-table::
   :header-rows: 1
   :widths: 30 25 22 23

   * - Group
     - First pin, x (um)
     - Last pin, x (um)
     - Span (um)
   * - Lane 0
     - ``disp_a[0]``, 1.068
     - ``wb_data[31]``, 25.260
     - 24.19
   * - Lane 1
     - ``disp_a[32]``, 25.452
     - ``wb_data[63]``, 49.596
     - 24.14
   * - Lane 2
     - ``disp_a[64]``, 49.788
     - ``wb_data[95]``, 73.932
     - 24.14
   * - Lane 3
     - ``disp_a[96]``, 74.124
     - ``wb_data[127]``, 98.268
     - 24.14
   * - Control group
     - ``disp_valid``, 98.460
     - ``wb_tag[4]``, 111.036
     - 12.58
   * - Lane 4
     - ``disp_a[128]``, 111.228
     - ``wb_data[159]``, 135.372
     - 24.14
   * - Lane 5
     - ``disp_a[160]``, 135.564
     - ``wb_data[191]``, 159.708
     - 24.14
   * - Lane 6
     - ``disp_a[192]``, 159.900
     - ``wb_data[223]``, 184.044
     - 24.14
   * - Lane 7
     - ``disp_a[224]``, 184.236
     - ``wb_data[255]``, 208.428
     - 24.19

Within a lane, each 32-bit group spans about 5.9 um, and the next group
starts one pin step after the last bit of the previous one.

North edge
~~~~~~~~~~

The north edge carries 90 pins on M5, on every fourth track (0.192 um
apart) within each group.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group, in order from the west
     - First pin, x (um)
     - Last pin, x (um)
   * - ``inst_data[0]`` to ``inst_data[74]``, ``inst_valid``,
       ``inst_ready``, ``credit_return[0]`` to ``credit_return[7]``
     - 44.220
     - 60.348
   * - ``clk``, ``scan_clk``
     - 104.556
     - 104.748
   * - ``rst_n``, ``scan_mode``, ``scan_en``
     - 108.444
     - 108.828

The instruction group is centred on a quarter of the width, and the clock
pins on the middle.

West and east edges
~~~~~~~~~~~~~~~~~~~

``scan_in[i]`` is on the west edge and ``scan_out[i]`` on the east edge, on
M4, both at the middle of the i-th of 16 horizontal bands, so each pair
shares a y position. ``scan_in[0]`` and ``scan_out[0]`` are at
y = 3.228 um and ``scan_in[15]`` and ``scan_out[15]`` at y = 101.484 um,
6.528 or 6.576 um apart.

Power
-----

The supply pins are vertical M9 straps over the whole core, alternating VSS
and VDD. The block has no other supply pin.

=======================  ==================================================
Item                     Value
=======================  ==================================================
Strap width              0.49 um
Pitch                    3.0 um for each net, 1.5 um between a VSS and the
                         next VDD strap
VSS straps               69, centres at x = 2.548 um + n x 3.0 um, n = 0
                         to 68 (last at 206.548 um)
VDD straps               68, centres at x = 4.048 um + n x 3.0 um, n = 0
                         to 67 (last at 205.048 um)
Length                   about y = 2.15 um to 102.61 um, the height of the
                         core
=======================  ==================================================

The grid is built by flow/pdn.tcl and the positions are measured on the
routed DEF of the layout of run 23 (commit 15cf4a9). In a copy placed in MY
the first VSS strap is at x = 2.972 um and the first VDD strap at 4.472 um.

The chip's grid must connect to every strap of each net, with vias from the
layer above M9 or at the ends of the straps, because the block's drop was
analysed with every strap held at the supply. Within the block, M8 straps
over the macros tie the M9 straps together, and via stacks take the supply
down to the M1 and M2 rails and to the macros' M4 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 40 22 18 20

   * - Figure
     - Value
     - Limit
     - Run, commit
   * - Static drop, VDD
     - 0.96%
     - 2%
     - 23, 15cf4a9
   * - Static drop, worst rail (VSS)
     - 0.98%, 6.8 mV
     - 2%
     - 23, 15cf4a9
   * - Power of the workload at TT
     - 101.2 mW
     -
     - 23, 15cf4a9

The drop is the block's own, from its straps to its cells, with 5 mW in
each bank macro and 1 mW in the payload macro as the specification assumes.
The drop of the chip's grid up to the straps adds to it, so the chip must
keep its own share to what its total budget leaves after the block's 2%.
With the macros' power assumed and their timing view typical, both figures
are estimates.

Clocks
------

``clk`` reaches every register and macro through one clock mux and then
one tree of 743 buffers (measured on the layout of run 23). The mux stands
at x = 93.1 um, y = 40.0 um, where the clock tree builder moved it, so
``clk`` and ``scan_clk`` run about 63 um inside the block before it. The insertion delays are counted from
the ``clk`` pin to the register clock pins, midway between the early and
late arrival, on the routed layout with extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ps)
     - SS
     - FF
     - Run
   * - Register insertion delay, least, mean, most
     - 363.7, 371.2, 387.9
     - 191.3, 197.7, 205.6
     - layout of 23
   * - Macro clock pins, least to most
     - 383.1 to 399.3
     - 202.9 to 211.4
     - layout of 23
   * - Spread over all registers
     - 24.2
     - 14.3
     - layout of 23
   * - Port registers (1,406), largest offset from the mean
     - 2.5
     - 3.1
     - layout of 23

These figures are read from the flow's routed timing report of the layout
of run 23 (build/flow/reports/asap7/heathfield/base/stage_route.txt). The
sign-off command's clock check judges the same tree on its own extraction:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Sign-off clock figure
     - Value
     - Limit
     - Run, commit
   * - Mean clock arrival at the registers, SS and FF
     - 374.9 ps, 200.1 ps
     -
     - 23, 15cf4a9
   * - Latency (``scan_clk`` at SS), skew
     - 400 ps, 24.2 ps
     -
     - 23, 15cf4a9
   * - Skew of the port registers
     - 9.8 ps
     - 30 ps
     - 23, 15cf4a9
   * - Clock pin slew at TT
     - 31.5 ps
     - 60 ps
     - 23, 15cf4a9

Every port budget counts from the mean clock arrival at the block's
registers, and the registers at the ports lie within a few picoseconds of
that mean. Balance the chip's tree so that the registers that drive and
take the block's ports are clocked at the block's mean arrival, which is
the arrival at the ``clk`` pin plus the mean insertion delay above. In
practice, let your tree builder treat the ``clk`` pin of each copy as a
sink with that insertion delay, so the pin is reached earlier than the
chip's own registers by that amount. The insertion delay changes from
371 ps at SS to 198 ps at FF, while the chip's registers change by their
own tree's ratio, so check hold at FF on the chip's paths into the block,
whose minimum input delay is 0.

Scan clock and clock mux
~~~~~~~~~~~~~~~~~~~~~~~~

``scan_clk`` is the shift clock, 10 ns, on its own pin next to ``clk``. The
clock mux is an AND-OR cell that passes ``clk`` while ``scan_mode`` is low
and ``scan_clk`` while it is high, and it is not glitch-free. Change
``scan_mode`` only while both ``clk`` and ``scan_clk`` are stopped low, to
avoid a short pulse on the whole tree. ``scan_mode`` is static in both
modes, and is timed as a constant.

Reset
-----

``rst_n`` is synchronous and active low. It is captured in a register next
to its pin, and the block is in reset one cycle after ``rst_n`` is sampled
low, until one cycle after it is sampled high. Hold ``rst_n`` low for at
least two cycles of a running ``clk``. A reset discards every instruction
in the block, so decode and the lanes must be reset by the same signal.

During reset ``inst_ready``, ``disp_valid`` and ``credit_return`` are low,
and ``wb_valid`` is ignored. In the first cycle out of reset ``inst_ready``
is high, so a packet offered then is accepted, decode holds four credits
for each warp, every warp is enabled and hash function 0 is selected. The
other outputs carry data and are not reset. The Reset section of the
interface document gives the cycles.

Scan
----

The block has 16 scan chains of 10,628 flops in all. Each chain takes the
flops of one horizontal band, chain 0 in the south, and its order follows
the clock leaves (run 17). Chain i runs from ``scan_in[i]``
to ``scan_out[i]``. The chains shift on ``scan_clk`` with ``scan_mode`` and
``scan_en`` both high, and ``scan_en`` also opens every clock gate.

=========================  ======  ==========================================
Chains                     Flops   ``scan_out`` shows
=========================  ======  ==========================================
0 to 2, 4 to 6, 8 to 10,   664     the ``scan_in`` bit of 663 shifts earlier
12 to 14
3, 7, 11, 15               665     the ``scan_in`` bit of 664 shifts earlier,
                                   inverted
=========================  ======  ==========================================

The lengths are those of the layout of run 23. ``make layout`` writes the
order of every chain, with the flops' names and the inversions before each,
to build/flow/results/asap7/heathfield/base/scan_chains.txt, and
``make scan-shift`` shifts a pattern through all 16 chains of the routed
netlist. Your pattern generator must take the flop order and the
inversions from that file, because the chains are stitched after
placement.

Port budgets
------------

Each input delay is the part of the period that the chip may use, from the
mean clock arrival at the block's registers, before the data reaches the
pin. Each output delay is the time that the chip needs after the pin. The
minimum delays are 0, so the chip's paths must hold their data until the
block's mean clock arrival. The budgets assume that each input is driven by
``BUFx2_ASAP7_75t_R`` and that each output drives 10 fF. Every port other
than the clocks and the static test controls meets one buffer next to its
pin and nothing else.

===============  =======================================  =======  =======
Mode             Ports                                    Input    Output
===============  =======================================  =======  =======
``func``         ``wb_valid``, ``wb_tag``, ``wb_data``    590 ps
``func``         ``inst_valid``, ``inst_data``,           530 ps   530 ps
                 ``inst_ready``
``func``         ``disp_ready``, ``disp_valid``,          470 ps   470 ps
                 ``disp_a``, ``disp_b``, ``disp_c``,
                 ``disp_ctrl``
``func``         ``credit_return``                                 530 ps
``func``         ``rst_n``, ``scan_en``, ``scan_mode``,   590 ps   530 ps
                 ``scan_in``, ``scan_out``
``shift``        every port but ``scan_clk``              3.0 ns   3.0 ns
===============  =======================================  =======  =======

In ``func`` the clock is ``clk`` with ``scan_mode`` and ``scan_en`` held
at 0, and in ``shift`` it is ``scan_clk`` with both held at 1. Both modes
use 35 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and
wires and 10% on the macros. If your driver, wire or load differs, time the
paths with the block's Liberty view, which leaves the driver to you.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Timing figure
     - Value
     - Run, commit
   * - Setup slack at SS, ``func``
     - +116.1 ps
     - 23, 15cf4a9
   * - Hold slack at FF
     - +13.4 ps
     - 23, 15cf4a9
   * - Setup and hold slack, ``shift``
     - +6466.4 ps, +13.4 ps
     - 23, 15cf4a9

Hand-off views
--------------

You build every view from the final routed database with::

    make views

The views are written to build/views. The source database and its GDS are
the make variables ``VIEWS_DATABASE`` and ``VIEWS_GDS``, which default to the
flow's ``6_final.odb`` and ``6_final.gds``, so a later database (an ECO, for
example) is taken with ``make views VIEWS_DATABASE=... VIEWS_GDS=...``.

Files
~~~~~

==============================  ==============================================
File                            Contents
==============================  ==============================================
``heathfield.gds``              the merged layout with the standard cells; the
                                two register-file macros are empty cells,
                                because the PDK has no layout for them
``heathfield.lef``              the abstract: pins, supply straps and
                                obstructions
``heathfield_ss.lib``,          late timing views at SS (0.63 V, 100 C), TT
``_tt.lib``, ``_ff.lib``        (0.70 V, 25 C) and FF (0.77 V, 0 C), in the
                                functional mode
``heathfield_ss_early.lib``,    early timing views of the same corners
``_tt_early.lib``,
``_ff_early.lib``
``heathfield.v``                the netlist without supply pins, and without
                                fill, decap and tap cells
``heathfield_pg.v``             the netlist with supply pins and every cell
``heathfield_ss.spef``,         the extracted parasitics of each corner
``_tt.spef``, ``_ff.spef``
``heathfield_func.sdc``,        the block's constraints of each mode
``heathfield_shift.sdc``
``heathfield_shift_ss.lib``,    late and early timing views of the shift mode
``_ss_early.lib``,              at SS and FF (release 1.1, written for the
``_ff.lib``, ``_ff_early.lib``  databases of both releases)
==============================  ==============================================

Abstract
~~~~~~~~

The abstract has the signal pins where the database has them: M5 on the
north and south edges and M4 on the west (``scan_in``) and east
(``scan_out``) edges. ``VDD`` and ``VSS`` are pins with ``USE POWER`` and
``USE GROUND``, one shape for each M9 strap (68 and 69). M1 to M8 are
obstructed over the whole die, because the block's own grid runs on M8. M9
is left free, so that your grid can land on the straps. ``make views``
compares every pin shape of the abstract with the database and fails on a
difference.

Timing views
~~~~~~~~~~~~

Each corner has a late view for the maximum analysis and an early view
(``_early``) for the minimum analysis. Read the early view as the minimum
library of its corner (``read_liberty -min`` in OpenSTA, for example), so
that hold at the block's outputs is timed on the early arcs. Both views of a
corner are written in one session that has only that corner loaded, from
the functional mode (``scan_mode`` and ``scan_en`` low), and they differ
only in their clock-to-output arcs.

The views are nominal. The derates, the clock uncertainty, the port drivers
and the output load are taken out of the mode before the views are
written, so you must apply your own derates and clock uncertainty to the
block's arcs. The setup and hold arcs are single values, which hold for a
20 ps transition at every input pin (``VIEWS_PORT_SLEW``).

Each clock-to-output arc is a table of the load at the pin, from 1.44 fF to
92.16 fF, and each value is the block's own arrival at the pin with that
load and the extracted wires, late in the late view and early in the early
view. The tables therefore include the wire from each output's port buffer
to its pin, and the output pins carry no capacitance of their own. This
wire is short, because the flow places every port buffer that stands more
than 20 um from its pin back beside it. On the layout of run 23 the output
buffers stand 4.7 um from their pins at the median, 13.6 um at the 95th
percentile and 20.7 um at most. At SS the delay rises by 2.2 ps per fF
(median of the 36 outputs driven by ``BUFx3_ASAP7_75t_R``, rising edge,
11.52 fF to 46.08 fF), which is what the buffer with its wire lumped at its
pin gave on the layout of run 13. There, 49 of the ``disp_ctrl`` buffers
stood 41 um to 133 um from their pins, and the delay rose by 2.7 ps per fF.

``scan_clk``, ``scan_mode`` and ``scan_en`` carry no arc in these views.
Release 1.0 as made from commit 15cf4a9 has no timing view of the shift mode,
so its shift paths must be timed with the netlist, the SPEF and
``heathfield_shift.sdc``. From release 1.1 on, ``make views`` also writes
shift-mode views for either database, as the Release 1.1 section describes.

``make liberty-check`` holds every arc of both views of each corner to the
block's own timing at that corner, in the timer that sign-off uses. Each
output is timed at two loads (11.52 fF and 46.08 fF, the table indices
nearest 10 and 46 fF), and the view is read there as a timer reads it, with
the pin's own capacitance added to the load. An arc passes within 2 ps or
1%, whichever is more. The check also requires the early view to equal the
late one in every other arc. On the layout of run 23, every setup, hold,
late and early arc of both views agreed with the block within 0.01 ps at
all three corners.

The clock-to-output tables are taken from the same timing that the check
repeats, so for them the check confirms that the tables were written and
are read at the right loads, and not a separate model of the block.

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mode files are the block's own constraints as sign-off reads them, with
two changes so that they stand alone. The budgets count from one register
clock pin, which sign-off finds near the mean clock arrival when it reads
the file, and which is written out by name. ``set_propagated_clock`` follows
each clock. Read them with ``heathfield.v`` and a SPEF of the same corner.

The PDK's extraction rules have a single model, so the three SPEF files
hold the same parasitics.

Open items
----------

The sign-off command passes on the clean rebuild of run 23 (commit 15cf4a9),
every check that the project runs beside it passes, and ``signoff/pending``
is empty, so the block is signed off. These weaknesses and estimates remain,
and your own analysis of the chip must allow for them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Weakness or estimate
     - What it means for you
   * - The register-file macros have a typical timing view only
     - Every timing, power and drop figure that includes them is an
       estimate.
   * - The design rules are checked on 47 of the die's 231 windows
     - A violation in a window that was not drawn would not be seen.
   * - LVS traces the metal and vias of the GDS to the cells' pins and
       extracts no device, because the PDK has no LVS deck, and the macros
       have no layout
     - The connections of the macros are checked at their abstract pins
       only.
   * - Equivalence with the RTL is proven in the functional mode only, with
       ``scan_en`` low and ``scan_out`` left out
     - The shift mode is simulated by ``make scan-shift`` on the final
       netlist, and not proven.
   * - The clock mux is not glitch-free
     - Change ``scan_mode`` only while both ``clk`` and ``scan_clk`` are
       stopped.
   * - The timing views are nominal, with no derate or clock uncertainty,
       and their clock-to-output tables come from the block's own timing
     - Apply your own derates and uncertainty. The Liberty check confirms
       that the tables are written and read correctly, and does not check
       them against a separate model.
   * - Release 1.0 as made from commit 15cf4a9 has no timing view of the
       shift mode
     - Time the shift paths with the netlist, the SPEF and
       ``heathfield_shift.sdc``, or with the shift-mode views that release
       1.1 adds for both releases.

Release 1.1
-----------

Release 1.1 adds the in-order debug mode, in which every warp dispatches in
program order, for compiler and chip bring-up. Bit 10 of a configuration
packet sets and clears it. The Heathfield-OC interface document gives the bit,
its register, its timing and the guarantee at the ports, and the
Heathfield-OC specification, section "In-order debug mode (release 1.1)",
gives the design. Release 1.1 is made as an ECO on the routed layout of
release 1.0 (``make eco-in-order``), and its figures are given in the run
record of release 1.1.

Change for decode
~~~~~~~~~~~~~~~~~

Release 1.0 ignores bit 10 of a configuration packet, and release 1.1 reads
it. Drive bit 10 to 0 in every configuration packet unless you want the
in-order debug mode. A decode built to the interface of release 1.0 may send
any value there, and a 1 then makes every warp dispatch in program order, at
a rate for which no target is set. Bits 73:11 stay ignored. A packet that
changes only bit 10 leaves the input register at once, with no drain, and a
reset turns the mode off.

What stays the same
~~~~~~~~~~~~~~~~~~~

The ports, the pins and their positions, the outline, the macros and the
supply grid of release 1.1 are those of release 1.0, so the outline, pin and
power tables of this document hold for both releases. The other figures of
this document are those of release 1.0. A copy of release 1.1 can take the
place of a copy of release 1.0 without any change to the chip's floorplan,
routing or grid, but you must time the chip again with the views of release
1.1. The port budgets, the modes and their constraints are unchanged. Every
release 1.0 cell keeps its place. The edit adds one scan flop with one gate at
its input, one gate for each issue buffer entry and a few buffers, and the
clock tree gains only the new flop's clock pin on an existing leaf.

One scan chain is one flop longer. Take the flop order and the inversions of
release 1.1 from its own chain record,
build/flow/results/asap7/heathfield/in_order/scan_chains.txt, which
``make eco-in-order`` writes, because the record of release 1.0 does not fit
the layout of release 1.1.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

You build the views of release 1.1 from its final routed database with::

    make in-order-views

The views are written to build/in_order/views, and they are the same set of
files, with the same names, as those of release 1.0 in build/views, the
shift-mode views included. ``make in-order-liberty-check`` holds the timing
views of release 1.1 to the block's own timing, as ``make liberty-check``
does for release 1.0. Because the file names are the same, keep the views of
the two releases in separate folders.

Shift-mode timing views
~~~~~~~~~~~~~~~~~~~~~~~

The shift-mode views let you time the chip's scan paths into ``scan_in`` and
out of ``scan_out`` against the block. ``make views`` and ``make
in-order-views`` write them for their own database, at SS and FF, each corner
as a late view and an early view (the ``heathfield_shift_*.lib`` files of the
table in Files). They are written from ``heathfield_shift.sdc`` in the same
way as the functional views are written from ``heathfield_func.sdc``, one
corner a session, with the derates, the clock uncertainty, the port drivers
and the output load taken out. Their clock is ``scan_clk``. ``scan_mode`` and
``scan_en`` are held at 1 by the mode's case analysis and carry no arc. Read
each early view as the minimum library of its corner, as for the functional
views, and apply your own derates and clock uncertainty. Their library name
differs from that of the functional views. ``make liberty-check`` holds every
arc of the shift-mode views to the block's own timing in the shift mode at
that corner, as it does for the functional views.

The functional inputs (``inst_data``, ``wb_*``, ``disp_ready``, ``rst_n``)
also carry setup and hold arcs to ``scan_clk`` in these views, because the
kit's scan flops check D whatever SE is. You can disable them in your shift
analysis. With SE held at 1, the timer passes no rising edge through the
kit's ICG cells, whose falling clock arc is conditional, so every register
behind a clock gate would go untimed. The shift-mode views, and the Liberty
check of them, are therefore written from run-time copies of the kit's
sequential libraries with that condition removed. Time the shift mode with
the same change.

938 MHz speed grade (release 2.0)
---------------------------------

Release 2.0 is the block for the GPU's faster bin, whose shader clock runs
at 937.5 MHz, timed at a 1066 ps period. It has the function of release 1.1
and is built again from synthesis to GDS at that clock, in the footprint of
release 1.0, so it can take the place of a copy of release 1.0 or 1.1 in
any of the 16 places. ``make grade-938`` builds it, and the specification's
section on the 938 MHz speed grade gives the design. The register-file
macros still have a typical timing view only, so every figure below that
includes them is an estimate.

What stays the same
~~~~~~~~~~~~~~~~~~~

These items are those of release 1.0, and the tables of this document hold
for them:

* the die (209.52 um by 104.76 um) and the core, inset 2.16 um
* every signal pin shape and the pin order on every edge
* the M8 and M9 straps, with their width, pitch and offsets, and so the
  supply pins of the abstract
* the places of the nine macros
* the ports and the modes

The grade's sign-off compares the ports, pins, pin order and outline with
the final layout of release 1.0, and ``make grade-938-abstract`` compares
its abstract with that of release 1.0, supply pins included. On the layout
of run 32 both were equal: 1,213 signal pins, and 68 VDD and 69 VSS straps
on M9 at a 3.0 um pitch, 0.49 um wide. Your floorplan, the routing over
the block and the supply vias therefore need no change.

The rule of release 1.1 for decode holds. Drive bit 10 of every
configuration packet to 0 unless you want the in-order debug mode.

What changes
~~~~~~~~~~~~

The timing is new. The cells, the clock tree and the clock-to-output arcs
differ from those of release 1.0, so you must time the chip again with the
grade's views and rebalance the chip's clock tree to the grade's insertion
delay, which is about 95 ps shorter at SS than that of release 1.0. Time
decode and the execution lanes against the grade's views at its period.

The scan chains are stitched again on the grade's placement. Take the flop
order and the inversions from the grade's own chain record,
build/flow/results/asap7/heathfield/grade_938/scan_chains.txt, because
neither the record of release 1.0 nor that of release 1.1 fits it. The
grade also holds 448 spare cells, in 32 groups named ``spare_G_KIND_N``,
with their inputs tied low and their outputs open. They are on no chain and
no clock tree, and a later metal-only fix takes its gates from them.

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

You build the grade's views from its final routed database with::

    make grade-938-views

The views are written to build/grade_938/views, with the same file names as
those of release 1.0, so keep the releases in separate folders. They hold
the functional mode at SS, TT and FF and the shift mode at SS and FF, each
as a late and an early view, and are written and read as the Hand-off views
section describes. ``make grade-938-liberty-check`` holds every arc to the
grade's own timing.

Port budgets
~~~~~~~~~~~~

Each budget is that of release 1.0 scaled to the grade's period, as the
specification's section on the 938 MHz speed grade derives. Every budget
still counts from the mean clock arrival at the block's registers, with
the same driver, load, uncertainty and derates as before.

===============  =======================================  =======  =======
Mode             Ports                                    Input    Output
===============  =======================================  =======  =======
``func``         ``wb_valid``, ``wb_tag``, ``wb_data``    535 ps
``func``         ``inst_valid``, ``inst_data``,           481 ps   481 ps
                 ``inst_ready``
``func``         ``disp_ready``, ``disp_valid``,          427 ps   427 ps
                 ``disp_a``, ``disp_b``, ``disp_c``,
                 ``disp_ctrl``
``func``         ``credit_return``                                 481 ps
``func``         ``rst_n``, ``scan_en``, ``scan_mode``,   535 ps   481 ps
                 ``scan_in``, ``scan_out``
``shift``        every port but ``scan_clk``              3.0 ns   3.0 ns
===============  =======================================  =======  =======

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

``clk`` enters through a buffer beside its pin and the clock mux, which are
fixed below the clock pins, and then a two-buffer trunk to the middle of
the registers, below which the tree is built. The insertion delays are
counted from the ``clk`` pin, as for release 1.0, on the routed layout with
extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - FF
     - Run
   * - Register insertion delay, least, mean, most
     - 268.2, 276.5, 287.4
     - 156.9, 166.4, 176.9
     - layout of 34
   * - Macro clock pins, least to most
     - 292.1 to 299.9
     - 171.5 to 180.3
     - layout of 34
   * - Spread over all registers
     - 19.2
     - 20.0
     - layout of 34
   * - Port registers (1,407), largest offset from the mean
     - 10.7
     - 10.3
     - layout of 34
   * - Register insertion delay of release 1.0, mean
     - 371.2
     - 197.7
     - layout of 23

These figures are read from the flow's routed timing report
(build/flow/reports/asap7/heathfield/grade_938/stage_route.txt). Let your
tree builder treat the ``clk`` pin of each grade copy as a sink with the
grade's mean insertion delay, 276.5 ps at SS and 166.4 ps at FF. A tree
balanced for release 1.0 would clock the grade's registers about 95 ps
early at SS and 31 ps early at FF, which takes that time from decode's
input budget and moves the hold of the outputs at the lanes. The sign-off
command's clock check of the same tree on its own extraction gives:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Sign-off clock figure
     - Value
     - Limit
     - Run
   * - Mean clock arrival at the registers, SS and FF
     - 276.7 ps, 167.1 ps
     -
     - 32
   * - Skew of the port registers, SS
     - 11.0 ps
     - 53.3 ps
     - 32
   * - Clock pin slew at TT
     - 37.5 ps
     - 60 ps
     - 32

Timing, power and drop
~~~~~~~~~~~~~~~~~~~~~~

The drop is analysed with 5.6 mW in each bank macro and 1.2 mW in the
payload macro, the specification's figures scaled to the grade's clock. The
power is that of the workload run at 1066 ps. Both rest on the macros'
assumed power and typical timing view, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0, run 32
     - Release 1.0, run 23
     - Limit
   * - Setup slack at SS, ``func``
     - +98.2 ps
     - +116.1 ps
     -
   * - Hold slack at FF
     - +13.6 ps
     - +13.4 ps
     -
   * - Power of the workload at TT
     - 111.9 mW
     - 101.2 mW
     -
   * - Leakage at TT
     - 1.20 mW
     - 1.17 mW
     -
   * - Static drop, VDD
     - 1.07%
     - 0.96%
     - 2%
   * - Static drop, VSS
     - 1.09%, 7.6 mV
     - 0.98%, 6.8 mV
     - 2%

The worst drop on both rails lies at the payload macro. As for release 1.0,
the chip's own grid must keep its share of the drop to what its budget
leaves after the block's.

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The open items of release 1.0 hold for the grade too. In addition, the
clock latency below the last common point of launch and capture on the
1,000 worst setup paths is 169.2 ps on the routed layout of run 34,
against a target of 150 ps, and stands in the pending list. Its cost on
the worst paths is the derate on the excess, and the setup slack above
includes it. The grade is signed off only when the sign-off command passes
at its level with that list empty.

Dispatch throttle (release 2.1)
-------------------------------

Release 2.1 adds a dispatch throttle to release 2.0, so that firmware can
cap each sub-core's dispatch rate, and with it the block's current, at boot
or around a workload. Bit 11 of a configuration packet sets and clears it.
The Heathfield-OC interface document gives the bit, its register, its
timing and the rule at the dispatch port, and the Heathfield-OC
specification, section "Dispatch throttle (release 2.1)", gives the design.
Release 2.1 is a metal-only ECO on the routed layout of release 2.0, built
from its spare cells (``make eco-throttle``).

Change for decode
~~~~~~~~~~~~~~~~~

Releases 1.0 to 2.0 ignore bit 11 of a configuration packet, and release
2.1 reads it. Drive bit 11 to 0 in every configuration packet unless you
want the throttle. A decode built to an earlier interface may send any
value there, and a 1 then limits dispatch to one instruction in two cycles.
Bits 73:12 stay ignored, and the rule for bit 10 holds. A packet that
changes only bit 11 leaves the input register at once, with no drain, and a
reset turns the throttle off.

The lanes need no change. The dispatch port keeps its valid/ready rule, and
while the bit is 1, ``disp_valid`` is low in the cycle after each handshake.

What stays the same
~~~~~~~~~~~~~~~~~~~

These items are those of release 2.0:

* the die, the core, every signal pin shape and the pin order on every
  edge
* the supply pins and the M8 and M9 grid
* the places of the nine macros and of every cell, since the edit adds,
  removes, moves and resizes none
* the base layers, since the edit uses only spare cells
* the clock tree, except for two new sinks on leaf
  ``clknet_leaf_91_clock_trunk_net_1``
* every shape on M6 to M9 and on the vias above M5, so the chip's routing
  over the block is unaffected
* the ports, the modes and the port budgets

Only the masks of M1 to M5 and V1 to V4 are made again. The sign-off of
release 2.1 holds its base layers, pins, pin order, outline, clock tree and
the layers M6 to M9 with their vias to those of the final layout of release
2.0.

Sign-off measures the registers' mean insertion delay at 276.7 ps at SS
and 167.1 ps at FF on the routed layout of release 2.1 (run 36), within the
figures of release 2.0 in Clock insertion delay, so keep balancing the
chip's tree to those. The open
items of release 2.0 hold for release 2.1 too.

What changes
~~~~~~~~~~~~

The two dispatch handshake pins meet new cells. ``disp_ready`` now meets a
spare ``INVx2`` of spare group 3, about 9 um from its pin, in place of its
``BUFx3`` port buffer, which now stands behind the throttle's ready gate.
``disp_valid`` is driven by a spare ``INVx2`` of the same group in place of
its ``BUFx2`` output buffer. The input load of ``disp_ready`` and the drive
of ``disp_valid`` are therefore those of these inverters, and the views of
release 2.1 carry them. Both paths stay within the port budgets of release
2.0, with the planned slack that the specification gives.

The two new flops join leaf ``clknet_leaf_91_clock_trunk_net_1``, which now
clocks 35 registers in place of 33. Its load grows by 6.5 fF, of which
0.9 fF are the two clock pins and the rest the rerouted leaf wire, and the
latency spread over its registers is 1.9 ps at SS, against 2.3 ps for
release 2.0 timed the same way (run 36).

Scan chain 13 is two flops longer. Take the flop order and the inversions
of release 2.1 from its own chain record,
build/flow/results/asap7/heathfield/grade_938_throttle/scan_chains.txt,
which ``make eco-throttle`` writes, because the record of release 2.0 does
not fit it. The edit uses 20 of the 448 spare cells, and the others stay
tied, so a later metal-only fix can still take its gates from them.

The workload power at TT is 107.1 mW with the throttle on and 111.9 mW with
it off (run 36), against release 2.0's figure in Timing, power and drop. It rests
on the macros' assumed power and typical timing view, so it is an estimate.

Views of release 2.1
~~~~~~~~~~~~~~~~~~~~

You build the views of release 2.1 from its final routed database with::

    make throttle-views

The views are written to build/grade_938_throttle/views, with the same file names as
those of release 1.0, so keep the releases in separate folders. They hold
the same modes and corners as the views of release 2.0 and are written and
read as the Hand-off views section describes. ``make
throttle-liberty-check`` holds every arc to the block's own timing. Time
the chip again with these views, because the arcs of ``disp_ready`` and
``disp_valid`` differ from those of release 2.0.

Compact derivative (release 3.0)
--------------------------------

Release 3.0 has the function of release 2.1 at 850 MHz (1176 ps) in a
smaller outline, for chips whose 16 copies of the block must cost less
area. It is built again from synthesis to GDS with release 1.0's
constraints, so its port budgets, driver, load and uncertainties are those
of release 1.0, and it can take the place of a release 1.0 or 1.1 copy only
after your floorplan makes room for its new footprint and pin positions.
``make compact`` builds it, and the specification's section on the compact
derivative gives the design. The register-file macros still have a typical
timing view only, so every figure below that includes them is an estimate.

Footprint
~~~~~~~~~

===========================  ==========================  ==========================
Item                         Release 3.0                 Release 1.0
===========================  ==========================  ==========================
Die                          192.78 um by 96.39 um,      209.52 um by 104.76 um,
                             18,582 um2                  21,949 um2
Core                         inset 2.16 um, 341 rows     inset 2.16 um, 372 rows
South edge (M5)              1,091 pins from x 1.068 to  1,091 pins from x 1.068 to
                             191.724 um                  208.428 um
North edge (M5)              90 pins from x 39.996 to    90 pins from x 44.220 to
                             100.476 um                  108.828 um
West and east edges (M4)     16 pins each from y 2.988   16 pins each from y 3.228
                             to 93.372 um                to 101.484 um
Supply pins (M9)             63 VDD and 63 VSS straps,   68 VDD and 69 VSS straps,
                             0.49 um wide, 3.0 um pitch  0.49 um wide, 3.0 um pitch
===========================  ==========================  ==========================

Every edge holds the same signal pins in the same order as release 1.0
(``make compact-abstract`` compares the abstracts), re-spaced over the
shorter edges by the same pin script, so each pin has a new position. Take
the positions from the derivative's abstract, build/compact/views/heathfield.lef.
The M9 straps keep release 1.0's width and pitch, but their offsets follow
the payload macro's place: the VSS straps lie at x 1.648 um plus multiples of
3.0 um from the core's west edge (x 3.808 um in the die) and the VDD straps
1.5 um from them, so a chip grid that was aligned to release 1.0's straps
must be aligned again. The bank macros stand from y 32.40 um and the payload
macro in the north-east corner.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The clock tree is built as release 2.0's, from a buffer beside the ``clk``
pin, the clock mux and a two-buffer trunk to the middle of the registers.
The figures are read from the flow's routed timing report
(build/flow/reports/asap7/heathfield/compact/stage_route.txt) and the
sign-off command's clock check.

==============================================  ===================  ===================
Figure (ps)                                     SS                   FF
==============================================  ===================  ===================
Register insertion delay, least, mean, most     267.0, 274.8, 281.7  155.8, 162.8, 169.8
Macro clock pins, least to most                 298.7 to 307.1       173.0 to 181.7
Spread over all registers                       14.7                 14.0
Port registers (1,406), largest offset from     6.9                  6.9
the mean
Sign-off's mean clock arrival at the registers  274.6                163.1
Sign-off's skew of the port registers           6.9 (limit 58.8)     6.9
==============================================  ===================  ===================

Let your tree builder treat the ``clk`` pin of each copy as a sink with a
mean insertion delay of 274.8 ps at SS and 162.8 ps at FF, about 96 ps at
SS shorter than release 1.0's 371.2 ps.

Timing, power and drop
~~~~~~~~~~~~~~~~~~~~~~

===================================  ===============  ===============  =====
Figure                               Release 3.0      Release 1.0,     Limit
                                                      run 23
===================================  ===============  ===============  =====
Setup slack at SS, ``func``          +145.9 ps        +116.1 ps
Hold slack at FF                     +10.7 ps         +13.4 ps
Power of the workload at TT          100.4 mW         101.2 mW
Leakage at TT                        1.17 mW          1.17 mW
Static drop, VDD                     0.96%, 6.7 mV    0.96%
Static drop, VSS                     0.98%, 6.8 mV    0.98%, 6.8 mV    2%
===================================  ===============  ===============  =====

The worst drop on both rails lies at the payload macro, as in release 1.0.

Views of release 3.0
~~~~~~~~~~~~~~~~~~~~

You build the derivative's views from its final routed database with::

    make compact-views

They are written to build/compact/views with the file names of release 1.0:
the functional mode at SS, TT and FF and the shift mode at SS and FF, each
as a late and an early view, the abstract, the netlists, the SPEF of each
corner and the mode constraints. ``make compact-liberty-check`` holds every
arc to the derivative's own timing. The scan chains are stitched again on
the derivative's placement: take the flop order and the inversions from
build/flow/results/asap7/heathfield/compact/scan_chains.txt. The derivative
holds release 2.0's 448 spare cells in 32 groups, named ``spare_G_KIND_N``.
The rules of releases 1.1 and 2.1 for decode hold: drive bits 10 and 11 of
every configuration packet to 0 unless you want the in-order debug mode or
the dispatch throttle.

Open items of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's seeded DRC draws never reached 17 windows over the
macros in release 3.0. The flow's DRC deck on those windows finds M4 spacing
markers (M4.S.2, 24 nm against 40 nm) where a supply strap's via stack meets
the pin-access wires of lane pair 3's bank 0 macro, and releases 1.0 to 2.1
hold the same kind at lane pair 2's bank 1 macro. Release 3.1 fixes them
for release 3.0, release 1.2 for release 1.1 and release 2.2 for release
2.1 (next section). Do not take the GDS of releases 1.0 to 3.0 as it is.

Point releases 1.2, 3.1 and 2.2 (M4 spacing at the macros' pin edges)
---------------------------------------------------------------------

Releases 1.2, 3.1 and 2.2 fix the M4 spacing markers at the bank macros'
pin edges in the released layouts of releases 1.1, 3.0 and 2.1. Each is a
metal-only ECO on its base's routed layout: it leaves out the V4 cut and the
M4 pad of each supply via stack whose pad ends within 64 nm of a macro's
signal pin edge, and in release 3.1 also of each stack whose M4 pad is cut
short to a shape that breaks the width rule M4.W.3. The stacks keep their
vias from M5 up. The Heathfield-OC specification, section "Pin-edge
clearance (releases 1.2, 3.1 and 2.2)", gives the cause and the list, and
the run records of runs 41 to 43 give the figures.

Which release supersedes which
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  =========================  =======================================
Point        Supersedes                 What changes in its hand-off views
release
===========  =========================  =======================================
1.2          1.1 (and 1.0)              the GDS; the SPEF of each corner in 2
                                        capacitance values (run 41)
3.1          3.0                        the GDS; the SPEF of each corner in 9
                                        capacitance values (run 42)
2.2          2.1 (and 2.0)              the GDS alone (run 43)
===========  =========================  =======================================

Each point release's views were compared file by file with its base's views,
both written from a clean checkout: the abstract, every timing view of both
modes, both netlists and both mode constraints are byte-identical, and the
SPEF differs only in a few capacitance values of releases 1.2 and 3.1, each
by at most 5 parts per million. Take the point release's GDS
in place of its base's; its other views may stand as they are.

A copy of a point release takes the place of a copy of its base with no
change to your floorplan, routing, grid, timing or constraints. The function,
bench, ports, pins and their shapes, outline, cells, placement, clock tree,
signal wiring and scan chains are the base's. Only the M4 and V4 masks
change, and only over the changed macros: lane pair 2's bank 1 macro in
releases 1.2 and 2.2 (44 VSS stacks at its west pin edge), and lane pair 3's
bank 0 and bank 1 macros in release 3.1 (44 VSS stacks at the bank 0 east
pin edge and 38 VDD stacks over bank 1). The abstract is unchanged, since it
obstructs M1 to M8 over the whole die and its M9 supply pins are untouched.
The block's static drop stays at its base's figure, with its worst point at
the payload macro. The rules for decode of releases 1.1 and 2.1 hold.

Build a point release with ``make drcfix-1.2``, ``make drcfix-3.1`` or
``make drcfix-2.2``. Each builds its base, the ECO, the views in
build/drcfix/1.2/views (3.1, 2.2), the base's project checks and the
sign-off. The final layout lies in build/flow/results/asap7/heathfield/
``in_order_drcfix``, ``compact_drcfix`` and ``grade_938_throttle_drcfix``.
Take the scan chain record of the base (the point release's folder holds a
copy as scan_chains.txt).

Open items of the point releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's frozen check counts each left-out M4-to-M5 via as a
change on M5, because a via carries an M5 enclosure, although the M5 pad of
the stack's M5-to-M6 via covers it and the M5 mask does not change. The
project's mask comparison finds only M4 and V4 changed. This item stands in
the pending list with a reason that starts with ``tool:``, so none of the
three point releases is signed off in full, and their release bars were not
run. Release 2.2 also carries release 2.1's clock latency item. Six VDD supply rows of each bank macro
meet no via stack from the grid in every release and rely on the macro's
own joining of its supply pin, as before.

Release 1.3 (release 1.1 with a complete macro grid)
----------------------------------------------------

Release 1.3 replaces release 1.1 (and release 1.2) with a new layout of the
same function. The Heathfield-OC specification, section "Release 1.3: the
release 1.1 function with a complete macro grid", gives the macro grid, and
run 46 gives every figure below.

What stays as release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The function, the bench and the rule for decode are release 1.1's: drive bit
10 of the configuration packet to 0 unless you want the in-order mode. The
die (209.52 um by 104.76 um), the core, every signal pin shape, the pin order
and the M9 supply straps are release 1.0's, so your floorplan, your routing
over the block and your supply vias to its M9 straps in all 16 places stay
as they are. The abstract equals release 1.1's, its M9 supply pins included
(``make respin-abstract``). The constraints are release 1.0's.

What changes
~~~~~~~~~~~~

Every mask is new: cells, placement, clock tree, signal wiring, scan chains
and grid. Take every view of release 1.3 (build/in_order_respin/views) and
its scan chain record (build/flow/results/asap7/heathfield/in_order_respin/
scan_chains.txt); none of release 1.1's views applies. The block now holds
448 spare cells in 32 groups, every cell within 25 um of a group, with their
inputs tied, for later metal-only ECOs.

The clock tree is release 2.0's plan at 1176 ps, from a buffer beside the
``clk`` pin, the clock mux and a trunk to the middle of the registers, so its
insertion delay is about 92 ps shorter than release 1.1's.

==============================================  ===================  ===================
Figure (ps)                                     SS                   FF
==============================================  ===================  ===================
Register insertion delay, least, mean, most     267.8, 275.6, 283.6  155.2, 164.4, 170.3
Macro clock pins, least to most                 294.6 to 302.8       173.2 to 179.8
Spread over all registers                       15.8                 15.2
Port registers (1,409), largest offset from     7.8                  6.1
the mean
Sign-off's mean clock arrival at the registers  275.3                164.5
Sign-off's skew of the port registers           7.2 (limit 58.8)     7.2
==============================================  ===================  ===================

Let your tree builder treat the ``clk`` pin of each copy as a sink with a
mean insertion delay of 275.6 ps at SS and 164.4 ps at FF, against release
1.1's 367.6 ps at SS (measured by the same script in run 46).

===================================  ===============  ===============  =====
Figure                               Release 1.3      Release 1.1,     Limit
                                                      run 29
===================================  ===============  ===============  =====
Setup slack at SS, ``func``          +117.1 ps        +116.3 ps
Hold slack at FF                     +12.7 ps         +13.4 ps
Power of the workload at TT          100.4 mW         101.2 mW
Leakage at TT                        1.17 mW          1.17 mW
Static drop                          0.98%, 6.83 mV   0.98%, 6.8 mV    2%
===================================  ===============  ===============  =====

The worst drop on both rails still lies at the payload macro. The bank
macros' VDD rails drop about half as much as in release 1.1, since every
supply row now meets at least two stacks of its own net.

Release 3.2 (the compact derivative with the complete macro grid)
-----------------------------------------------------------------

Release 3.2 replaces release 3.0 (and release 3.1) with a new layout of the
same function, whose issue select also meets the bounded wait of the
Heathfield-OC interface (Dispatch order). The Heathfield-OC specification,
section "Release 3.2: the compact derivative with the complete macro grid",
gives the macro grid and the other changes, and run 55 gives every figure
below.

What stays as release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, packets and rules for decode are release 2.1's: drive bits 10 and
11 of every configuration packet to 0 unless you want the in-order debug mode
or the dispatch throttle. Only the order and cycle of dispatch change for
instructions that contend for a collector, a waiting collector or a result
entry, within the guarantees of Dispatch order. An instruction parked at the
waiting limit no longer waits for a waiting collector once the results that
it found pending are written back. An instruction that nothing
contends with is dispatched in the cycle that release 3.0 gives, such as n+3
and n+5 after a result (Writeback port). The die (192.78 um by 96.39
um), the core, every signal pin shape, the pin order and the M9 supply
straps (VSS at x 1.648 um plus multiples of 3.0 um from the core's west
edge, VDD 1.5 um from them) are release 3.0's, so a floorplan, routing over
the block and supply vias made for release 3.0 in all 16 places stay as they
are. The abstract equals release 3.0's, its M9 supply pins included (``make
compact-respin-abstract``). The port budgets and clocks of the constraints
are release 1.0's; constraints/compact_respin also raises the macros' setup
and hold check values by 10%, which changes no port budget.

What changes
~~~~~~~~~~~~

Every mask is new: cells, placement, clock tree, signal wiring, scan chains
and grid. Take every view of release 3.2 (build/compact_respin/views) and its
scan chain record (build/flow/results/asap7/heathfield/compact_respin/
scan_chains.txt); none of release 3.0's views applies. The block holds 448
spare cells in 32 groups, as release 3.0 does, but at new places. Over the
macros the grid has no M8 strap; M8 there holds only the pads of the via
stacks. The abstract still obstructs M1 to M8 over the whole block, so
nothing changes for routing above it.

The clock tree is built as release 3.0's, and its mean insertion delay is
0.2 ps longer:

==============================================  ===================  ===================
Figure (ps)                                     SS                   FF
==============================================  ===================  ===================
Register insertion delay, least, mean, most     268.1, 275.0, 302.7  155.0, 163.7, 177.7
Macro clock pins, least to most                 296.9 to 302.7       174.2 to 177.7
Port registers (1,407), spread                  13.4                 15.2
Sign-off's mean clock arrival at the registers  274.8                164.0
Sign-off's skew of the port registers           6.7 (limit 58.8)     8.8 (limit 58.8)
==============================================  ===================  ===================

Let your tree builder treat the ``clk`` pin of each copy as a sink with a
mean insertion delay of 275.0 ps at SS and 163.7 ps at FF, against release
3.0's 274.8 ps and 162.8 ps.

===================================  ===============  ===============  =====
Figure                               Release 3.2      Release 3.0,     Limit
                                                      run 39
===================================  ===============  ===============  =====
Setup slack at SS, ``func``          +132.7 ps        +145.9 ps
Hold slack at FF                     +13.9 ps         +10.7 ps
Power of the workload at TT          100.8 mW         100.4 mW
Leakage at TT                        1.17 mW          1.17 mW
Static drop                          0.976%, 6.83 mV  0.98%, 6.8 mV    2%
===================================  ===============  ===============  =====

The worst drop on both rails still lies at the payload macro. The bank
macros' VDD rails drop about half as much as in release 3.0 in the router's
estimate, since every supply row now meets at least two stacks of its own
net.
