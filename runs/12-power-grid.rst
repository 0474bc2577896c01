Power grid at the macro supply pins
===================================

The full sign-off of the layout at RTL freeze passed every check but static
drop::

    FAIL  ir  drop/VDD: 4.0017 % (at most 2), 28 mV at u_issue_buffer.u_payload.g_32x46.u_macro (204.298, 92.784)
              drop/VSS: 3.6121 % (at most 2), 25.3 mV at u_issue_buffer.u_payload.g_32x46.u_macro (204.298, 92.016)

Cause
-----

Sign-off feeds each supply over its M9 straps, which are the block pins, so
every strap is an ideal source and all of the drop lies below M9. The rails
lost at most 2.2 mV. The macros drew 9.84 mW each (bank macros, Liberty plus
the 5 mW of the specification) and 5.72 mW (payload macro, Liberty plus
1 mW). Sign-off hands a macro's current to the middle of each of its M4
supply pin rows in equal shares, so the payload macro's 8.2 mA fell on only
11 rows a net, 0.742 mA a row, against 0.32 mA a row on the 44 rows of a
bank macro.

The segment currents put all of a payload row's current on one path: along
the 0.096 um M4 pin to the one strap of its net that crossed the macro, then
up one via stack. Under the 0.24 um straps each stack had two cuts on V4, V6,
V7 and V8 but a single cut on V5, because the via that the place-and-route
tool generates between M5 and M6 has one cut only. With sign-off's
resistances (M4 0.487 Ω a square, V4 and V5 11.8 Ω a cut, V6 and V7 8.2,
V8 6.3) a stack came to 29.1 Ω, of which the V5 cut was 11.8.

===================  ==============  ==============
Payload row          VDD             VSS
===================  ==============  ==============
M4 to the strap      1.71 um, 8.7 Ω  0.99 um, 5.0 Ω
Via stack            29.1 Ω          29.1 Ω
Drop at 0.742 mA     28.0 mV         25.3 mV
===================  ==============  ==============

The sum matches sign-off's figures, so the drop lay in the stacks into the
macro pins and the M4 run to them, not in the straps. An M8 mesh across the
core would not have lowered it, since the M9 straps are the sources.

Fix
---

The grid now arrays the kit's own single-cut vias in the stacks into the
macro pins, four columns on every via layer at a cut pitch of 0.114 um, so V5
has as many cuts as the others and a stack is 11.6 Ω. Four columns is the
most the deck allows, because a stack's pads on M5 and M7 run against their
layers' direction and may be at most 0.48 um and 0.64 um long that way. The
M9 straps are 0.49 um wide and alternate VSS and VDD every 1.5 um (a 3 um
pitch a net), 1.01 um apart, so that every pin row meets a stack of its net
close to its middle. A VSS and a VDD strap lie 0.75 um either side of the
payload macro's middle. The rail stacks are kept two cuts wide, as under the
old straps, and so are the M8 to M9 vias of the macro grid.

The grid script now checks each macro against the actual strap positions,
since the old rule (pitch plus strap width at most the narrowest macro) holds
for one strap a net only. It stopped on a copy with the pitch doubled::

    [ERROR FLW-0931] No VSS strap on M9 lies wholly over u_bank0.u_sram1.g_128x64.u_macro.

Each candidate grid was built on a placed or routed database (the freeze
layout first, then those of the runs below) and analysed as sign-off
analyses it, with the same instance powers, layer resistances and M9
sources. On the freeze layout this set-up gave sign-off's figures within
0.01 mV, and on the later layouts it gave them exactly.

============================================  ==============  ==============  ================================
Grid                                          VDD             VSS             Outcome
============================================  ==============  ==============  ================================
0.24 um straps 2.7 um apart (freeze)          28.0 mV, 4.00%  25.3 mV, 3.61%  sign-off
1.6 um straps, generated vias                 12.2 mV, 1.74%  14.5 mV, 2.07%  V5 still one cut
1.6 um straps, kit vias, 14 columns           6.1 mV, 0.87%   5.1 mV, 0.72%   sign-off; deck failed on M7
1.6 um straps, kit vias, 6 columns            9.4 mV, 1.35%   10.1 mV, 1.44%  M5 pads over 0.48 um
VSS and VDD pairs 0.12 um apart, 4 columns    9.2 mV, 1.31%   9.4 mV, 1.35%   global routing overflowed
two straps of a net 0.12 um apart, 4 columns  8.3 mV, 1.18%   9.0 mV, 1.28%   sign-off; M9 gaps under 1 um
straps every 1.5 um, 4 columns (kept)         6.7 mV, 0.96%   6.8 mV, 0.98%   sign-off
============================================  ==============  ==============  ================================

The first layout had the stack across a 1.6 um strap (14 columns). Sign-off
read 0.87% and 0.72% and routing passed, but the deck failed::

    fail rule/M7.W.2: 130 of 'Max. horizontal width of M7 : 640nm' at (60.21, 41.47) in heathfield, ...

