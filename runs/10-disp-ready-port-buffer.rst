Port buffer on disp_ready
=========================

Sign-off's electrical check found ``disp_ready`` wired straight into logic
(an ``OR2`` and an ``AND2``) with no buffer between. The port buffer had
been inserted before the first global placement, but the timing-driven
placement, whose repairs are kept, rebuilt the logic at the port and merged
the buffer into it, since ``disp_ready`` reaches the dispatch register
enable and dispatch select within its 470 ps budget. Later repairs could do
the same on any port.

After the first global placement and the scan stitch, the flow now checks
every port but the clocks, ``scan_mode`` and ``scan_en``. A port whose only
cell is a buffer keeps it, and any other port gets a ``BUFx2`` beside its
pin. All these buffers are then held from later repair, so they are neither
removed nor resized. At the frozen netlist 1208 buffers were kept and one
was added, on ``disp_ready``.

The global route stage also now stops before detailed routing if any final
global route report shows a gcell edge over its adjusted capacity. The
router itself goes on where such edges still have free tracks, which is how
the earlier complete layouts reached detailed routing with 5 and 3 edges
over. On the reports of the second layout the check counts 8 edges after
the first global route and 3 after the last repair, and on this run none.

The heat map of this placement's estimated routing demand puts the most
demand in the north band between x 97 and 162 um and y 84 and 94 um, where
the issue buffer's register fields, the dependence compare and the select
logic sit over the collector control gap and lane pair 2. Both tightest
places of the global routes at RTL freeze lie in that band, at 87% and 83%
of what detailed routing can fill, so the band is the one to watch if the
netlist grows.

=======================  =========  ======  ===============  ==========  ====  ===========  ===========
Stage                    WNS (ps,   TNS     Hold SS / FF     Overflow    DRC   Cell area    Utilization
                         SS)        (ps)    (ps)                               (um2)
=======================  =========  ======  ===============  ==========  ====  ===========  ===========
placement                134.8      0       20.6 / 3.6                         9525         46%
                                            (ideal clocks)
clock tree               136.6      0       37.2 / 15.0                        9897         48%
global route             124.8      0       41.1 / 15.0      0                 9973         48%
route (extracted)        121.5      0       41.0 / 13.8                  0     9973         48%
=======================  =========  ======  ===============  ==========  ====  ===========  ===========

Setup at placement came out 33 ps lower than in the previous run, on an
inner path of rename (``u_alias_table.broadcast_onehot[0]`` to
``u_select.rename_seq[2]``), not on a port path, and every stage kept its
margin: the loss into the next stage was -1.7, 11.8 and 3.3 ps against 59,
47 and 35 ps. The worst routed setup path now starts at ``inst_data[72]``,
where hold repair put a buffer ahead of the port buffer. The tree took 3132
hold buffers and global routing 809. Global routing ended with no edge over
capacity (tightest place 83%, just north of lane pair 2's bank 1 macro), and
detailed routing went through 6604, 1453, 320, 86 and 37 violations to 0.
After routing, insertion at SS was 312 to 327 ps (mean 319) with 15.8 ps of
register spread, the macros 334 to 342 ps, and the port registers within
4.5 ps of the mean at SS and 5.1 ps at FF. A second run from the same
inputs gave the same layout.

Checks
------

=================================  =====================================================
Check                              Result
=================================  =====================================================
floorplan and scan targets         pass, 46.2% utilization, every item
stage margins                      pass
scan shift                         pass, 16 chains of 664 or 665 flops, 729 shifts
threshold shares                   pass, no SLVT, 2.2% LVT
four-state reset, final netlist    pass, 119 cycles, no unknown control output
slack correlation                  pass, worst slack 124.8 ps estimated against
                                   132.5 ps extracted, largest endpoint difference
                                   48.5 ps
layer RC                           miss on capacitance: M5 -18.0%, M7 -15.4%
                                   (resistance within 1.3%, the other layers' capacitance
                                   within 4.7%)
=================================  =====================================================

The self-tests of the floorplan check, the stage margins, the scan shift and
the new overflow check also passed.

Sign-off timing
---------------

::

    PASS  electrical   13 of 13 items passed, 222 s
    PASS  slack        36 of 36 items passed, 222 s
    PASS  clocks       10 of 10 items passed, 757 s
    figures: period_ns=1.176 setup_slack_ns=0.13501 hold_slack_ns=0.013618

=======  ======  ===========  ==========
Mode     Corner  Setup (ps)   Hold (ps)
=======  ======  ===========  ==========
func     SS      135.0        41.1
func     TT      282.2        25.4
func     FF      352.0        13.6
shift    SS      6460.5       41.1
shift    TT      6619.6       25.4
shift    FF      6708.0       13.6
=======  ======  ===========  ==========

The flow read 13.8 ps of hold at FF after routing and sign-off 13.6 ps, on
a path from a dispatch register into a broadcast register of lane 0. The
clock check found a clock skew of 16.6 ps, the 1406 port registers within
6.2 ps of the mean arrival at every corner (at most 58.8 ps in the
functional mode), a mean arrival of 320 ps at SS in the functional mode,
and a worst clock pin slew of 30.4 ps at TT (at most 60 ps). Every port now
meets a buffer, and no miss was left for an ECO. Paths through the macros
are estimates, since the macros have only a typical timing view. Only the
slack, electrical and clock checks of sign-off were run on this layout.
