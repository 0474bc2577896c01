Protocol models
===============

The ordering and flow-control rules of Heathfield-OC are checked by two
Murphi models before the RTL. Each model advances the block by one clock edge
per rule, and the inputs of that cycle (decode's packet, the writeback, and
``disp_ready``) are the parameters of the rule. Everything else is computed
from the state at the start of the cycle, as the registers of the block would
compute it. A field that no stage uses is undefined, which keeps the state
space small.

You run both models with ``model/murphi/run.sh [BUILD]`` (default
``build/model``). It needs ``rumur`` and ``gcc``, runs each model on four
threads with a limit of five minutes, and exits non-zero when a check fails,
a tool is missing or a run times out. With ``--selftest`` it runs the broken
designs listed in the test cases folder (``tests/cases/murphi/variants.txt``)
and requires every one of them to fail with its own message.

Message model
-------------

The message model (``credits.m``) holds decode, the input register with the
registered ``inst_ready``, the two configuration registers, the issue-buffer
entries with their sequence tags, the live vector, the owed-credit counter,
the block's count of credits held by decode, and the ``credit_return``
register. Rename frees any valid entry, at most one per cycle, and any renamed
instruction may be gone in any later cycle, at most one per cycle. An
instruction packet for a warp with no free entry, a credit pulse that would
give decode more credits than entries, a tag given to a second live
instruction, and a packet that lands on a held configuration packet are
errors.

============================  ================================================
Check                         Form
============================  ================================================
Credits conserved             invariant: decode's credits, the pulse, the
                              input register, the valid entries and the owed
                              credits add up to the entries, and the block's
                              held count equals decode's credits plus the pulse
Tag span                      invariant: span plus held credits never exceeds
                              the span limit
Configuration order           assertion: no packet is captured over a held
                              configuration packet, and every packet reaches
                              F2 after the configurations sent before it
No credit lost                liveness: from every state, a state with the
                              block empty and every credit at decode can be
                              reached
Deadlock                      no state whose every successor is itself
============================  ================================================

Pipeline model
--------------

The pipeline model (``pipeline.m``) holds the stages from F2 to W2: the issue
buffer with age, dependence and parked bits, issue select with its
conservative counts, rename with the register alias table (result entries
with latest bits), the collectors with slot states, age bits and the waiting
limit, the bank arbiters (oldest collector first), the two banks, dispatch
select (oldest ready collector), the D1 register, the dispatch register with
``disp_ready``, the broadcast register and the owed credits with the span
rule. The lanes return each result in any cycle after its transfer, in any
order. Only the stalls and bypasses of the specification are modelled.

A register value is named by the number of writers of that register accepted
after it, so 0 is the value that program order gives to a reader when it is
accepted. The name of every copy (bank, slot, broadcast, result entry) grows
by one when a new writer of the register is accepted, and stops at 2.
Program order is kept as a ghost age of each instruction, and its 3-bit tag is
derived from that age, so the rotation of the tags does not multiply the
state space.

============================  ================================================
Check                         Form
============================  ================================================
Ownership                     assertions: rename takes a collector and a
                              result entry only if free; invariants: one
                              latest entry per register, one collector per
                              instruction
Data                          assertion in D1: every source slot is full and
                              holds the program-order value
Memory order                  assertion at transfer: no older instruction of
                              the warp is left in the issue buffer, rename or
                              a collector
Tag order                     invariant: for every two live instructions the
                              3-bit tag difference gives the program order
                              and is never 0 or 4
Deadlock                      no state whose every successor is itself
============================  ================================================

Sizes and results
-----------------

The block is scaled down with its ratios kept: the span limit is twice the
entries, and the tag space twice the span limit.

==================  ===============  =================  ======================
Item                Block            Message model      Pipeline model
==================  ===============  =================  ======================
Warps               8                1                  1
Entries per warp    4                2                  2
Span limit          8                4                  4
Sequence tag        4 bits           3 bits             3 bits
Registers           32               none               2 (one per bank)
Sources             3                none               1
Collectors          6                none               2, waiting limit 1
Result entries      32               none               2, memory limit 1
==================  ===============  =================  ======================

These figures come from ``run.sh`` on four threads:

==================  ==============  ==============  ==========  ==============
Model               States          Rules fired     Time        Result
==================  ==============  ==============  ==========  ==============
``credits.m``       29,440          669,312         8 s         no error
``pipeline.m``      4,295,583       20,585,498      209 s       no error
==================  ==============  ==============  ==========  ==============

Neither model found a fault in the specification. The pipeline model is near
its time limit, so a slower or busier machine can push it past five minutes,
and the run then fails.

