Grade clock tree trial
======================

The grade's first tree, a four-stage trunk, gave 342.7 ps of mean insertion
delay routed (run 30), over the 300 ps target. Before the targets were
taken into closure, this run built a set of trees on the placed database of
the grade's release layout, each from the same placement, and measured each
after the tree with placement estimates (``make grade-938-clock-targets``
at SS). Release 1.0's routed layout of run 29 was measured by the same
script for comparison. The trees differ in their trunk, skew limit,
clusters and clock cells, as the table names them.

=============================================  ==========  =======  =========
Tree                                           Mean        Port     Below
                                               insertion   spread   common
=============================================  ==========  =======  =========
Release 1.0, routed (run 29's layout)          367.6 ps    15.2 ps  272.9 ps
Four-stage trunk, 25 ps skew                   309.5 ps    7.0 ps   184.6 ps
Two-stage trunk, 25 ps skew                    292.0 ps    6.4 ps   181.4 ps
Two-stage trunk, 45 ps skew (chosen)           272.4 ps    17.5 ps  162.7 ps
The same with clusters of 48 sinks             275.8 ps    13.2 ps  163.4 ps
Clusters of 64, ``BUFx24`` at the root         282.8 ps    15.6 ps  164.8 ps
Drives of 6 and up, ``BUFx16f`` at the leaves  283.5 ps    8.7 ps   165.2 ps
Two trunk branches, one for each half          312.5 ps    10.3 ps  210.8 ps
Four trunk branches, one for each quarter      311.2 ps    9.5 ps   206.6 ps
Target                                         300 ps      30 ps    150 ps
=============================================  ==========  =======  =========

The last column is the clock latency below the last common point of launch
and capture on the 1,000 worst setup paths. On release 1.0 that point is
the tree's first buffer, about 135 ps after the pin.

Where the latency goes
----------------------

The clock path of the chosen tree at SS to an input-stage register adds up
as follows: the ``clk`` pin 10.0 ps, the tree builder's buffer on the pin
net 24.2 ps, the entry buffer 16.8 ps, the mux 37.9 ps (RVT in the trial,
LVT in the release), the trunk 26.5 and 35.4 ps, and then four tree levels
of 48.9, 37.9, 23.7 and 44.2 ps, 154.7 ps below the trunk.

The tree builder puts about 150 ps under any root that it is given,
whatever the span of that root, so a branch of the trunk only adds its own
delay. The worst setup paths (the select logic, the collector control, the
input stage at the middle of the die, and the input ports whose budgets
count from a register) part at the trunk's end: 903 of the 1,000 worst
paths have ``clock_trunk_1/Y`` as their common point. Three different trees
(the four-stage trunk, the two-stage trunk with a 45 ps skew limit, and the
trunk branches by half and by quarter) therefore stayed above 150 ps below
the common point. The two-stage trunk with 45 ps of skew was taken, and the
miss stands in the pending list with its figure and cause. The flow's log
of the chosen tree (build/flow/logs/asap7/heathfield/grade_938/4_1_cts.log)
reads::

    [INFO FLW-1103] Clock entry: buffers on clk and scan_clk, the mux and its select inverter fixed below the clock pins.
    [INFO FLW-1104] Clock trunk: 2 BUFx16f_ASAP7_75t_L from the mux to (104.4, 46.8) um, the middle of 10837 registers; 3669 sinks below it in 1 branches.

The chosen tree routed
----------------------

On the routed layout of run 34, timed with its SPEF, the chosen tree gives
276.5 ps of mean insertion, 17.5 ps of port spread and 169.2 ps below the
common point, against the target of 150 ps. The flow's routed stage report
(build/flow/reports/asap7/heathfield/grade_938/stage_route.txt) reads::

    macro_insertion_ps_slow 292.1 299.9
    macro_insertion_ps_fast 171.5 180.3
    insertion_ps_slow 268.2 276.5 287.4
    insertion_ps_fast 156.9 166.4 176.9

==========================================  ===============  ===============
Figure                                      Release 1.0      Grade, chosen
                                                             tree, routed
==========================================  ===============  ===============
Register insertion at SS, mean              371 ps (run 23)  276.5 ps
Register insertion at FF, mean              198 ps (run 23)  166.4 ps
Register insertion at SS, least to most     -                268.2 to
                                                             287.4 ps
Macro clock pins at SS                      -                292.1 to
                                                             299.9 ps
Macro clock pins at FF                      -                171.5 to
                                                             180.3 ps
Below the common point (target 150 ps)      272.9 ps         169.2 ps
                                            (run 29)
Hold buffers, at the tree and global        1,747 + 644      2,733 + 404
route                                       = 2,391          = 3,137
==========================================  ===============  ===============

The grade needs more hold buffers than release 1.0, because its LVT flops
have a shorter clock-to-output.

Setup arithmetic of the worst paths
-----------------------------------

Before the first grade run, the estimate was taken from run 23's rename
path. At 1066 ps, that path (948.5 ps of data, 13.9 ps of setup, -58.3 ps
of skew, no CRPR credit) would keep
1066 - 948.5 - 13.9 - 58.3 - 35 = +10.3 ps. The same sum at 1176 ps gives
run 23's +120.3 ps.

The grade's stage reports (build/flow/reports/asap7/heathfield/grade_938/
stage_placement.txt, stage_clock_tree.txt, stage_global_route.txt and
stage_route.txt, of the layout that run 32 signed off) give the worst
setup slack of each stage at SS:

