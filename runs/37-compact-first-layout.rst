Compact derivative, first floorplan
===================================

The first layout of release 3.0 laid out the floorplan that the
specification's section "Compact derivative (release 3.0)" plans, as
committed in 63f9725 before any layout run: 357 rows (192.78 um by
96.39 um, 18,582 um2), the bank macros from y 32.40 um, the payload macro in
the north-east corner with the M9 strap offsets taken from its place, one
site of padding on every cell and two more on the north band's cells, at a
placement density of 0.65. The netlist is the release 2.1 sources
synthesized at 1176 ps with release 1.0's settings (33,872 cells).

``make compact-outline`` read the floorplan and printed the outline and the
padding budget before placement::

    compact_outline: 36759 cells of 6840.9 um2 in all
    compact_outline: die 192.78 x 96.39 um, 18582.1 um2 under the ceiling of 18650 um2 (357 rows)
    compact_outline: starting utilization 53.0%, target 53.0%
    compact_outline: south edge 3974 M5 tracks at a 0.048 um pitch for 1091 pins, 3.64 tracks a pin
    compact_outline: padded density 0.608 against the placement density 0.65

Two faults of the new flow settings were found on the way and fixed before
the layout below:

* The first floorplan came out 104.76 um high. Release 1.0's settings derive
  the die height from the width as they are read, so the derivative sets the
  width ahead of them.
* The north band's padding first looked for cells placed by the flow's
  placement without pins, but that placement never runs when the floorplan
  places the pins, so no cell had a place. A trial placement for wire length
  and density now stands in (``FLW-1201``: three sites on 13,020 of 33,861
  cells above y 67.08 um).

The layout then ran from placement to the final GDS and the ECO stage in
under two minutes on 8 threads (``make compact-place compact-cts
compact-grt compact-bands`` and ``make compact-eco``). The ECO stage found
nothing to repair.

Global route
------------

``make compact-bands`` asks the router's routability check for the tightest
area of the die and of each band. Every band stayed under the plan, and no
gcell edge was over capacity::

    band_congestion: south y 2.16 to 31.32 um (29.16 um), free 5495 um2, 16499 cells of 3250 um2 (59.1%), 1229 hold buffers
    band_congestion: middle y 31.32 to 67.08 um (35.76 um), free 3730 um2, 10300 cells of 1970 um2 (52.8%), 326 hold buffers
    band_congestion: north y 67.08 to 94.23 um (27.15 um), free 4960 um2, 14424 cells of 2133 um2 (43.0%), 241 hold buffers
    band_congestion: die tightest (28.5, 49.0) (30.8, 51.3) um 82%, 0 tracks past 115%, 0 gcell edges lack tracks
    band_congestion: south tightest (52.4, 28.5) (54.7, 30.8) um 81% inside the band
    band_congestion: middle tightest (79.8, 43.3) (82.1, 45.6) um 83% inside the band
    band_congestion: north tightest (47.9, 70.7) (50.2, 73.0) um 83% inside the band

=============  ==============  ==============  ===========  ===========
Band           Release 1.0     Release 3.0     Plan         Scaled from
               (run 36)        (this run)                   release 1.0
=============  ==============  ==============  ===========  ===========
North          88%             83%             at most 90%  95%
Middle         87%             83%             at most 95%  about 96%
South          75%             81%             at most 95%  106%
Die            88%             82%
=============  ==============  ==============  ===========  ===========

The north band holds 43.0% of its free area in cells against release 1.0's
38.0%, yet its tightest area fell from 88% to 83%: the padding spread its
logic. The south band took 59.1% against 45.5% and rose only to 81%, so the
scaling by the loss of free area (106%) was far too pessimistic for a band
whose excess cells can move into the macro channels. The middle band's tightest
area lies over lane pair 1's bank 1 macro, and the die's over lane pair 0's
bank 1 macro, both where bank buses cross on M6. Lane pair 3's macro, the
hot spot of release 1.0, is no longer the tightest place.

.. image:: ../doc/images/compact_a_demand.png
   :width: 600
   :alt: Estimated routing demand of the placement

The placement's estimated routing demand (``make compact-demand-picture``)
is warmest in the north band's west half, over the issue logic, and even
elsewhere. The macros show as blockages.

Stages and sign-off
-------------------

================  =========  ==========  ==========  ===========  ===========
Stage             WNS SS     Hold SS /   Cells and   Utilization  Mean
                  (ps)       FF (ps)     macros      (%)          insertion
                                         (um2)                    (ps, SS)
================  =========  ==========  ==========  ===========  ===========
placement         151.2      18.1 / 2.0  9,541       55
clock tree        156.1      33.7 / 15.0 9,772       56           271.0
global route      132.4      29.9 / 15.0 9,791       56           278.4
route             132.9      21.2 / 10.1 9,791       56           274.8
================  =========  ==========  ==========  ===========  ===========

Detailed routing ended with 0 violations. A development run of sign-off
(``signoff run signoff/heathfield_compact.toml --out
build/signoff/compact_dev_a``) passed 28 checks and failed only record,
which has no row for the derivative until a run with ``--record``::

    PASS  slack        36 of 36 items passed, 205 s
    PASS  drc          3 of 3 items passed, 493 s
    PASS  ir           2 of 2 items passed, 735 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL heathfield_compact (not signed off): 28 passed; failed: record

It read setup +145.9 ps at SS, hold +10.7 ps at FF, die area 18,582 um2,
utilization 56.4%, 100.4 mW at TT and a static drop of 0.98%.

The routed wiring is 368,879 um against release 1.0's 399,818 um
(``scripts/band_wiring.py`` on the final DEFs):

=====  ===========  ===========  ======
Layer  Release 1.0  Release 3.0  Change
=====  ===========  ===========  ======
M2     63,654       58,083       -8.8%
M3     110,936      101,501      -8.5%
M4     99,718       89,438       -10.3%
M5     55,827       52,654       -5.7%
M6     48,464       46,004       -5.1%
M7     21,218       21,199       -0.1%
=====  ===========  ===========  ======

M4 fell 0.3 points more than the plan's 10%, because the shorter core
shortens the horizontal runs of the issue logic and the lanes. The layout
has 1,796 hold buffers against release 1.0's 2,401 (-25%), outside the
planned 15%. The cause was not traced.

Decision
--------

The floorplan met every planned band figure at global route with margin,
routed clean and closed timing, so it is held, and no other floorplan was
laid out. The outline is the largest legal one under the ceiling. A smaller
die was not tried.

What changed in the plan after this run: the final database holds 56.4% of
its core, above the placed ceiling of 56%, as the clock tree and hold
buffers add cells after placement. The floorplan check of the final
database therefore takes a routed ceiling (see the specification).
