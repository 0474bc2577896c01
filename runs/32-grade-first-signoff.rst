First grade sign-off
====================

This run took the routed grade layout, after its ECO stage, through the
sign-off command at the grade's level (signoff/heathfield_938.toml), after
a trial of the spare cells on the placed layout. It needed two fixes of net
names before the whole sign-off ran.

Spare cells
-----------

The spare cells were first tried on the placed DEF with
``signoff run signoff/heathfield_938.toml --only structure,equiv,rtl``.
Equivalence and the RTL checks passed with the spares and no setting of
their own, and the structure check failed on ``nets with drivers that can
fight: scan_out[0]``.

The stitch of run 30 had given port ``scan_out[0]`` a split net named
``scan_out_chain_0``, while port ``scan_out[15]`` stayed on the shared net,
which was still named ``scan_out[0]``. A Verilog netlist joins a net to the
port of the same name, so the buffers of chains 0 and 15 both drove port
``scan_out[0]``. A split net now takes its port's name. The spares need
nothing in the configuration: a spare gate drives no net, so nothing reads
its output, and the spare flops' clocks are tied low.

Trunk net names
---------------

The first whole sign-off stopped with errors in rtl, structure, crossings,
equiv, frozen, power, ir and gatesim, because the netlist reader refused
cell ``clock_trunk_0``: a net had the same name, and a Verilog netlist holds
cells and nets in one name space. The parasitics check failed on the nets
``clock_trunk_0`` and ``clock_trunk_1`` for the same reason. The trunk's
nets are now named ``clock_trunk_net_K``.

Second whole sign-off
---------------------

The second whole sign-off took 11 min 59 s. 29 checks passed and only the
record failed, because runs/signoff.csv holds no row for the grade until a
run with ``--record``. Items of its report
(build/signoff/grade_938/report.json), as check and item, status and
text::

    record/run            error  runs/signoff.csv has no row for heathfield_938: run once with --record, and commit it
    frozen/ports          pass   0 changes
    frozen/pins           pass   0 changes
    frozen/pin_order      pass   0 changes
    frozen/outline        pass   0 changes
    slack/setup/func/SS   pass   0.098248 ns (at least 0), inst_data[74] to u_input.held[2]$_SDFF_PP1_/D
    slack/hold/func/FF    pass   0.013626 ns (at least 0), u_collector_control.slot_row[93]$_DFFE_PP_/QN to u_collector_control.slot_row[98]$_DFFE_PP_/SI
    power/total           pass   111.9 mW on the run test=workload, mode func, corner TT
    power/period/clk      pass   the workload test=workload runs clk at 1.066 ns, and the mode func signs it off at 1.066 ns
    ir/drop/VDD           pass   1.0694 % (at most 2), 7.49 mV at u_issue_buffer.u_payload.g_32x46.u_macro (204.298, 92.784)
    ir/drop/VSS           pass   1.0913 % (at most 2), 7.64 mV at u_issue_buffer.u_payload.g_32x46.u_macro (204.298, 92.016)

The ``frozen`` table compares the ports, pins, pin order and outline with
release 1.0's final DEF. The DRC deck ran on its fixed draw of 47 of the
231 windows, with no judged marker. LVS passed.

=======================================  ==================  ==================
Figure                                   Run 23 (1.0)        This run (2.0)
=======================================  ==================  ==================
Period                                   1176 ps             1066 ps
Setup, SS, ``func``                      +116.1 ps           +98.2 ps
Hold, FF, ``func`` and shift             +13.4 ps            +13.6 ps
Synthesized cells, placed cells          33,759, 41,796      33,982, 42,807
Sign-off's cell area                     7,394.7 um2         7,478.3 um2
Wire length                              399,820 um          405,865 um
Timed endpoints                          46,030              46,034
Mean clock arrival at SS, skew, port     374.9, 24.2,        276.7, 21.0,
skew                                     9.8 ps              11.0 ps
Clock pin slew at TT                     31.5 ps             37.5 ps
Power of the workload at TT              101.16 mW           111.86 mW
Leakage, clock, macros                   1.168, 3.59,        1.198, 3.29,
                                         84.45 mW            93.80 mW
