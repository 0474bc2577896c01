Outline and layout at RTL freeze
================================

This is the first layout of the frozen RTL (``COLLECTORS`` = 8), with the
layer RC that the technology set-up now derives from the kit's extraction
rules. Synthesis gave 34,249 cells, 10,628 of them registers, and 208 clock
gates.

Outline
-------

``make outline`` sizes the die from the scan-inserted netlist after the
first global placement: 39,185 cells of 7086.7 um2 (taps aside) and
2349.3 um2 of macros, at 46% utilization with the core 2.16 um inside the
die. The height is rounded up to whole rows of 0.27 um, so that the core
holds whole rows and the 2:1 width whole sites. Measured again on the next
run's placement at the new die, the netlist had 39,146 cells of 7083.9 um2,
which gives the same outline.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Die                            209.52 um by 104.76 um (388 rows), 21,949 um2
Core                           205.20 um by 100.44 um, 20,610 um2
Utilization by the outline     45.8% (cells after scan insertion and macros)
Utilization at placement       46.2% (taps and repair buffers counted)
South edge                     4323 M5 tracks for 1091 pins, 3.96 a pin
=============================  ===============================================

Hold margin
-----------

On the second layout the flow read +4.2 ps of hold at FF after routing and
sign-off read -0.7 ps. Repair to 10 ps at the tree and at global routing
had thus left about 11 ps less than the margin by the time sign-off read
the path. The hold margin of the repairs was raised to 15 ps, which leaves
about 4 ps at sign-off for the same loss.

Global routing
--------------

Global routing ended with no edge over the adjusted capacity. The first
routes were 1966 tracks over on 1351 edges, and the congestion rounds
cleared them in four rounds. The tightest place, at (126.5, 84.4) to
(128.8, 86.6) um at the north end of lane pair 2's channel, asked for 87%
of what detailed routing can fill. In the second layout the tightest place,
in the issue buffer at x 87 um, had asked for 100%. The two-site cell
padding in global placement and the lighter derating of M5 to M7 at global
routing were kept from the earlier runs, and nothing else was changed for
routing. A check of the global routes on a copy found no crowded place.

=======================  =========  ======  ===============  ==========  ====  ===========  ===========
Stage                    WNS (ps,   TNS     Hold SS / FF     Overflow    DRC   Cell area    Utilization
                         SS)        (ps)    (ps)                               (um2)
=======================  =========  ======  ===============  ==========  ====  ===========  ===========
placement                167.7      0       20.5 / 3.6                         9523         46%
                                            (ideal clocks)
clock tree               166.3      0       37.7 / 14.9                        9910         48%
global route             145.7      0       38.9 / 15.0      0                 9980         48%
route (extracted)        146.0      0       37.1 / 13.7                  0     9980         48%
=======================  =========  ======  ===============  ==========  ====  ===========  ===========

Detailed routing went through 6597, 1403, 305, 59 and 28 violations to 0.
The tree took 3040 hold buffers and global routing 660. After routing,
insertion at SS was 285 to 312 ps (mean 291), the macros 312 to 322 ps, and
the 1406 port registers within 2.2 ps of the mean at SS and 4.4 ps at FF.

Checks and sign-off
-------------------

The floorplan check, the stage margins, the scan shift through all 16
chains (664 or 665 flops, 729 shifts), the threshold shares (no SLVT), the
four-state reset check on the final netlist and the slack correlation
(worst difference 1.9 ps) passed. The layer RC check missed on the
capacitance of M5 (-17.6%) and M7 (-15.9%), as known.

Sign-off timing passed in both modes at every corner, with the worst hold
at FF of +11.6 ps (functional) and +10.8 ps (shift), against +13.7 ps in
the flow. The electrical check failed on one port::

    FAIL  electrical   12 of 13 items passed, 252 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: disp_ready
    PASS  slack        36 of 36 items passed, 253 s

The clock check passed, with a clock skew of 26 ps, the 1406 port registers
within 18.7 ps of the mean at SS (at most 58.8 ps), and a worst clock pin
slew of 32 ps at TT (at most 60 ps). It took 15 minutes. The next run puts
the buffer back.
