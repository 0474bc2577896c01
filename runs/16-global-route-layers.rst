Global-route layers of long, high-fanout nets
=============================================

On the layout rebuilt with the layer RC of run 15 (commit 7477c08, 4
threads), every one of the 1,000 worst endpoints is within 58.8 ps, but the
estimate from the global routes is still pessimistic by 10.7 ps at the
median. This run followed the cause that run 15 found at
``dispatch_control[45]``, and kept no change.

Cause
-----

Per-net guide and routed length by layer on the routed database: the guides
hold 56% of their length on M2 and M3, the routed wire 45%. For nets below
25 loads or 40 um, the resistance per um along the guides is within 8% of
the routed wire's. For the 341 nets above both, the guides are 58% M2 and
M3 and 12% M6 and M7, while the routed wire is 29% and 30%, and the guides'
resistance per um is 11% to 40% higher. The detailed router chooses its
layers by slack, and the global router does not, so the estimate, which
follows the guides, is too resistive on exactly the long nets of the worst
paths. Across the endpoints, the median difference of about 11 ps splits
into about +7 ps from the launch clock, +8 ps from data wires and -5 ps from
the capture side.

Tries
-----

Both tries held the 338 nets with 25 or more loads and a half-perimeter of
40 um or more to a layer range for both routers, in the global-route set-up:

1. M6 and M7: 3 gcell edges over capacity near the north pins, so the flow
   stopped at global route.
2. M4 to M7: again 3 edges over, on M4. Taken through routing for
   diagnosis only, the global router still kept those nets on M4 and M5
   (69% of their guides, 10% on M6 and M7), while the detailed router put
   39% on M6 and M7, so the resistance ratio stayed at 1.16 to 1.32.

::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

====================================  ====================  =======================
Figure                                Before                M4 to M7, not kept
====================================  ====================  =======================
Absolute median, 90th percentile      11.3, 22.2 ps         10.8, 18.8 ps
Largest endpoint difference           -35.7 ps              +44.0 ps
Endpoints over 58.8 ps                0 of 1,045            0 of 1,037
Worst slack difference                +16.2 ps              +10.0 ps
WNS at global route, route            125.7, 124.3 ps       130.6, 125.7 ps
Global-route overflow                 0                     3 edges
Sign-off setup SS, hold FF            +136.8, +11.1 ps      not run
====================================  ====================  =======================

A fanout limit for repair was not tried, because the worst pessimistic
endpoint, ``dispatch_control[6]``, is fed by a chain of six rebuffers with
5, 12, 22, 45, 24 and 26 loads, each with about twice the extracted wire
delay, so a limit near 24 loads would split only two of them. A selection
of nets by slack at global route, the detailed router's own rule, would be
the next try. The thresholds of 25 loads and 40 um were read off this one
layout.

The worst setup and hold paths of this run were not kept; runs 20, 21 and 23 give them.
