Memory limit proof
==================

Sign-off leaves mutant 98 alive: ``rtl/register_alias_table.sv:255``, the
``memory_count < 12`` check in the load branch of ``load_room``, stuck at 1
(the mutated netlist of run 23 shows which of the two copies on that line it
changes). The specification says that the state this changes, a load in
rename with 12 memory result entries held, cannot be reached, because issue
select counts the load that rename holds.

``make memory-limit-proof`` now proves by k-induction at depth 4 that a load
in rename always finds fewer than 12 memory result entries held. It runs on
issue select and the alias table, with the properties attached by ``bind``
and the rest of the block as free inputs. It assumes that at most one entry
is chosen per select, and that rename goes ahead as collector control
decides, with its collector and waiting-limit terms free. A cover run shows
that the limit is reached. ``make memory-limit-proof-selftest`` removes the
memory limit from issue select in a copy and requires a counterexample::

    memory-limit-proof: PASS, a load in rename finds fewer than 12 memory result entries held, and the limit is reached
    summary: successful proof by k-induction.
    reached cover statement ...load_at_last_entry ... step 13; ...limit_reached ... step 14
    memory-limit-proof-selftest: PASS, the bad input failed on a load in rename at the limit in step 14

============================================  ======================  ======================
Figure                                        Before                  After
============================================  ======================  ======================
Mutant 98's state unreachable                 stated in the           ``make
                                              specification           memory-limit-proof``,
                                                                      PASS in 34 s
Proof seen to fail on a bad input             not kept                step 14
Mutants caught by sign-off                    29 of 30                29 of 30
============================================  ======================  ======================

The proof also passes on a copy that carries mutant 98, and the target was
seen to fail when the prover could not decide (count invariant removed) and
on a 5 s time limit. Not proven: the one-entry assumption, which rests on the
issue buffer's age order, and the match between the copied ``rename_go``
expression and collector control. The proof covers the RTL of two modules,
not the netlist.
