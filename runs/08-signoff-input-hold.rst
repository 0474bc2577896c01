Sign-off timing of the second layout
====================================

The sign-off timing, electrical and clock checks were run on the second
layout. Setup passed in both modes at every corner, and the electrical
check passed, but hold missed at FF on one input path::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        34 of 36 items passed
      fail hold/func/FF: -0.000704 ns, inst_data[43] to u_input.input_data[43]$_DFFE_PP_/D; 2 of 21538 endpoints miss
      fail hold/shift/FF: -0.000379 ns, inst_data[43] to u_input.input_data[43]$_DFFE_PP_/D; 1 of 21538 endpoints miss

The flow had read +4.2 ps on that path at FF after routing, after repair to
a 10 ps hold margin at the tree and at global routing. The flow's estimate
of the input path was therefore about 5 ps optimistic, and the routed
extraction a further 6 ps below the global-route estimate. The hold margin
of the repairs was raised to 15 ps for the next layout.

==============================  =====================  ======================
Reading of the worst FF hold    Flow after routing     Sign-off
==============================  =====================  ======================
functional mode                 +4.2 ps                -0.7 ps
shift mode                      not read               -0.4 ps
==============================  =====================  ======================

The clock check was still running after 12 minutes and was stopped, so its
result is not known.
