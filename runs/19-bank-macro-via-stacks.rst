Via stacks at the bank macros
=============================

The deck markers in rules that stock blocks also break, which sign-off
counts but does not judge, rose from 29,682 in run 11 to 46,772 in runs 12
and 13. This run read what the largest rules guard, counted the markers by
place, and tried one stack arrangement with fewer of them.

What the rules guard
--------------------

``V4.M5.AUX.2`` and ``V6.M7.AUX.2`` require a V4 or V6 cut to be exactly as
wide as the M5 or M7 wire above it, measured across the wire, so a cut inside
a wider, wrong-way pad is flagged. ``V2.M3.AUX.2``, ``V5.M6.AUX.2`` and
``V7.M8.AUX.2`` are the same rule for V2, V5 and V7, and flag nearly every
supply via, because the M3, M6 and M8 pads of the kit's via arrays enclose
their cuts. ``M8.W.2`` asks a short M8 shape (edges under 400 nm) to be at
least 60 nm wide, and the stacks' M8 landing pads are 40 nm. ``M8.S.8`` is a
1 um spacing to a long M8 edge, met where stack pads sit near the macros' M8
straps. The others lie inside the standard cells (``LIG.S.4-5``,
``M1.S.2``, ``LIG.LISD.S.7``, ``V0.S.1``, ``GATE.S.1``) or on signal
routing (``M4.S.3``, ``M4.S.4``, ``M4.S.5``, ``M5.S.5``).

Only 813 of the markers were ``V4.M5.AUX.2`` and ``V6.M7.AUX.2`` at the
four-column stacks into the macros' M4 supply pins. About 95% lie over the
standard-cell rows, and 16,322 of the rise of 17,090 since run 11 came from
the rail stacks (M2 up to M9), whose number grew with the M9 straps from 76
to 137.

Arrangement tried
-----------------

The bank macros' stacks are now two columns wide, since a bank supply row
carries 0.32 mA against 0.742 mA in a payload row, and the payload macro
keeps four. At two columns no V6 cut sits inside an M7 pad. The V4 cuts are
still flagged, because the kit's V5 array has an M5 pad 11 nm wider on each
side. The change was to be kept only if the static drop stayed at or below
1.5%, half a point under the 2% limit, because the macro power is an
estimate and sign-off puts each macro's current at the middle of its pin
rows.

The layout was rebuilt at 3 threads and sign-off ran drc, ir, routing,
slack, electrical, clocks, LVS, grid and macros on it. Sign-off drew two of
its 47 deck windows differently in the two runs, so the markers are also
given on the 45 windows that both checked.

===========================  ==================  ==================
Figure                       Four columns        Two columns on the
                             (run 13 layout)     bank macros
===========================  ==================  ==================
Markers, all windows         46,772              46,493
Markers, 45 common windows   44,871              44,444
``V6.M7.AUX.2``, common      269                 52
``V4.M5.AUX.2``, common      538                 381
Judged markers               0                   0
Static drop, VDD / VSS       0.96% / 0.98%       0.96% / 0.98%
Worst bank macro, VDD / VSS  3.5 / 3.0 mV        5.7 / 4.3 mV
Setup SS, hold FF            +151.7, +13.0 ps    +145.8, +12.5 ps
===========================  ==================  ==================

The change was kept at first. Part of the timing difference is the thread
count, not the grid. Once the layer RC of run 15 and the chains of run 17
were in, the same stacks left 3 gcell edges over capacity at global route,
two of them at x = 182 um, where 82 bank stacks stand that the grid
generator had dropped at four columns (PDN-0195), and the clock tree
stage's WNS was +121.3 ps against +143.3 ps with four columns, both at 8
threads::

    [ERROR FLW-0980] Global routing left gcell edges over capacity: congestion.rpt 3, ...
    bbox = (181.8300, 47.3100) - (182.4000, 47.8800) on Layer -

The bank macros went back to four columns, which routed clean, and the
markers stay at the count of the closing run. Not tried: fewer rail stacks, for example dense M9 straps over the
macros only and sparser ones over the rows, which would reach most of the
markers but needs the drop analysed again.

The worst setup and hold paths of this run were not kept; runs 20, 21 and 23 give them.
