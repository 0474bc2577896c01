First synthesis and the choice of COLLECTORS
=============================================

The first synthesis of the whole design ran at ``COLLECTORS`` = 6 on the first
complete RTL, before the timing changes made ahead of RTL freeze, at SS with LVT and RVT cells, every register
kept, and the functional SDC. It was then repeated at 5, 7 and 8 on the same
RTL to choose the sizing parameter.

==============  ===========  ============  ==========  ============
``COLLECTORS``  Cells        Logic cells   Registers   Area (um2)
==============  ===========  ============  ==========  ============
5               26,709       26,643        7,646       6,644.0
6               28,667       28,649        8,534       7,108.5
7               31,739       31,710        9,424       7,606.6
8               33,625       33,542        10,316      n/a
==============  ===========  ============  ==========  ============

No legal value reaches 50,000 logic cells. One collector costs about 2,000
cells, close to the plan's 2,300, but the front end and the alias table came
out far smaller than the plan assumed. The value nearest 50,000 is 8, so
``COLLECTORS`` was set to 8, and nothing was added to reach a size.

At 6, the synthesized netlist timed with ideal clocks and no wire load gave
a setup WNS of -75.6 ps (TNS -503 ps), on the broadcast tag into the bank
macros' write enables, where an ``INVx1`` drove 41 fF::

    func setup_wns_ps -75.6
    func setup_tns_ps -503.1
    func hold_wns_ps -20.6

The hold figure comes from input ports with a minimum delay of 0 straight into
their port registers, which the clock tree mends. The same netlist placed with
timing-driven global placement on the 210 x 105 um die met setup at SS with
+143.5 ps and filled 39.8% of the core. Without timing-driven placement it
missed by 308 ps (TNS -38.9 ns), so timing-driven placement stays on.

Synthesis was not repeated at 8 for timing in this run. The utilization check
of the floorplan failed at 39.8% against 46%, which the larger ``COLLECTORS``
then brought to 45.7%.
