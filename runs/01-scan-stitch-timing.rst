Scan stitch at placement
========================

The first placement with the scan chains stitched by location missed setup
in the flow's own constraints by 34 ps. The run used the earlier
``COLLECTORS`` = 8 netlist (33,625 cells, 10,316 registers, 208 clock gates)
on the trial die of 210 um by 105 um, with both corners loaded. Slack is
given in ps at SS.

Two causes were found. The flow's constraints lift the case analysis on
``scan_en``, so that the paths through the scan inputs get hold repair. With
that, the 590 ps input budget of ``scan_en`` became a real path through its
four-level buffer tree into the test enables of the clock gates::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_lane1.g_collector[2].g_slot[1].u_gate.u_cell (rising clock gating-check end-point)
      590.0 input external delay ... 1105.1 data arrival; 1072.4 required; -32.7 slack (VIOLATED)

Because ``scan_en`` is static in both sign-off modes, the flow's constraints
add a false path from that port alone, and the scan input paths stay timed.
The second cause was the chain wire on each flop output, which cost 78 ps on
``u_input.next_tag[22]`` to ``u_input.owed[17]``. The placement step now
repairs setup to its own margin after the design repair.

===================================  ==================  ====================
Run                                  WNS, functional     WNS, flow
                                     constraints         constraints
===================================  ==================  ====================
before the stitch                    132.0               not run
stitched, no fix                     54.2                -34.4
false path and repair at placement   110.4               110.1
===================================  ==================  ====================

The tie cells and nets that the scan swap marks as fixed could not be
removed or disconnected until that mark was cleared. The shift mode was not
timed in this run.
