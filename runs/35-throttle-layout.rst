Throttle layout ECO
===================

The dispatch throttle is built from release 2.0's spare cells on its routed
layout (build/flow/results/asap7/heathfield/grade_938/eco/6_final.def), as
the specification's section on release 2.1 plans it. Release 2.0 was first
built again on this machine from commit 80acf76's flow, which holds no flow
change since run 34. Its picture (``make grade-938-picture``) came out
byte-identical to the committed doc/images/grade_938.png of run 34, but the
final DEFs of run 34 did not survive the machine, so the byte comparison
with run 34 itself could not be made. runs/layout_checksums.txt records the
sums of this build for every later one.

``make grade-938-throttle-layout FLOW_THREADS=8`` plans the edit
(scripts/eco_throttle_plan.py), applies it to release 2.0's routed database,
routes the ECO's nets in a session that holds every other signal net as
special wiring, splices their wiring into the edited DEF and writes the
final database, netlist and GDS. It takes about 30 s, of which the route
takes 7 to 20 s and leaves no violation::

    eco_throttle: 43339 nets held as 1173499 special shapes, 35 nets to route
    eco_throttle: router violations 0, ECO nets without wires 0
    eco_splice: 35 ECO nets spliced from .../grade_938_throttle/6_2_route_held.def, 0 vias added

The route stage was first exercised on a draft of the plan while its
scripts were written. That draft gated the port signals with ``OAI21`` and
``OAI22`` spares fed by both new registers over some 90 um, and placement
estimates put the room path from the throttle register at -74 ps, so it was
never laid out further. Four layouts followed, each judged by
``signoff run signoff/heathfield_938_throttle.toml --only`` with the checks
named below.

===  ===========================================  ======  ====  ===========  ==================================
Run  Plan                                         Spares  Nets  Setup (ps)   Result
===  ===========================================  ======  ====  ===========  ==================================
a    committed plan: ``disp_ready`` meets the     19      36    not run      frozen pass, goals met (36 nets),
     ready gate (``NAND2x1``) directly                                       electrical fail: ``port_buffers``
b    a spare ``BUFx2`` between the port and the   20      37    +54.0        frozen, electrical, slack and
     gate                                                                    clocks pass
c    a spare ``INVx2`` at the port and a          20      37    +75.2        frozen, electrical and slack pass
     ``NOR2x1`` ready gate
d    the throttle register's loads but the room   20      35    +82.6        frozen, electrical and slack pass;
     gate behind the spare ``BUFx2``, both flops                             layout, decks, timing and logic
     together in chain 13                                                    groups pass
===  ===========================================  ======  ====  ===========  ==================================

Layout a met every planned figure, but sign-off found ``disp_ready`` meeting
logic with no buffer between. The flow's own rule is that every switching
port meets a buffer, and the edit had broken it at the one input port that
it touched. Sign-off accepts an inverter there, as it already did at
``disp_valid``, which layout a drives from a spare ``INVx2``.

In layout b the added buffer stage cost the ``disp_ready`` path at least 21 ps
against layout c. That path runs from the port through the three spare
stages and ``disp_ready``'s old ``BUFx3`` port buffer to the enable of the
lanes' dispatch clock gates::

    0.4270    0.7293 ^ input external delay
    0.0310    0.7672 ^ spare_3_buf_10/Y (BUFx2_ASAP7_75t_R)
    0.0177    0.7849 v spare_3_nand2_0/Y (NAND2x1_ASAP7_75t_R)
    0.0231    0.8080 ^ spare_3_inv_4/Y (INVx2_ASAP7_75t_R)
    0.0333    0.8413 ^ input1/Y (BUFx3_ASAP7_75t_SL)
              0.0540   slack (MET)

In layout c the worst path moved to the room term: the throttle register, an
RVT ``SDFHx1`` with only an inverted output, drove five loads, among them
the long wire to its own next-state gate and a scan input some distance
away, and took 137 ps from its clock. Layout d hangs every load but the room
gate on the spare buffer and puts the hold register's scan input next to
it, which brought the worst path back to ``disp_ready``, at +82.6 ps against
+98.2 ps in release 2.0. The plan and the specification were changed to
layout d before any further run.

Layout d against release 2.0
----------------------------

``signoff run signoff/heathfield_938_throttle.toml --only
layout,decks,timing,logic --out build/signoff/throttle-layout1`` on layout d
passed every check that it ran (22 passed, antenna not applicable). The
edited netlist is proved equal to the synthesized patched RTL and matches
the patched RTL itself, and the frozen check finds the base layers, pins,
outline, clock tree (the two new sinks excepted) and every shape on M6 to
M9 and V5 to V8 unchanged::

    PASS  frozen       15 of 15 items passed, 167 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  rtl          6 of 6 items passed, 169 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  drc          3 of 3 items passed, 367 s
    PASS  ir           2 of 2 items passed, 582 s
    SIGNOFF PARTIAL heathfield_938_throttle (not signed off): 22 passed; not applicable: antenna

========================================  ===============  ===============
Figure                                    Release 2.0      Layout d
========================================  ===============  ===============
Setup at SS, func (sign-off)              +98.2 ps         +82.6 ps
Hold at FF, func and shift (sign-off)     +13.6 ps         +13.6 ps
Cells added, removed, moved, resized      -                0, 0, 0, 0
Nets rerouted (planned 35)                -                35
Spares used                               0 of 448         20 of 448
Power of the workload at TT, leakage      111.9 mW, 1.20   111.9 mW, 1.20
                                          mW               mW
Static IR drop                            1.09%            1.09%
Mean clock insertion at SS                276.5 ps         276.7 ps
Port register skew                        11.0 ps          11.0 ps
========================================  ===============  ===============

The unthrottled workload runs through the same gates as release 2.0 with
the throttle off, so its power is unchanged to 0.1 mW.
