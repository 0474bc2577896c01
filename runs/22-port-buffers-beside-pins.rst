Port buffers beside their pins
==============================

The timing views of run 21's layout showed slow edges at some ``disp_ctrl``
pins: 229 ps at SS into 11.5 fF on ``disp_ctrl[25]``, whose port buffer
stood about 125 um from its pin. The flow puts a buffer beside its port only
where it adds one. The buffers that synthesis and the port buffering had
already made are kept, but global placement pulls them towards their logic,
so on the layout of run 21, 62 output buffers stood more than 20 um from
their pins, 46 more than 50 um, all of them ``disp_ctrl``. The long wire
then lay between buffer and pin, where the chip sees its resistance.

flow/port_buffers.tcl now brings a kept buffer back beside its port when it
stands more than 20 um away, before legalization. Placing all 1,209 kept
buffers there, most of which were already within a few um, left 1 gcell
edge over capacity at (140, 95) um at global route, at 6 and at 8 threads,
so only the far ones are moved::

    [INFO FLW-0978] Port buffers: 1209 kept, 97 of them brought back beside their ports, 0 added, all held from repair.
    [INFO FLW-0983] Global routing left no gcell edge over capacity.

==========================================  ================  ================
Figure, 8 threads                           Run 21            This run
==========================================  ================  ================
Output buffer to pin, median                5.2 um            4.7 um
Output buffer to pin, 95th percentile       67.8 um           13.6 um
Output buffer to pin, most                  126.6 um          20.7 um
Outputs over 20 um, over 50 um              62, 46            2, 0
WNS at placement, tree, global route,       119.0, 143.3,     124.2, 130.8,
route (flow's own)                          130.3, 132.0 ps   111.9, 109.1 ps
Global-route overflow                       0                 0
==========================================  ================  ================

The flow's worst path at the route stage is now ``inst_data[74]`` to
``u_input.held[4]``, an input path that counts from the clock arrival of the
register that the budgets reference (402 ps there, against 344 ps at the
capturing flop), not a path through the moved buffers. Run 23 gives
sign-off's figures for this layout.

The worst setup and hold paths of this run were not kept; run 23 gives them
for the same layout.
