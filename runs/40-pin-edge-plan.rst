Pin-edge clearance: plan measurements and development build
===========================================================

This run measured the M4 spacing markers at the bank macros' pin edges on
each released layout, decided the edit of releases 1.2, 3.1 and 2.2, and
tried that edit on a development build. All of it ran on one machine in a
development build (``build/`` linked outside the checkout), with the work
tree of commits f3bcfe3 (the plan) and 618bc76 (the edit). The point
releases themselves were built from clean checkouts in runs 41 to 43.

Bases rebuilt
-------------

The machine started with no build. ``make in-order-sources
throttle-sources``, then release 1.0 (``make tech synth layout eco``), 1.1
(``make in-order-layout``), 2.0 and 2.1 (``make grade-938-tech
grade-938-synth grade-938-eco throttle-synth grade-938-throttle-layout``)
and 3.0 (``make compact-tech compact-synth compact-eco``), at 4 threads,
rebuilt every base in under 10 minutes, with the grid script carrying the
new setting switched off. Every final DEF is byte-identical to
runs/layout_checksums.txt, release 1.1's line included::

    layout_checksums: release 1.0 final DEF byte-identical to the record (e64c2ee4...)
    layout_checksums: release 1.1 final DEF byte-identical to the record (7eabef59...)
    layout_checksums: release 2.0 final DEF byte-identical to the record (eb71ab2c...)
    layout_checksums: release 2.1 final DEF byte-identical to the record (e0b6daab...)
    layout_checksums: release 3.0 final DEF byte-identical to the record (6dc73169...)

Release 1.1's line was written from this layout. No earlier record of it
exists, and its GDS differs from run 28's file only as the GDS carries the
time of writing.

Stacks at the pin edges
-----------------------

``make pin-edge-stacks`` on the five final DEFs::

    release 1.0: edge u_bank1.u_sram2.g_128x64.u_macro left listed 44 on_pin_track 15 min_nm 50 (VSS VIA45 at 143.767)
    release 1.1, 2.0, 2.1: the same
    release 3.0: edge u_bank0.u_sram3.g_128x64.u_macro right listed 44 on_pin_track 27 min_nm 48
                 (VSS VIA45_1_3_114_114 at 165.724)
    pin_edge_stacks: 44 stacks within 64 nm of a pin edge, 44 supply rows lose stacks, the fewest kept is 2

