In-order layout ECO
===================

The in-order debug mode is added to the routed release 1.0 database
(build/flow/results/asap7/heathfield/eco/6_final.odb) by a netlist edit, with
no copy of the patched netlist's cones (design review E1). ``make
in-order-layout`` on commit ba432d5, at 6 threads, took 1 min 54 s, of which
the pin search took about 1.5 min. Two runs gave byte-identical
``6_final.def``, ``6_final.v`` and ``scan_chains.txt``.

scripts/eco_in_order_pins.py finds the edit's pins in the 1.0 final netlist
by their logic function and checks them by random simulation (32,768
patterns) against the patched synthesis; the equivalence proof has the last
word. The new register ``u_input.in_order$_SDFFE_PP0P_`` (SDFHx1) sits
between ``u_input.hash_q[0]`` and ``hash_q[1]`` in chain 14, on their clock
leaf ``clknet_leaf_73`` and their scan enable, so no chain end, ``scan_out``
net or long scan link changed (E3). Its next state is one AOI221 on existing
nets: the two enable terms of the ``warp_enable`` registers, the reset and
the input register's bit 10. One AND2 for each issue-buffer entry gates the
inverted memory bit with the register's inverted output on the ordering term
alone: pin B of an AO21 for entries 0 to 27, pin A1 of an OA21 or OA211 for
28 to 30, and two pins of one gate for entries 15 and 31.

A first trial with one buffer on the register's output lost 58 ps of setup,
because the flop's QN drove 60 um of wire into the select area. A buffer
beside the register and two in the select area, 16 loads each, removed the
loss. Placement moved the new cells at most 1.0 um from their targets with
every 1.0 cell locked. The router left no violation and no antenna fault,
and the timing ECO stage found nothing to repair::

    eco_in_order_pins: entry 0: gate on _36090_/B (the structural choice)
    signoff run signoff/heathfield_in_order.toml --only frozen,goals,slack,placement,routing,antenna -j 6
    PASS  frozen       7 of 7 items passed
    cells_added 37, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 89
    eq-in-order-placed: the checker exited with 0 (EQUIVALENT)
    eq-in-order-final: the checker exited with 0 (EQUIVALENT)
    eq-in-order-selftest: PASS, the first difference is at u_issue_buffer.u_payload.g_32x46.u_macro.ren_in

The 89 rerouted nets are the 76 nets on the new cells (37 new, 39 of release
1.0) and 13 neighbours whose wires the router changed. Filler and decap cells
are not counted by sign-off: 74 were removed or changed and 77 placed.

=============================================  ============  ============
Figure                                         Planned       This run
=============================================  ============  ============
Cells added                                    40            37
Cells removed, moved, resized                  0, 0, 0       0, 0, 0
Nets rerouted                                  150           89
=============================================  ============  ============

=============================================  ============  ============
Figure                                         Run 23 (1.0)  This run
=============================================  ============  ============
Setup at SS, func                              +116.1 ps     +116.3 ps
Hold at FF, func                               +13.4 ps      +13.4 ps
Setup at SS, shift                             +6466.4 ps    +6466.6 ps
Hold at FF, shift                              +13.4 ps      +13.4 ps
Worst select endpoint (``rename_source_row``)  +120.3 ps     +120.3 ps
Worst path through the new cells, SS setup     -             +123.9 ps
New scan links, FF hold                        -             +30.6, +33.3 ps
Cell area (sign-off)                           7,394.7 um2   7,398.4 um2
Wire length                                    399,820 um    400,069 um
=============================================  ============  ============

The largest losses are far from binding: ``u_macro/wdata_in[10]`` fell from
775 to 610 ps and ``entry_seq[18].SI`` from 1009 to 877 ps, because the
input register's bit 10 now also runs 80 um to the new gate.

``[frozen]`` starts from the routed 1.0 database's DEF, since sign-off's
reader refuses the router's database (schema revision 0.139 against 0.129).
The pin search is a random simulation, not a proof, and tries each entry
with the others empty. The repair branch of the timing ECO stage was not
exercised, because nothing needed repair.
