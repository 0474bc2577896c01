Clock tree from the set-up's clock buffers
==========================================

The technology set-up lists the clock buffers and inverters of drive 4 and
up in each flavour (build/tech/clock_cells.tcl), but no step read the list,
so the tree builder chose among every buffer that the dont-use list leaves.
The tree of run 13 holds 573 buffers, 133 of them ``BUFx2`` and ``BUFx3``.
This run gave the tree builder the RVT buffers of the list (``BUFx4`` to
``BUFx24``), the flavour of the flops, by ``-buf_list`` in ``CTS_ARGS``. It
ran from commit cd37e79 on 3 threads, so its placement differs slightly from
run 13's at 8 threads, but its placed WNS was the same.

Without the small buffers the leaves could not be balanced as finely, and
the whole tree came out about 25 ps later, the macros' branch 32 ps later::

    clock_tree_synthesis ... -buf_list "BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R ... BUFx24_ASAP7_75t_R"
    stage figures: insertion_ps_slow 336.2 342.0 353.4
    stage figures: macro_insertion_ps_slow 368.2 373.4
    [ERROR FLW-0980] Global routing left gcell edges over capacity: congestion.rpt 1, ...

=========================================  ===================  ===================
Figure, SS                                 All buffers (run 13  Clock buffers of
                                           layout, 8 threads)   the set-up
=========================================  ===================  ===================
Placement WNS                              +134.6 ps            +134.6 ps
Register insertion, least / mean / most    309.7 / 315.7 /      336.2 / 342.0 /
                                           332.1 ps             353.4 ps
Macro insertion, least / most              336.1 / 341.9 ps     368.2 / 373.4 ps
Clock tree WNS after repair                +150.9 ps            +126.9 ps
Global route overflow                      0                    1 gcell edge
=========================================  ===================  ===================

The change was not kept. The tree builder still chooses among all buffers
that the dont-use list leaves, and the clock cell list stays an output of
the set-up that no step reads, as the specification's technology set-up
section says. Not run: detailed routing and sign-off, since global route
stopped on the overflow.

The worst setup and hold paths of this run were not kept; runs 20, 21 and 23 give them.
