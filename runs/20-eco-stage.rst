ECO stage on the routed database
================================

The flow now ends with an ECO stage, ``make eco``, on the routed database.
It extracts the routed wires with the kit's rules, which serve SS and FF
alike, or reads sign-off's parasitics of the same database when
``HEATHFIELD_ECO_SPEF_DIR`` names them, and times the functional and shift
modes with their own constraints at SS and FF. Only when a scene misses
setup, hold, slew or capacitance does it repair, with the global route's
setup margin (35 ps) and the flow's hold margin (15 ps). New and resized
cells are legalized with every other cell locked, the wires of nets whose
pins changed are destroyed and routed again incrementally, and the fillers go
back in. Its database, DEF, netlist, SDC and GDS are the final views of the
flow variant ``eco``, which sign-off, the views and the checks read. With
nothing to repair it copies the routed views unchanged.

This run used the layout of run 13, rebuilt at 4 threads. The stage read
13.2 ps of hold at FF and 145.8 ps of setup at SS (sign-off: 13.0 and
151.7 ps), found nothing to repair, and all five views were equal byte for
byte to the routed ones.

Planted miss
------------

To show a repair, the stage ran on a copy with its hold bar raised to 20 ps
(``make eco HEATHFIELD_ECO_HOLD_MARGIN=20``). It padded 1,981 endpoints with
2,652 buffers (2,320 ``BUFx2``, 332 ``BUFx4``), resized 331 cells, moved
none, and routed 5,966 nets again, from 118 router violations to 0, in
30 s (45 s with the GDS merge)::

    eco: to repair: fast hold 13.18 ps; shift_fast hold 13.18 ps
    eco: cells 2652 added, 0 removed, 331 resized, 0 moved, 2645 reconnected; 5966 nets to route again
    eco: router violations 0
    figures: cell_area_um2=7670.3 period_ns=1.176 setup_slack_ns=0.15023 hold_slack_ns=0.019493

=========================  ===============  ===============
Figure, sign-off           Routed layout    ECO, 20 ps bar
=========================  ===============  ===============
Hold at FF                 13.0 ps          19.5 ps
Setup at SS                151.7 ps         150.2 ps
Hold at SS                 39.0 ps          49.4 ps
Cell area                  7,467.3 um2      7,670.3 um2
Router violations          0                0
=========================  ===============  ===============

On the repaired copy sign-off passed placement, routing, drc, lvs, equiv,
rtl, gatesim, slack, clocks, electrical, grid, ir and power, and the scan
shift passed on all 16 chains. The stage's own extraction read hold at FF
0.6 ps better than sign-off, since sign-off sets its own via resistances
before it extracts. The stage failed, as it should, on a damaged database
(FLW-0990), a missing or stale parasitics corner (FLW-0992, FLW-0993), and a
setup bar of 400 ps or a planted 60 ps slew limit that it could not meet
(FLW-0994).

Weaknesses
----------

Every ECO that repairs anything also pads hold at FF up to the flow's 15 ps
margin, so a small repair can add many hold buffers. The margins apply in
every scene, so setup is also held at FF and hold at SS. The router's
fallback for a pin without access (destroy every signal wire and route
again from the global routes) was never needed and is not tested. The
whole sign-off was not run on the repaired copy.

Worst paths of the repaired copy, from sign-off's reports by
``make worst-paths``::

    setup, func, SS
    +150.2 ps  inst_data[74] -> u_input.held[11]   data 380.0 ps in 11 stages, skew -50.6 ps
    +154.4 ps  inst_data[74] -> u_input.held[16]   data 376.0 ps in 10 stages, skew -50.6 ps
    +155.0 ps  inst_data[74] -> u_input.held[19]   data 375.2 ps in 10 stages, skew -50.3 ps
    hold, func, FF
    +19.5 ps  u_alias_table.broadcast_onehot[9] -> broadcast_onehot[2]   scan link, skew +26.4 ps
    +19.7 ps  u_lane2.dispatch_data[75] -> dispatch_data[82]             scan link, skew +26.9 ps
    +19.8 ps  u_alias_table.broadcast_onehot[19] -> broadcast_onehot[20] scan link, skew +27.1 ps

The input paths are dominated by the 50 ps by which the capturing flops'
clock arrives before the mean arrival that the port budgets count from,
and the hold paths by the skew between clock leaves on scan links.
