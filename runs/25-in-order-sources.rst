In-order sources
================

Release 1.1 adds the in-order debug mode on a patched copy of the locked
release 1.0 sources. ``make in-order-sources`` applies eco/in_order/rtl.patch,
model.patch and tb.patch to a copy under build/in_order and stops on any hunk
that does not apply exactly. The runs below were made on the sources of
commits 3f2ab82 (bench and model) and 33fdff8 (proofs).

The release 1.0 bench fills bits 73:10 of every configuration packet from its
random generator, so on the patched RTL about half its traffic would run in
order (design review E2). The patched bench drives bit 10 to 0 in the twelve
release 1.0 runs, which then print the same summaries and figures on the
patched RTL as on release 1.0. The reference model keeps the ``in_order``
register and marks each instruction accepted after a packet that sets it; a
packet that clears it takes the mark off every instruction not yet
dispatched. The bench fails a marked instruction dispatched before an older
instruction of its warp, which is the port-level form of the guarantee (E4).
Five runs cover the mode, as an extra bench of the release 1.1 configuration,
since the design's bench holds at most twelve runs.

``make in-order-bench-selftest`` applies eight bad edits to a copy of the
patched RTL. Each is a mutant of the changed logic, and each must fail its
named run with its own message::

    signoff run signoff/heathfield_in_order.toml --only design,bench,coverage,mutants -j 3
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 407 s
    in_order_bench_selftest: PASS, each of 8 bad inputs failed its run with its error
    in-order-rtl-equivalence: PASS, 36963 signals proven equal, among them 281 registers and 20 ports, 34 s
    in-order-memory-limit-proof: PASS, k-induction 33 s; limit reached at step 14, load at the last entry at 13, also with the register held at 1

===================================  ================  ===========================
Bad edit                             Run               Message
===================================  ================  ===========================
select ignores ``in_order``          in_order          in-order instruction
                                                       dispatched before an older
                                                       one
ordering term without collectors     in_order          the same
written only with a hash change      in_order          the same
one cycle late                       in_order_switch   passed an older one after
                                                       the set
never cleared                        in_order_switch   did not pass after the
                                                       clear
not reset                            in_order_reset    did not pass after reset
not written with a hash change       in_order_hash     passed an older one during
                                                       the drain
memory limit counts every one        in_order_memory   held with twelve loads
                                                       outstanding
===================================  ================  ===========================

======================================  ================  ===================
Figure                                  Release 1.0       Patched sources
======================================  ================  ===================
Twelve release 1.0 runs                 pass              pass, bit 10 at 0
``dispatch_per_kcycle``                 1000              1000
``in_order_dispatch_per_kcycle``        -                 1000
Coverage, lines and branches            100%, 100%        100%, 100%
Mutants caught, all and control         29 of 30, 19/20   29 of 30, 19/20
RTL proof against release 1.0           -                 36,963 signals
Memory limit proof                      pass, 33 s        pass, 33 s, with
                                                          ``in_order`` free
======================================  ================  ===================

The RTL-to-RTL proof (``make in-order-rtl-equivalence``) ties the register
to 0 in a copy, checks that the tie changes exactly its three lines, and
proves the copy equal to release 1.0 at every register, port and named net.
The equivalence checker of the flow takes only a netlist as its second
design, so the proof runs in Yosys (tools/README.rst). Its self-test changes
one unrelated condition and fails with 32 unproven points.

Weaknesses: coverage says nothing about the new mode, since the twelve
release 1.0 runs already reach every line with the bit at 0; only the eight
bad edits show that the new checks work. The rate of 1000 in the in-order
run comes from eight warps served round robin, which hides the one-at-a-time
limit within a warp; no rate with fewer warps or dependent traffic was
measured. An extra bench does not count at a release, so ``--release`` does
not run the five new runs; ``make test`` runs them through the coverage and
mutant checks and the bench self-test. The RTL proof rests on Yosys's reader
and ``equiv_simple``, models no X, and takes unreset registers as equal at
power-up.
