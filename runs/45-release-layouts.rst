Release layouts after the macro grid setting
============================================

Release 1.3 made the M8 straps of the macro grid a setting of the grid
script (``HEATHFIELD_MACRO_M8``, release 1.0's straps by default). A clean
checkout of commit 31179f5, beside the lock, with an empty home, ran::

    make release-layouts SIGNOFF_FLAGS="--record -j 8" THREADS=8 FLOW_THREADS=8

It took 7 min 12 s and exited 0. It built every release layout from the
sources and held each final DEF to its line::

    layout_checksums: release 1.0 final DEF byte-identical to the record (e64c2ee4...)
    layout_checksums: release 1.1 final DEF byte-identical to the record (7eabef59...)
    layout_checksums: release 1.2 final DEF byte-identical to the record (e2756da1...)
    layout_checksums: release 2.0 final DEF byte-identical to the record (eb71ab2c...)
    layout_checksums: release 2.1 final DEF byte-identical to the record (e0b6daab...)
    layout_checksums: release 2.2 final DEF byte-identical to the record (f84cf917...)
    layout_checksums: release 3.0 final DEF byte-identical to the record (6dc73169...)
    layout_checksums: release 3.1 final DEF byte-identical to the record (3b18663c...)

No check or sign-off ran in this run; the releases' checks and sign-off
stand as runs 23 to 43 recorded them. The grid-only rebuild of the plan
(``make -f scripts/respin_plan/plan.mk respin-plan``) also rebuilt release
1.1's grid with the setting unset on its final database and found its
special wiring equal to the released DEF, shape for shape.