With ``--narrow-pads`` release 3.0 lists 82 stacks (the 44 above and 38 VDD
stacks with three-cut pads at x 182.371 um over lane pair 3's bank 1), and
the other releases still 44. Every row keeps at least two stacks of its net.

DRC before the fix
------------------

``make drc-pin-edge`` with the die's grid given, on each base, over the 32
windows that hold a bank pin edge and the base's windows never drawn. The
stock rules come from runs/drc_stock_rules.txt (16 rules).

==========  ========  ========  ========  ============  =====================
Base        Windows   M4.S.2    M4.W.3    ACTIVE.LUP.1  M4.S.3 (stock)
==========  ========  ========  ========  ============  =====================
1.1         45        30        0         4             100
2.1         43        30        0         2             87
3.0         46        54        164       0             111
==========  ========  ========  ========  ============  =====================

::

    release 1.1: drc_undrawn_windows: FAIL 34 markers in rules outside the sign-off draws' stock rules
    release 2.1: drc_undrawn_windows: FAIL 32 markers in rules outside the sign-off draws' stock rules
    release 3.0: drc_undrawn_windows: FAIL 218 markers in rules outside the sign-off draws' stock rules

The M4.S.2 markers of releases 1.1 and 2.1 lie in windows 98, 119, 140 and
161 (6, 8, 8 and 8), those of release 3.0 in windows 77, 97, 117 and 137,
and release 3.0's M4.W.3 markers in the same windows and their east
neighbours 78, 98, 118 and 138.

Latch-up markers
----------------

``make drc-latchup-recheck`` cuts a window once with a 1 um halo and once
with a 31 um halo, with a run-time deck of ACTIVE.LUP.1 alone, and names the
nearest tap to each marker from the DEF::

    release 1.0, window 14: 2 ACTIVE.LUP.1 markers in the narrow cut, 0 in the wide cut
      marker 1: nearest tap TAP_TAPCELL_ROW_0_2345 N at (151.848, 2.160), 1.191 um away;
                every point of it lies within 12.373 um of a tap, limit 30 um
    release 2.1, window 14: the same, 2 and 0, nearest taps 1.191 um away, within 12.373 um

Release 1.1's markers of windows 211 and 228 are gone on the wide cut too
(the stand-in of release 1.2, below). Each wide cut of window 14 took 21 to
27 minutes and up to 14 GB.

Drop estimate
-------------

``make drop-estimate`` at each base's locked macro power, on the base's
database and on the edited one (release 2.1's with the flow's layer
resistance restored, as it is read back from DEF):

=====================  ============  ==============  ================  ==============
Base, macro power      Worst, both   Changed macro,  Changed macro,    Other macros'
                       rails         VSS before,     VDD before,       rails
                                     after (mV)      after (mV)
=====================  ============  ==============  ================  ==============
1.1, 5.0 and 1.0 mW    0.946%, same  2.37, 2.77      3.98, 3.98        unchanged
2.1, 5.6 and 1.2 mW    1.057%, same  2.64, 3.07      4.42, 4.42        unchanged
3.0, 5.0 and 1.0 mW    0.946%, same  2.07, 2.95      4.51, 6.02 (lane  unchanged
                                                     pair 3's bank 1)
=====================  ============  ==============  ================  ==============

The worst point of both rails lies at the payload macro in every case.

Edit on the development build
-----------------------------

``make drcfix-1.2-layout`` (and 3.1, 2.2), then each check:

=============================  =========  =========  =========
Check                          1.2        3.1        2.2
=============================  =========  =========  =========
edit against the list          PASS, 44   PASS, 82   PASS, 44
masks (M4 and V4 only)         PASS       PASS       PASS
stand-in DRC, grid given       PASS       PASS       PASS
drop estimate                  PASS       PASS       PASS
base's project checks          PASS       PASS       run 43
=============================  =========  =========  =========

The final DEFs gave the checksums now in runs/layout_checksums.txt (1.2
e2756da1..., 3.1 3b18663c..., 2.2 f84cf917...). The masks compared with the
base's GDS::

    release 1.2 and 2.2:  M4 40/0 44 polygons 0.0486 um2 removed;  V4 45/0 44 polygons 0.0253 um2 removed
    release 3.1:          M4 40/0 82 polygons 2.5190 um2 removed;  V4 45/0 246 polygons 0.1417 um2 removed

After the edit the stand-in finds no M4.S.2 or M4.W.3 marker in any of the
windows, and M4.S.3, a stock rule, falls from 100 to 20 (1.2), 111 to 16
(3.1) and 87 to 7 (2.2). The latch-up markers of windows 211 and 228
(release 1.2) and 14 (release 2.2) are gone on the wide cut.

``make drcfix-grid`` took 16 s and passed: release 3.0's grid stage fails
the rule with 44 stacks and the grid stage built with the clearance passes
it with the narrow pads too. ``make pin-edge-stacks-selftest`` (40 s),
``make drcfix-masks-selftest`` and ``make drc-pin-edge-placed-selftest`` (47
s) passed.

An earlier development sign-off of release 1.2, on a build with the same
final DEF, ended with three failures: frozen ``layer/M5``, the goal
``nets_rerouted`` (the goal was then 0; it is now 1 for releases 1.2 and
2.2 and 2 for release 3.1) and ``record`` (run without ``--record``). The
frozen check names each left-out via on M5, because a via carries an M5
enclosure, although the M5 pad of the M5-to-M6 via at the same point covers
it and the M5 mask does not change. Replacing the via with an M5 rectangle
of the enclosure's size still failed that item. It stands in
``signoff/pending`` with a reason that starts with ``tool:``, and the masks
comparison stands in for it.

Not run or not judged
---------------------

* No sign-off ran in this run on the final edit; runs 41 to 43 hold the
  sign-off of each point release from a clean checkout.
* Releases 1.0 and 2.0 get no point release. Their stack list equals
  releases 1.1's and 2.1's, and the stand-in was not run on them here.
* Six VDD rows of each bank macro (rows 3, 10, 17, 24, 31 and 38, under the
  VSS M8 straps) meet no stack in any release; the edit leaves them so.
