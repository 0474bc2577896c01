First full sign-off
===================

The whole sign-off command ran once on the layout at RTL freeze (commit
ee37ebd, run 10), in both modes at SS, TT and FF, in 17 minutes. It passed
26 checks and failed three::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: 29682 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    FAIL  mutants      2 of 3 items passed
            fail pending/*: nothing fails under the pending row heathfield:mutants: remove the row
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.0017 % (at most 2), 28 mV at u_issue_buffer.u_payload.g_32x46.u_macro
            fail drop/VSS: 3.6121 % (at most 2), 25.3 mV at u_issue_buffer.u_payload.g_32x46.u_macro
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for heathfield

The mutants failure only asked for a stale pending row to be removed, since
the bench had caught up with the bar (28 of 30 over all modules, 17 of 20 in
control logic). The record needs one run with ``--record``, which is made on
the layout that closes the drop. The drop is the one real miss: the payload
macro, at the north-east corner of the core, is fed through one narrow M9
strap of each supply and the via stacks down to its M4 pins, and the drop
there is twice the limit.

================================  ==================  ==================
Figure                            Result              Limit
================================  ==================  ==================
Setup, SS, func                   +135.0 ps           0
Hold, FF, func and shift          +13.6 ps            0
Synthesized cells                 34,240              150,000
Power, workload at TT             101.0 mW
Static drop VDD / VSS             4.00% / 3.61%       2%
Dispatches per 1,000 cycles       1000                1000
================================  ==================  ==================

Not run: no check was skipped. The clock check took 15 minutes of the 17.
The DRC deck ran on 47 of the die's 231 windows, as the command draws them.
