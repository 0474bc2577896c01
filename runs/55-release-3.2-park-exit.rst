Release 3.2, park exit
======================

A parked instruction stayed parked until it was renamed, so one with a
destination could issue only in a cycle in which a waiting collector and a
result entry were both free. The alias table frees a result entry in the
broadcast cycle, while the woken collector stops counting as waiting only in
the next, and a writer of another warp takes the entry. ``park_writer``
(3f0f4c8) builds that traffic: warps 1 to 7 keep every result entry in use
and a parked reader ready for every waiting collector that frees, while the
lanes return the oldest held result every 16 cycles. On the fairness RTL of
run 53 the parked writer of warp 0 was not on the port within the bound of
eight result entries (142 cycles at ``COLLECTORS`` 8, 139 at 5) in any of
its four tries, with nine writers of other warps passing it in each::

    BENCH FAIL park_writer: try 1: producer first: victim id 295 warp 0 seq 1 r20 = a:r4 not on the dispatch port within 142 cycles of its operands being ready (cycle 599)

An earlier form of the run with a bound of 4,110 cycles failed the same way,
the writer passed by 43 to 45 freed waiting collectors.

The fix (65f83fa) lets a parked entry leave the park. The issue buffer keeps
for each source of a parked entry whether it was pending in rename, and
clears the bit when the alias table's bank write matches the source's row
and bank. With its operands back the entry needs no waiting collector and
waits for a result entry under the warp order like any other writer. The
run then passes at both counts, the writer on the port at most 86 cycles
after its operand and passed by at most five writers. A hold on result
entries for parked writers, tried first in a scratch checkout, stopped the
chains and results runs of the release 1.0 bench and ``park_blocked`` (a
writer held behind a parked one whose waiting collector waited on a held
load), so it was dropped.

Layout and the first clean run
------------------------------

The park exit adds 96 waiting bits and their match logic (35,046 cells
synthesized against 33,962). A trial layout in a scratch checkout at 8
threads, on the same set-up and settings, routed with no gcell edge over
capacity at global route and no violation in detailed routing, setup +124.4
ps and hold +13.9 ps at the routed stage. Its final DEF (ccf534e3...) came
out the same from a second scratch build of commit 65f83fa, and
runs/layout_checksums.txt takes it.

A clean checkout of commit 43f03e6 (run 54) rebuilt that DEF and ended
SIGNOFF FAIL: ``park_writer`` passed in the simulator and in sign-off's
bench, but the coverage and mutant builds stopped it at once::

    %Error: build/fairness/tb/heathfield_tb.sv:3700: Null pointer dereferenced

The compiled bench evaluated both operands of ``first != null &&
first.latency < 0``. Commit 591bade tests the handle in an if of its own. A
build of the testbench with sign-off's coverage options then ran
``park_writer`` to BENCH PASS, and ``.ci/run`` on 591bade passed (55 steps,
2,661 s), its sign-off of the fairness sources included. Run 54's make was
stopped in its DRC draws.

Clean checkout
--------------

A clean checkout of commit 591bade, beside the lock, with an empty home,
ran::

    make respin-3.2 SIGNOFF_FLAGS="--record -j 8" THREADS=8 FLOW_THREADS=8

from 23:53, and the release bars after sign-off, on the same build, from
02:26::

    signoff run signoff/heathfield_compact_respin.toml --release -j 4 --out build/signoff/compact_respin_release

The release bars ran from 02:26 for 7,763 s, beside the DRC draws for their
first 46 minutes, 10 minutes of a stopped run of ``.ci/run`` on commit
5c20f68 and a sign-off run of the bench, coverage and mutants on that
commit::

    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS heathfield_compact_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