=============  ========  ========
Stage          WNS       Margin
=============  ========  ========
Placement      88.9 ps   53 ps
Clock tree     91.6 ps   43 ps
Global route   87.7 ps   32 ps
Route          89.1 ps
=============  ========  ========

At sign-off (run 32, ``func`` at SS) the worst path with an endpoint in
``u_select`` and the worst ``inst_data`` path read as follows, from
build/signoff/grade_938/timing/func/SS/setup.rpt. The
launch clock of an input path is the arrival at the register that the
budgets count from (``u_issue_buffer.entry_source_valid[16]``), and its data
is counted from the pin, after the 481 ps input delay. The skew is the
capture clock less the launch clock, and the credit is that of common-path
pessimism removal (CRPR), which the timer adds back to the required time.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 10 10 10 8 10

   * - Path
     - Launch, capture clock
     - Skew
     - Credit
     - Data
     - Setup
     - Input delay
     - Slack
   * - Run 23's rename path at 1066 ps (estimate)
     - -
     - -58.3
     - 0
     - 948.5
     - 13.9
     - -
     - +10.3
   * - ``u_alias_table.broadcast_onehot[10]`` to ``u_select.rename_memory``
     - 305.2, 252.6
     - -52.6
     - +21.8
     - 882.8 in 21 stages
     - 16.2
     - -
     - +101.3
   * - ``u_select.rename_warp[2]`` to ``u_select.rename_source[11]``
     - 298.4, 254.9
     - -43.5
     - +21.8
     - 893.2 in 26 stages
     - 13.2
     - -
     - +103.0
   * - ``inst_data[74]`` to ``u_input.held[2]``
     - 300.4, 253.0
     - -47.4
     - 0
     - 381.9 in 11 stages
     - 22.4
     - 481.0
     - +98.2

Every figure is in ps, and every path also pays the 35 ps of setup
uncertainty. Against the estimate, the grade's worst rename path has
65.7 ps less data, after synthesis at the grade's clock with LVT flops,
21.8 ps of CRPR credit on the shared trunk, where release 1.0 had none,
5.7 ps less skew and 2.3 ps more setup. That gives +101.2 ps, within the
report's rounding of its +101.3 ps. The two are different paths of the
same cone. The second path starts at the same
register as run 23's (then +120.3 ps at 1176 ps, with 948.5 ps of data).
The ``inst_data`` path is the grade's worst, as in run 23 (+116.1 ps at
1176 ps, with 410.6 ps of data and -54.9 ps of skew), and its budget
counts from a register clocked 47.4 ps later than its capturing flop. The
flow's own routed report of the rename path
(build/flow/reports/asap7/heathfield/grade_938/6_routed_timing.rpt) gives
305.1 ps and 253.2 ps of clock, 21.6 ps of credit, 895.7 ps of data,
15.9 ps of setup and +89.1 ps.

Not run or not met
------------------

The latency below the common point misses its 150 ps target on every tree
tried, and stays pending at 169.2 ps. Its cost on these paths is the
derate on the excess, under 2 ps. The trial trees were measured on
placement estimates after the tree, and only the chosen tree was routed
and signed off.
