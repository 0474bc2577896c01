DRC windows of release 1.1
==========================

Sign-off's DRC deck runs on 47 of the die's 231 windows of 10 um, and
without a seed it draws the same 47 every time (run 23's). It names no
window in its report. ``make drc-windows`` runs further draws, ``signoff run
signoff/heathfield_in_order.toml --only drc --seed N``, each with its own
``--out``, and places each drawn window on the 21 by 11 grid from the vias
of its GDS clip. Every marker of a window must fall inside the tile found
for it, or the draw is unreadable and the target fails. The draws ran on the
release 1.1 GDS of commit ef65a45 (sha256 5d94af64...), the same GDS as run
29's, at 2 or 3 cores each, three to five at a time. A draw took 12 to 14 minutes, as
the machine was loaded::

    drc_windows: seed-1: pass, 0 judged violations, 48591 markers, 47 of 231 windows checked so far
    drc_windows: seed-13: pass, 0 judged violations, 47864 markers, 201 of 231 windows checked so far
    drc_windows: seed-25: pass, 0 judged violations, 48021 markers, 212 of 231 windows checked so far
    drc_windows: checked 216 of 231 windows in 37 draws, 15 left

Seeds 1 to 37 checked 216 of the 231 windows, and no draw found a judged
violation. Each draw counted 47,269 to 50,841 markers in the rule classes
that stock blocks break too. The draw is not uniform: windows near the die's
edge and over the macros come up far less often than those over the rows,
and 15 windows were never drawn. Twelve of them lie along the die's edges
(windows 0, 105, 125, 126, 146, 167, 168, 209, 210, 211, 228 and 229,
numbered 21 times the row plus the column from the south-west corner), and
three lie over bank macros in the middle band (131, 155 and 159), which are
empty cells in the GDS.

==========================  ================  ==========================
Figure                      Run 23 (1.0)      Release 1.1, 37 draws
==========================  ================  ==========================
Windows checked             47 of 231         216 of 231
Judged violations           0                 0
Windows never drawn         184               15
==========================  ================  ==========================

The union table is build/drc_windows/heathfield_in_order/table.txt. The
windows are inferred from the clip geometry, since sign-off records none,
and the release run's own unseeded draw could not be added to the union,
because it read the GDS from another checkout's path.
