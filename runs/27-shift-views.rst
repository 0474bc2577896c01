Shift-mode timing views
=======================

The hand-off had no timing view of the scan shift mode, so the chip could
not time its scan ports against the block. ``make views`` now writes
late and early shift views at SS and FF from constraints/shift.sdc, exactly
as the functional views come from func.sdc: one corner a session, with the
port drivers, the output load, the derates and the clock uncertainty taken
out. The runs below were made on the release 1.0 database of run 23 with the
scripts of commit 81871a4, at 3 threads.

The first shift view at SS lacked arcs on 13 of the 16 ``scan_in`` ports,
12 of the 16 ``scan_out`` ports, every ``disp_a``, ``disp_b`` and ``disp_c``
output and every ``wb_data`` input. With ``scan_en`` held at 1 by case
analysis, the timer passes no rising edge through the kit's ICG cells, whose
falling clock arc carries the condition ``(ENA) + (!ENA * SE)``, so every
register behind a clock gate had no clock. The shift views and their Liberty
check now read run-time copies of the sequential libraries without that
condition (10 lines in each), and the rule fails if nothing was removed. The
first corrected view still failed the check, because the writer gave the
rewritten output pins ``clk`` as their related pin; the clock is now taken
from the mode::

    liberty_check: shift mode, 9672 arcs compared, 0 misses, largest difference 0.00 ps
    liberty_check: worst hold difference +0.00 ps at light scan_in[3] hold fall (view 130.51, block 130.51)
    liberty-check-selftest: 8392 misses with the kit's clock gates

=======================  =============  ======  ===========  ===================
View                     Arcs compared  Misses  Largest      Check time
                                                difference
=======================  =============  ======  ===========  ===================
func SS, TT, FF          9,672 each     0       0.00 ps      1 min 44 s to 1 min
                                                             56 s
shift SS                 9,672          0       0.00 ps      1 min 57 s
shift FF                 9,672          0       0.00 ps      1 min 47 s
=======================  =============  ======  ===========  ===================

The functional views came out byte-identical to run 23's. ``make views``
took 18 min 20 s and ``make liberty-check`` 9 min 14 s at 3 threads, about
3.5 min for each timing view. The self-test gained four shift cases: a scan
input hold arc and a scan output early arc 10 ps short, a functional view
checked as a shift view, and the block timed on the kit's clock gates.

The shift views also carry setup and hold arcs on the functional inputs,
because the kit's scan flops check D whatever SE is. The check times the
block in the same timer and on the same library copies that wrote the views,
so it confirms how they were written and read rather than an independent
model.
