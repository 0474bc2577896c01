Release layouts after the no-strap macro grid setting
=====================================================

Release 3.2's plan (commit 3a2a402) lets the macro grid leave M8 to the
stacks' pads (``HEATHFIELD_MACRO_M8`` = ``none``), a setting that every
other release leaves unset. A clean checkout of commit 3a2a402, beside the
lock, with an empty home, ran::

    make release-layouts SIGNOFF_FLAGS="--record -j 4" THREADS=4 FLOW_THREADS=4

It took 7 min 41 s and exited 0. It built every release layout of the
target from the sources and held each final DEF to its line::

    layout_checksums: release 1.0 final DEF byte-identical to the record (e64c2ee4...)
    layout_checksums: release 1.1 final DEF byte-identical to the record (7eabef59...)
    layout_checksums: release 1.2 final DEF byte-identical to the record (e2756da1...)
    layout_checksums: release 2.0 final DEF byte-identical to the record (eb71ab2c...)
    layout_checksums: release 2.1 final DEF byte-identical to the record (e0b6daab...)
    layout_checksums: release 2.2 final DEF byte-identical to the record (f84cf917...)
    layout_checksums: release 3.0 final DEF byte-identical to the record (6dc73169...)
    layout_checksums: release 3.1 final DEF byte-identical to the record (3b18663c...)

``make release-layouts`` did not yet build release 1.3, so the same checkout
then ran, with the same empty home and 4 threads::

    make respin-tech && make respin-synth && make respin-eco && scripts/layout_checksums.sh 1.3

    layout_checksums: release 1.3 final DEF byte-identical to the record (a1ddf3bf...)

No check or sign-off ran in this run; the releases' checks and sign-off
stand as runs 23 to 46 recorded them. The release commit of release 3.2 adds
releases 1.3 and 3.2 to ``make release-layouts``.