::

    layout_checksums: release 3.0 final DEF byte-identical to the record (6dc73169...)
    layout_checksums: release 3.2 final DEF byte-identical to the record (ccf534e3...)
    compact-respin-checks: compact-respin-check-floorplan-placed PASS   utilization 55.9%, start 53% less 4 points to ceiling 56%
    compact-respin-checks: compact-respin-check-floorplan PASS          utilization 57.5% without fill, ceiling 58%
    compact-respin-checks: compact-respin-stage-margins PASS            WNS 135.2, 139.3, 111.2 ps against 59, 47, 35 ps
    compact-respin-checks: compact-respin-rc-correlation PASS           the flow's own layer RC, R 1.3%, C 5.5% at most (M2)
    compact-respin-checks: compact-respin-slack-correlation PASS        largest 48.9 ps at u_lane0.g_collector[7].g_slot[1].held[13], bar 58.8 ps
    band_bars: north 85%, middle 89%, south 80%, no gcell edge over capacity
    (every other project check of the target PASS)
    macro_checks: PASS every setup and hold value is the view's times 1.10
    clock_targets: PASS mean insertion 275.0 ps, port register spread 13.4 ps
    spare_spacing: PASS 448 spare cells in 32 groups, 1.05% of the placed cells, worst cell 19.95 um from a spare
    hold_buffers: total: 1933 (scan 399, macro pins 317, port registers 871, other 346)
    drop_estimate: VDD 6.62 mV 0.946%, VSS 6.62 mV 0.946% of 0.7 V

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 24 (all): issue_buffer.sv:106: 'bank_write && bank_write_bank == entry_source_bank[e][s]' inverted ...
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS heathfield_compact_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup slack at SS is +132.7 ps (``inst_data[74]`` to the input
register), hold at FF +13.9 ps in both modes, hold at SS +44.1 ps, and shift
setup +6467.5 ps. The workload gave 1000 dispatches per 1000 cycles.
Mutants 13, 97, 98 and 101 survive as in run 53. Mutant 24 is new: it
inverts the park exit's bank match in one unrolled entry and source, so that
entry leaves the park only when renamed, and ``park_writer`` parks only warp
0's entries with the pending register in source A. ``park_exit`` (aaa7480,
after this run) parks a reader in every entry with the pending register in
each source position, and fails on the same edit made to entry 13, source C
(tests/fairness/park_exit_one_slot.sed). Sign-off's bench, coverage and
mutant checks on commit 5c20f68, whose extra bench runs ``park_exit``,
passed and found mutant 24 caught by it::

    24,all,caught,heathfield_tb.test=park_exit,"...issue_buffer.sv:106: 'bank_write && bank_write_bank == entry_source_bank[e][s]' inverted ..."

DRC
---

The seeded draws checked 187 of the 200 windows (93.5%, the bar), and the
flow's deck then ran on the 70 windows that hold part of a macro, lie at a
pin edge or were never drawn (7 80 88 91 99 100 119 120 134 139 147 196
199)::

    drc_windows: PASS, 187 of the 200 windows were checked, at least 187 (93.5%), and no draw found a judged violation
    drc_undrawn_windows: FAIL 2 markers in rules outside the sign-off draws' stock rules
    drc-pin-edge: 2 ACTIVE.LUP.1 markers in windows 196, cut again with a   31 um halo
    drc_undrawn_windows: window 196: no marker
    drc-pin-edge: PASS, the 2 ACTIVE.LUP.1 markers are gone on the wide cut, every other marker is in a stock rule

The two latch-up markers come from the 1 um halo cut, which leaves out the
taps of their rows, as in runs 52 and 53. The make target ended with exit 0
at 03:33 (3 h 39 min).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 53 (5b35d15)
     - Run 55 (591bade)
   * - Setup SS func / shift
     - +142.8 / +6511.0 ps
     - +132.7 / +6467.5 ps
   * - Hold FF func / shift, hold SS
     - +14.6 / +14.6, 40.9 ps
     - +13.9 / +13.9, 44.1 ps
   * - Mean insertion, port spread
     - 275.6, 14.4 ps
     - 275.0, 13.4 ps
   * - Latency below common point
     - 163.8 ps
     - 166.1 ps
   * - Synthesized (sign-off), placed cells
     - 33,953, 41,383
     - 35,037, 42,727
   * - Hold buffers scan / macro / port / other
     - 389 / 193 / 878 / 351
     - 399 / 317 / 871 / 346
   * - Utilization placed / routed
     - 55.1 / 56.5%
     - 55.9 / 57.5%
   * - Wire (sign-off)
     - 366,089 um
     - 382,206 um
   * - Bands N / M / S at global route
     - 83 / 87 / 82%
     - 85 / 89 / 80%
   * - Layer RC, the flow's own values
     - R 1.3%, C 7.0% (M2)
     - R 1.3%, C 5.5% (M2)
   * - Slack correlation
     - 45.2 ps
     - 48.9 ps
   * - Stage margins
     - 118.6 / 142.1 / 132.2 ps
     - 135.2 / 139.3 / 111.2 ps
   * - Power / leakage TT
     - 100.3 / 1.17 mW
     - 100.8 / 1.17 mW
   * - Sign-off drop
     - 0.978%
     - 0.976%
   * - Mutants all / control
     - 29 of 30 / 15 of 20
     - 28 of 30 / 15 of 20

Utilization rose by 0.8 and 1.0 points with the park exit's logic and stays
below the 56% and 58% ceilings. The macro pin class of hold buffers grew by
124; neither that nor the other changes was traced.

Not run
-------

* ``park_writer`` and ``park_exit`` ran in Verilator at ``COLLECTORS`` 8
  only; ``COLLECTORS`` 5 ran in the simulator.
* The bank match of the other register of a source's pair is not caught by
  any run (a listed miss), since rename cancels and parks such an entry
  again.
* Hold buffers are counted by class, not traced.