It had also left six cut shorts on V8 beside bank 1 of lane pair 0 (x 36.5 to
36.7 um), where an M8 strap of the macro grid runs on to the far edge of an
M9 strap and its 3 by 14 via overlapped a rail's two-cut stack. Hence the two
columns on those vias.

VSS and VDD straps in pairs 0.12 um apart, one pair centred on the payload
macro, left two gcell edges over capacity over bank macros, at (144.2, 52.4)
and (176.7, 63.3) um, where both nets' stacks blocked M6 within one gcell.
Two straps of one net side by side, the nets alternating every 2.7 um,
routed clean and passed sign-off's drop (1.18% and 1.28%), deck, routing,
slack and electrical checks, but the 0.12 um gaps broke the deck's 1 um
spacing beside long M9 edges (M9.S.8, a rule that sign-off does not judge),
which the grid that was kept avoids.

Layout
------

=======================  =========  ======  ===============  ==========  ====  ===========  ===========
Stage                    WNS (ps,   TNS     Hold SS / FF     Overflow    DRC   Cell area    Utilization
                         SS)        (ps)    (ps)                               (um2)
=======================  =========  ======  ===============  ==========  ====  ===========  ===========
placement                134.6      0       20.7 / 3.7                         9525         46%
                                            (ideal clocks)
clock tree               150.9      0       38.6 / 15.0                        9862         48%
global route             145.2      0       40.6 / 15.0      0                 9914         48%
route (extracted)        145.8      0       36.9 / 13.2                  0     9914         48%
=======================  =========  ======  ===============  ==========  ====  ===========  ===========

The loss into the next stage was -16.3, 5.8 and -0.6 ps against 59, 47 and
35 ps. Detailed routing went through 6978, 1497, 328, 76 and 41 violations
to 0. Global routing ended with no edge over capacity, the tightest place at
(127.7, 88.9) to (130.0, 91.2) um in the north band at 85% of what detailed
routing can fill (83% at freeze). There are 137 straps where there were 76,
each with its own rail stacks, so the global router counted fewer tracks than
at freeze: M3 6.9%, M4 5.4%, M5 11.9%, M6 10.6% and M7 11.8% fewer. The wire
length went from 383,713 to 383,998 um. The floorplan check (macro straps and
grid layers included) and the stage margins passed.

Sign-off
--------

Sign-off was run on the power, drop, routing and deck checks, then on slack
and electrical::

    PASS  routing      5 of 5 items passed, 515 s
    PASS  drc          3 of 3 items passed, 567 s
    PASS  power        4 of 4 items passed, 610 s
    FAIL  ir           2 of 3 items passed, 757 s
            fail pending/*: nothing fails under the pending row heathfield:ir: remove the row
    PASS  electrical   13 of 13 items passed, 230 s
    PASS  slack        36 of 36 items passed, 232 s

Both drop items pass. The drop check fails only because the open item for
the drop is still listed, and that row is to be removed.

===========================  ===========================  ===========================
Figure                       Freeze                       This run
===========================  ===========================  ===========================
Drop, VDD                    4.00%, 28.0 mV               0.96%, 6.70 mV
Drop, VSS                    3.61%, 25.3 mV               0.98%, 6.83 mV
Worst place                  payload macro, (204.298,     payload macro, same places
                             92.784) and (204.298,
                             92.016)
Worst bank macro, VDD / VSS  12.0 / 10.9 mV               3.5 / 3.0 mV
Worst rail, VDD / VSS        2.2 / 2.2 mV                 1.8 / 2.0 mV
Power                        101.0 mW                     100.9 mW
Router violations            0                            0
Deck, judged rules           0 markers                    0 markers
Deck, rules not judged       29,682 markers in 13 rules   46,772 markers in 16 rules
Setup at SS / hold at FF     135.0 / 13.6 ps              151.7 / 13.0 ps
Wire length                  383,713 um                   383,998 um
===========================  ===========================  ===========================

The worst hold at FF is a scan path from lane 3 into lane 4
(``u_lane3.g_collector[6].g_slot[1].held[25]`` to the SI pin of
``u_lane4.g_collector[2].g_slot[2].held[26]``), and the worst setup path at
SS starts at ``inst_data[74]``. Setup was 289.9 ps at TT and 356.3 ps
at FF, and the shift mode had the same hold figures.

Open items
----------

- The three new rules among those that sign-off does not judge are V4.M5.AUX.2
  (542 markers) and V6.M7.AUX.2 (271), which flag the inner cuts of the
  four-column stacks, and GATE.S.1 (11) in the cells. The rail-stack rules
  (V2.M3.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2, M8.W.2) grew with the strap count.
- The deck ran on 47 of the die's 231 windows, and no other draw was run.
- The clock check, the scan shift, the layer RC and slack correlations and
  the four-state reset check were not run on this layout.
- The macros' current is placed as sign-off places it, at the middle of each
  supply pin row. Current density was not checked, since the kit gives no
  limit.
- The extra rail stacks cost the global router 5 to 12% of the tracks on M3
  to M7. Routing closed with the tightest place at 85%, but less room is
  left if the netlist grows.