Static drop, VDD and VSS                 0.957%, 0.977%      1.069%, 1.091%
Judged DRC markers, stock markers        0, 47,894           0, 47,309
``dispatch_per_kcycle``                  1000                1000
=======================================  ==================  ==================

The power and the drop of this run are taken at 1066 ps, with 5.6 mW in
each bank macro and 1.2 mW in the payload macro, and rest on the macros'
typical view and assumed power, so they are estimates. The workload power
rose by 10.6% at a clock 10.3% faster, and the clock power fell with the
shorter tree.

Worst paths, as ``python3 scripts/worst_paths.py`` reads the sign-off's
reports::

    func/SS/setup.rpt
    +98.2 ps  inst_data[74] -> u_input.held[2]$_SDFF_PP1_
        data 381.8 ps in 11 stages, skew -47.4 ps, largest 83.2 ps at _53074_/Y (OR4x2_ASAP7_75t_R)
    +101.3 ps  u_alias_table.broadcast_onehot[10]$_SDFF_PP0_ -> u_select.rename_memory$_DFFE_PP_
        data 882.8 ps in 21 stages, skew -52.6 ps, largest 114.2 ps at u_alias_table.broadcast_onehot[10]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    +103.0 ps  u_select.rename_warp[2]$_DFFE_PP_ -> u_select.rename_source[11]$_DFFE_PP_
        data 893.2 ps in 26 stages, skew -43.5 ps, largest 74.1 ps at u_select.rename_warp[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    func/FF/hold.rpt
    +13.6 ps  u_collector_control.slot_row[93]$_DFFE_PP_ -> u_collector_control.slot_row[98]$_DFFE_PP_
        data 30.8 ps in 1 stages, skew +28.6 ps, largest 30.7 ps at u_collector_control.slot_row[93]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    +14.3 ps  u_collector_control.slot_row[140]$_DFFE_PP_ -> u_collector_control.slot_row[137]$_DFFE_PP_
        data 30.6 ps in 1 stages, skew +27.6 ps, largest 30.5 ps at u_collector_control.slot_row[140]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    +14.5 ps  u_collector_control.slot_row[96]$_DFFE_PP_ -> u_collector_control.slot_row[88]$_DFFE_PP_
        data 30.4 ps in 1 stages, skew +27.3 ps, largest 30.3 ps at u_collector_control.slot_row[96]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)

Run 31 breaks the setup paths down into clock, data and setup.

Project checks on this layout
-----------------------------

The project's own checks then ran on the same layout (``make
grade-938-views grade-938-liberty-check grade-938-checks
grade-938-clock-targets grade-938-spare-spacing grade-938-abstract``, 6
threads). Every one passed but the clock targets, which missed only the
latency below the common point:

=========================================  ==================================
Check                                      Result
=========================================  ==================================
Floorplan and scan targets, placed, final  pass; utilization 46.4% and 48.2%,
                                           ceiling 51%
Stage margins (53, 43, 32 ps)              pass; 88.9, 91.6, 87.7 ps, route
                                           89.1 ps
Scan shift, 16 chains                      pass, 0 misses
Four-state reset, RTL, synthesized, final  pass, 119 cycles
SLVT share, synthesized, placed, final     pass; 0.38% final
Layer RC, M2 to M7                         pass; R within 1.1%, C within 6.2%
Slack correlation (53.3 ps)                pass; largest 33.8 ps, median
                                           13.8 ps
Placed netlist against the RTL             equal, spares present
Liberty check, func and shift views        pass; 9,672 arcs a view, 0 misses
Clock targets                              mean 276.5 ps, port spread
                                           17.5 ps, below common 169.2 ps
                                           (miss, target 150 ps)
Spare cells                                pass; 448, 1.05%, 20.9 um
Abstract against release 1.0's             pass
=========================================  ==================================

Not run or not passed
---------------------

The record check failed, as it must before the first run with
``--record``, so the grade is not signed off by this run, and the release
bars were not run. The DRC deck covered 47 of the 231 windows only.
