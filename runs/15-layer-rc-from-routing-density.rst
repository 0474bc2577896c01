Layer RC from the block's routing density
=========================================

Run 13 missed the layer RC target on two layers: the set-up's capacitance of
M5 was 16.3% and of M7 14.0% above the extracted median, against a bar of
10%. Two derivations had been tried, the platform's own values and the
extraction rules with a neighbour two pitches away and half cover by every
signal layer. This run is the third.

Measurement
-----------

``make routing-density`` (scripts/routing_density.py) measured the routed
nets of the layout of commit 15f9336, which gives the figures of run 13: the
track use of each layer, the spacing to the nearest metal on each side
(length-weighted, binned at the rules' spacings), the nearest covered layers
below and above within the extractor's reach of five layers (M8 and M9
included where the supply grid covers a wire), and the clock tree's length
on each layer. The vertical routing on M5 and M7 is sparse: only 17% and 10%
of their length has a neighbour at one pitch, and 32% and 60% has none within
the rules, so the two-pitch assumption overstated their coupling.

=====  ==========  ==========  ===========  ===========  =============  =======
Layer  Track use   Neighbour   No           Substrate    Nothing        Clock
                   at one      neighbour    nearest      covering       tree
                   pitch       within the   below        above
                               rules
=====  ==========  ==========  ===========  ===========  =============  =======
M2     10.4%       39.6%       0.9%         77.2%        35.4%          17.6%
M3     18.8%       27.4%       17.7%        65.2%        50.2%          22.3%
M4     21.0%       29.4%       12.3%        60.0%        53.1%          23.0%
M5     11.9%       17.3%       31.6%        46.1%        68.6%          12.5%
M6     13.6%       16.8%       33.3%        35.7%        64.6%          14.1%
M7     5.6%        10.1%       60.1%        34.9%        76.7%          10.6%
=====  ==========  ==========  ===========  ===========  =============  =======

Derivation
----------

The set-up now averages the rules' two-side sum of coupling and fringe over
the measured spacing on each side and over the measured pairs of nearest
covered layers, which select the rules' table. Resistance stays the rules'
value at the default width. The table is committed as
tech/routing_density.txt and read by tech/setup.tcl at build time, so the
set-up still reads the kit's rules and LEF and fails on a missing or
unparsed line. Clock wires take the length-weighted mean of the layers that
the routed tree uses (21.71 ohm/um, 0.1407 fF/um); the flow's
``set_wire_rc -clock -layer M5`` at the clock tree and global route is
removed, since M5 carries only 12.5% of the tree. Measured again on the
rebuilt layout, the derived capacitance would move by at most 1.9%.

The endpoint ``u_collector_control.dispatch_control[45]``, 63.2 ps
pessimistic in run 13, was pessimistic in resistance, not capacitance. About
35 ps came from one 48-load net (``rebuffer2947``, BUFx16f): its wire
capacitance was within 3% of extraction, but the estimate's resistance was
4311 ohm against 1730 ohm, because the global routes kept the net on M1 to
M5 while the router laid its trunk on M6 and M7 (60 of its 101 um). It did
not detour round the via stacks. Run 16 follows that cause.

Results
-------

The rebuild ran at 4 threads from this commit's set-up::

    rc_correlation: PASS every layer M2 to M7 within 10.0% (median)
    slack_correlation: largest endpoint difference -35.7 ps (3.0% of the period) at u_collector_control.capture_broadcast[9]$_DFFE_PP_/D
    stage_margins: PASS
    PASS  slack  36 of 36 items passed

=================================================  ===========================  ===========================
Figure                                             Run 13                       This run
=================================================  ===========================  ===========================
C error of M2, M3, M4, M5, M6, M7                  -3.4, -1.5, -0.9, -16.3,     -5.6, -0.9, +0.3, -3.4,
                                                   -5.1, -14.0%                 +2.5, +5.7%
R error, every layer                               +0.2 to +1.2%                +0.2 to +1.2%
Slack difference, signed median                    +14.3 ps                     +10.7 ps
Slack difference, 90th percentile of absolute      21.2 ps                      22.2 ps
Largest endpoint difference                        +63.2 ps                     -35.7 ps
Endpoints over 58.8 ps                             1 of 1,061                   0 of 1,045
Worst slack difference                             +6.8 ps                      +16.2 ps
WNS at placement, clock tree, global route, route  134.6, 150.9, 145.2, 145.8   119.0, 140.2, 125.7, 124.3
Sign-off setup SS, hold FF                         +151.7, +13.0 ps             +136.8, +10.5 ps
=================================================  ===========================  ===========================

Every stage lost WNS against run 13 but kept its margin. Not run here: the
other sign-off checks and ``make test``. The extraction for both correlation
checks stays in openroad, because the router's own extraction keeps no
shapes by layer (the tools notes give the messages).

The worst setup and hold paths of this run were not kept; runs 20, 21 and 23 give them.
