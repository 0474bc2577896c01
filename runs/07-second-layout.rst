Second complete layout
======================

With the second setup repair at the clock tree, every stage met its own
margin and the loss into the next stage stayed within it. Detailed routing
went through 6373, 1297, 307, 58 and 28 violations to 0.

=======================  =========  ===============  ===========  ===========  ============
Stage                    WNS (ps,   Hold SS / FF     Cell area    Utilization  Loss into
                         SS)        (ps)             (um2)                     next stage
=======================  =========  ===============  ===========  ===========  ============
placement                134.7      20.6 / 3.5       9443         46%          20.6 (59)
                                    (ideal clocks)
clock tree               114.2      25.5 / 10.0      9738         47%          3.2 (47)
global route             111.0      31.7 / 10.4      9806         47%          -11.8 (35)
route (extracted)        122.8      18.3 / 4.2       9806         47%
=======================  =========  ===============  ===========  ===========  ============

The setup repair at the tree aimed at 80.7 ps against a placement WNS of
134.74 ps. TNS was 0 for setup and hold at every stage. The tree took 1775
hold buffers and global routing 710. After routing, insertion at SS was 331
to 346 ps (mean 337) with 14.8 ps of register spread, the macros 351 to
357 ps, and the 1428 port registers within 4.4 ps of the mean at SS and
3.5 ps at FF.

Global routing still left 3 edges over the adjusted capacity by one track
each (M2 and M6), every one with free tracks. The stage margins, the scan
shift through all 16 chains (644 or 645 flops, 709 shifts) and the
self-tests of both checks passed. The floorplan check passed every item but
the chain check, which then looked for the scan input on the port's own net
and not behind its port buffer (0 of 16 found). That check has since been
mended.