Decisions
---------

The models settle these points, which the RTL must follow:

* The block counts a returned credit as held by decode from the edge that sets
  its ``credit_return`` bit, so the span rule also covers the credit on its way
  to decode.
* The next value of ``inst_ready`` must be low when a configuration packet is
  accepted at that edge. It is a register, so the packet offered in a cycle
  never changes ``inst_ready`` in that cycle, but its kind bit does set the
  register's next value. When ``inst_ready`` follows only the input register,
  the next packet overwrites the configuration packet (variant 4 below).
* A slot that is reading (granted in C1) is not a waiting bank read for
  rule 3, because the read address is sampled at the end of C1.
* Issue select checks the memory limit on the result entries that are held,
  and rename cancels when the load in rename would exceed it.
* The D1 register keeps its value, empty or not, while ``disp_valid`` is high
  and ``disp_ready`` is low.

A design in which rename takes the result entry that is broadcast in the same
cycle was run in full (4,253,403 states, no error), so that entry could be
taken one cycle earlier than the specification allows without a fault at
these sizes.

Broken designs
--------------

Each check was seen to fail on a broken design, chosen with the ``VARIANT``
constant of the model. Every counterexample names the testbench run that must
repeat it.

========  ===========================  ============================  =========  ==============
Model     Broken design                Failing check                 Trace      Testbench run
========  ===========================  ============================  =========  ==============
credits   owed credit grows by the OR  credits conserved             7 cycles   config
          of rename and drop
credits   credit owed at the F2        credits conserved             2 cycles   errors
          write, not at rename
credits   credit returned on the live  tag span                      8 cycles   taglimit
          count, not the span
credits   ``inst_ready`` from the      configuration order           3 cycles   config
          input register only
credits   hash change also waits for   deadlock                      1 cycle    config
          an empty input register
pipeline  credit returned on the live  tag order                     10 cycles  taglimit,
          count, not the span                                                   memory
pipeline  memory instruction ignores   memory order                  10 cycles  memory
          rename and collectors
pipeline  bank written on the latest   data                          12 cycles  chains
          bit at the end of the cycle
pipeline  rename takes the D1          ownership (collector)         10 cycles  backpressure
          collector before the
          dispatch register loads
pipeline  a result entry is free when  ownership (result entry)      10 cycles  results
          its latest bit is clear
pipeline  new entry sets bits against  deadlock                      9 cycles   chains
          the entry freed in rename
========  ===========================  ============================  =========  ==============

In the OR design the warp sends instruction A, is enabled, disabled, and then
sends instruction B. In the cycle in which B is dropped for the disabled warp,
A leaves its entry at rename, and the two owed credits count as one, so decode
ends with one credit less than entries.

In the ``inst_ready`` design a configuration packet with a hash change is
accepted and ``inst_ready`` stays high in the next cycle, so the following
instruction packet is captured over the held configuration packet.

In the live-count design of the pipeline, a load without its result stays
live while younger instructions pass through the warp's two entries, and
credits keep coming back because the live count stays low. The fourth
instruction after the load gets a tag that differs from the load's by 4, so
its order against the load can no longer be told from the tags, and a later
memory instruction would be ordered before the load.

In the latest-bit design, a writer of r0 is broadcast in the rename cycle of
the next writer of r0. The rename clears the latest bit before the end of the
cycle, the bank is not written, and a later reader of r0 collects the value
from before the first writer.

What is left out
----------------

* Rule 3 cannot fail at these sizes. A reader whose bank read waits would have
  to lose the bank arbitration for six cycles, from the rename of the younger
  writer to its bank write, and two collectors with one source each never make
  six older requests for one bank. A design without rule 3 runs clean here
  (4,298,767 states), so the banks run of the testbench must cover a writer of
  a register under a delayed bank read.
* The pipeline model holds one warp, one source per instruction (no slot B or
  C), two registers and hash function 0. Round-robin selection between warps,
  the dispatch bound of rule 11, configuration, reset and protocol errors of
  the lanes (rule 9) are not modelled there.
* The message model holds one warp. With two warps it ran for more than twenty
  minutes without finishing, so the independence of the warps' credits is not
  checked.
* The pipeline model has no liveness check, because the liveness proof of the
  model checker did not finish in time at this size. A stuck instruction stays
  live, so the span rule stops the warp and the model reaches a stuttering
  state, but a select and cancel that repeat for ever would not be seen.
* Value names stop at 2, so a value two or more writers old is not told
  apart from an older one, and ages stop at 4.
