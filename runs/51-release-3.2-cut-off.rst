Release 3.2, new layout, cut off
================================

A clean checkout of commit 6c9b449, beside the lock, with an empty home,
ran::

    make respin-3.2 SIGNOFF_FLAGS="--record -j 8" THREADS=8 FLOW_THREADS=8

It rebuilt release 3.0 and release 3.2 to GDS, and both final DEFs matched
their records in ``runs/layout_checksums.txt``. The project checks and
sign-off passed, and the seeded DRC draws covered 187 of the 200 windows.
The machine then stopped while the flow's deck was judging the latch-up
markers of windows 196 and 197 again with the wide halo, and while sign-off
was running the release bars beside it. Its logs and build folder were lost
with the machine, so no figure of this run is quoted in the documents.

Run 52 repeats the build on commit 6a50fea. The two commits between them
add a second bad input to the memory limit proof's self-test (21429dd) and
put ``make compact-respin-macro-checks`` inside ``make respin-3.2``
(6a50fea).

Not run
-------

* The wide-halo recheck of the latch-up markers, the grid picture and the
  release bars did not finish.
