First clean build of release 2.0
================================

``make grade-938 SIGNOFF_FLAGS=--record THREADS=8 FLOW_THREADS=8`` ran in a
clean checkout of commit 59cd586, beside the locked files. It built release
1.0 first, whose final DEF came out byte-identical to that of run 29 and so
to run 23's, and then the grade, whose final DEF came out byte-identical to
that of run 32. The grade's views, their Liberty check and every check of
``make grade-938-checks`` passed, and the spare-cell check passed::

    liberty_check: PASS .../grade_938/views/heathfield_shift_ff.lib and .../heathfield_shift_ff_early.lib
    grade-938-checks: grade-938-eq-placed PASS 7 s
    spare_spacing: PASS 448 spare cells in 32 groups, 1.05% of the placed cells, worst cell 20.91 um from a spare

The clock-target check then stopped before it timed anything::

    clock_targets: FAIL missing build/flow/results/asap7/heathfield/grade_938/eco/6_final.spef

The check times a final database with the SPEF beside it, and the grade's
ECO stage, which found nothing to repair, copies the routed database, DEF,
netlist, constraints and GDS but no SPEF. In the working build the file had
been there from an earlier run of the stage, so the fault did not show. The
grade's ECO rule now keeps the routed layout's SPEF beside the final layout
where the stage left the layout unchanged (the two DEFs compare equal), and
the check extracts the wires itself where no SPEF lies beside the database
(commit cb94bee). The run was stopped while it wrote release 1.0's views,
so neither the abstract comparison nor the sign-off ran, and nothing was
recorded. Run 34 repeats the build from commit cb94bee.

With its own extraction the check reads 269.0 ps of mean insertion and
159.2 ps below the common point on the same layout, against 276.5 ps and
169.2 ps with the flow's SPEF, whose mean insertion agrees with the
sign-off's 276.7 ps. The flow's SPEF is therefore the one that the check
takes where it exists.
