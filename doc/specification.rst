Heathfield-OC specification
===========================

Heathfield-OC is the out-of-order issue and operand-collect unit of one
sub-core of an embedded GPU shader core. It takes decoded warp instructions
from decode, renames their source registers, collects their operands from a
banked register file or from the writeback bus, and dispatches one ready
instruction per cycle to the eight execution lanes. It runs on the 850 MHz
shader clock in ASAP7 and is placed 16 times in the GPU, as one flat hard
block with nine register-file macros. The level, the top module and every
sign-off file are named ``heathfield``.

The ports, the packet and control formats and the outcome of every collision
are given in the Heathfield-OC interface document. This document describes how
the block meets them.

Sizes
-----

===================  =========================================================
Item                 Value
===================  =========================================================
Warps                8
Issue buffer         4 entries per warp, 32 in all
Registers            32 per warp, each 8 lanes of 32 bits (256 bits)
Register banks       2, each four ``fakeregfile_128x64`` side by side
Payload store        one ``fakeregfile_32x46``, one row per issue-buffer entry
Collectors           ``COLLECTORS`` = 8 (legal range 5 to 8), slots A, B, C
Result entries       ``RESULTS`` = 32, so a result tag is 5 bits
Sequence tag         4 bits per warp, wrapping
Scan chains          16
===================  =========================================================

A collector is taken in rename and can be taken again in the cycle after its
instruction is steered to the dispatch register. For a two-source instruction
whose operands are in different banks that is four cycles, so four collectors
sustain one dispatch per cycle. At most ``COLLECTORS`` - 4 collectors may hold
an instruction with a source that waits on a broadcast, so an instruction that
waits for a long load takes no collector from the stream, and ``COLLECTORS``
is at least 5.
The value is chosen from the first synthesis of the whole design: the cell
count at ``COLLECTORS`` = 6 is taken, and ``COLLECTORS`` is set to the value
in the range whose count is nearest 50,000. The first synthesis gave 28,649
logic cells at 6 and 33,542 at 8 (26,643 at 5, 31,710 at 7), so
``COLLECTORS`` is 8. No legal value reaches 50,000, because the front end and
the alias table came out smaller than the plan's estimate, and no logic is
added to reach a size.

A result entry is taken in rename (cycle 0) and freed in the broadcast of its
result. With a lane latency of L cycles from the dispatch transfer to the
result at the port, the instruction is on the dispatch port in cycle 4, its
result arrives in cycle 4+L and is broadcast in cycle 5+L, so one entry is
held for L+6 cycles. The sustained workload uses L = 8 and needs 14 entries.
Memory instructions hold at most 12 result entries and waiting instructions
at most ``COLLECTORS`` - 4, so at least 16 are left for the stream, which
sustains the rate for any L up to 10. Without loads or waiting writers, 32
entries sustain it up to L = 26. The result tag is therefore 5 bits wide on
``wb_tag`` and in ``disp_ctrl``.

Each warp carries a 4-bit sequence tag. A warp's tag span is kept at eight or
less (see Credits below), so two live tags of one warp are ordered by their
difference modulo 16.

The instruction packet holds the kind bit, the warp, four register fields
with valid bits, the memory bit and the 46-bit payload, which is 75 bits. The
instruction port is 75 bits wide rather than the 96 first estimated, because
every input bit must be read and the payload store is 46 bits wide.

Pipeline
--------

============  ================================================================
Stage         Work in the cycle
============  ================================================================
F1 accept     ``inst_data`` is captured in the input register
F2 write      the packet fills a free entry of its warp, its payload is
              written to the payload macro, it is given the warp's next
              sequence tag, and its dependence and age bits are set
I1 select     one eligible entry is chosen, its register fields are loaded
              into the rename register, and its payload row address is
              presented to the payload macro
I2 rename     sources are looked up in the register alias table, a collector
              and (for a destination) a result entry are taken, the
              destination is renamed, the payload is captured in the
              collector, the entry is freed and its credit becomes owed
C1 arbitrate  each bank grants one waiting slot and sends its row to the four
              macros
C2 read       the macro data is captured in the slot, and dispatch select may
              grant the collector
D1 steer      the granted collector's 768 operand bits and its control are
              loaded into the dispatch register, and the collector is freed
W1 capture    ``wb_*`` is captured in the broadcast register
W2 broadcast  the tag is compared with every waiting slot, matching slots
              capture the data, dispatch select may grant, the bank is written
              if the entry was the latest writer, and the result entry is
              freed
============  ================================================================

In each cycle the block performs at most one issue, one read per bank, one
bank write, one broadcast and one dispatch.

An instruction with no register source can be granted in C1, so it reaches
the port one cycle earlier than one that reads a bank (cycle a+6 for a packet
accepted in cycle a).

A result that reaches the writeback port in cycle 0 is broadcast in cycle 1.
A dependent already waiting in a collector is granted in cycle 1, steered in
cycle 2 and is on the dispatch port in cycle 3. A dependent renamed in cycle 1
reads the bank (C1 in cycle 2, C2 in cycle 3, D1 in cycle 4) and is on the
port in cycle 5. Five cycles is the most that the requirements allow, so no
stage may be added on either path.

Rename cancel
~~~~~~~~~~~~~

Issue select works from a conservative count of free collectors and result
entries that assumes the dispatch register loads. When rename finds no free
collector, no free result entry for a destination, the memory limit of 12
result entries reached by a load, or a source that must wait on a broadcast
while ``COLLECTORS`` - 4 collectors already hold such an instruction, it
cancels. Nothing is written, the entry stays valid and keeps its dependence
bits, and it can be selected again. An entry cancelled for the waiting limit
is parked, and a parked entry is eligible only while fewer than
``COLLECTORS`` - 4 collectors wait on a broadcast. Younger independent entries
of its warp pass it meanwhile. From release 3.2 on, a parked entry keeps the
sources that were pending in rename and leaves the park in the cycle after
the last of them is broadcast, so with its operands back it needs no waiting
collector and is selected like any other entry. Rename also parks an
instruction that is not parked and has a source that must wait on a
broadcast while a parked entry could be selected but for the waiting limit.
Such an entry is valid, not in rename and without a dependence bit, it meets
the memory and destination rules of Issue select, and a collector is free
and, for a destination, a result entry (for a load, also a memory result
entry). Here the collector and result entries that the instruction in rename
would take count as free. An instruction selected in the cycle before a
waiting collector frees would otherwise take it ahead of the parked entry
that is selected in the next cycle. A parked entry that cannot issue, for
example a load held at the memory limit, holds back no other instruction, so
an instruction that nothing contends with keeps the cycles of the Writeback
port in the interface document.

Units
-----

========================  ==============================  =====================
Unit                      Module                          Place
========================  ==============================  =====================
Input stage               ``instruction_input``           north, west
Issue buffer              ``issue_buffer``                north
Dependence checker        ``dependence_checker``          north
Issue select              ``issue_select``                north
Register alias table      ``register_alias_table``        north, middle
Collector control         ``collector_control``           middle
Collector lane            ``collector_lane`` (8 copies)   south, one per lane
Register bank             ``register_bank`` (2 copies)    middle band
Wrappers                  ``sram_two_port``,              beside their users
                          ``clock_gate``, ``clock_mux``
========================  ==============================  =====================

Only the wrappers name kit cells or macros.

Input stage
~~~~~~~~~~~

The input stage holds the reset register, the input register, the two
configuration registers and the credit logic. It keeps for each warp the next
sequence tag, a 16-bit live vector indexed by sequence tag, the oldest live
tag, the count of credits that decode holds (0 to 4), and the count of owed
credits (0 to 4). A live bit is set when the instruction is written in F2 and
cleared when the instruction is gone. The oldest live tag then moves forward
over clear bits, up to the next tag. The tag span is the next tag minus the
oldest live tag, plus one while the input register holds an instruction of
the warp. In each cycle, a warp with owed credits whose span plus held credits
is below eight returns one credit. Owed credits grow by one for each entry
freed in rename and by one for each packet dropped for a disabled warp, both
in the same cycle where they meet.

Issue buffer and dependence checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry e belongs to warp e/4. It holds in flops its valid bit, sequence tag,
register fields with valid bits, memory bit, a parked bit, and for each other
entry of its warp an age bit (the other entry is older) and a dependence bit.
From release 3.2 on it also holds a waiting bit for each source. Rename sets
the waiting bits of an entry that it parks from the sources pending there.
The bank write of a broadcast clears the waiting bit of each source whose
warp, register pair and bank match its row and bank, and the parked bit is
set while any waiting bit is. A parked entry's producer stays the latest
writer of its register until the entry is renamed, because the dependence
bits hold back every younger writer of that register, so its result always
writes the bank.
When a packet is written, its age bits are set against every valid entry of
its warp, and its dependence bit against such an entry is set if either writes
a register that the other reads or writes. When an entry is freed in rename,
every age and dependence bit that points at it is cleared at the same edge,
including the bits of an entry written in that cycle. The rest of the packet,
the payload, is written to row e of the payload macro.

Issue select
~~~~~~~~~~~~

An entry is eligible when all of these hold:

* it is valid, not in rename, and has no dependence bit set
* it is not a memory instruction, or it has no older entry and no instruction
  of its warp is in rename or in a collector
* it has no destination, or no instruction of its warp is in rename or has a
  bank read waiting in a collector (this holds rule 3 for the whole warp
  rather than for one register, which costs rate only under bank conflicts)
* a collector is free, counting the one that leaves in D1 and the one that
  rename takes
* it has no destination, or a result entry is free after the one that rename
  takes, and a load finds fewer than 12 result entries held by memory
  instructions
* it is not parked, or fewer than ``COLLECTORS`` - 4 collectors wait on a
  broadcast

Within a warp the oldest eligible entry is chosen by its age bits. The warps
are served least recently renamed first. Their order is kept as one bit for
each pair of warps, reset to warp 0 first. For the select of a cycle, the
warp in rename stands behind every other, and when rename takes its
instruction that warp moves behind every other. A select that rename cancels
leaves the order as it was, so the cancelled warp keeps its place.

An eligible warp is passed only by warps ahead of it, and each of those moves
behind it once its instruction is renamed. A warp with an eligible entry is
therefore renamed in one of the first eight cycles in which it has an
eligible entry and no instruction in rename, not counting a cycle whose select
rename cancels. ``make fairness-select-order-proof`` proves this by
k-induction on issue select alone, with every input free in every cycle and
one oldest eligible entry assumed in each warp, together with the order
staying a strict total order and a grant in every cycle with an eligible
entry. A cover trace reaches a warp passed seven times.

The result and memory counts are exact, and the park rule of Rename cancel
keeps a freed waiting collector for a parked entry that could be selected, so
an entry that waits for one of these units is eligible in every cycle in which
one is free. Its warp is then renamed within eight such cycles. Within the
warp the oldest eligible entry is chosen, so each rename of another
instruction of the warp starts the entry's count again. The warp's four
entries and its tag span limit how often that happens. A parked entry with a
destination and a pending source waits for two units at once, a waiting
collector and a result entry, but its operands are not ready then. Once the
last of its pending sources is written it leaves the park and waits for one
unit at a time like any other entry. ``park_writer`` runs traffic that frees
the two units in different cycles, which passed a writer that stayed parked
without end. In releases 1.0 to 3.1 the warps are
served round robin, starting after the warp that issued last, and the pointer
moves on at every select, including one that rename cancels. There such an
entry competes only in the cycles in which a unit is free, and it can starve.

The result count and the memory count both take the entry that rename may
take in the same cycle as held, and an entry that the broadcast of the same
cycle frees as free. A load held at the memory limit is therefore eligible in
the broadcast cycle (W2) of a memory instruction's result and is renamed in
the next cycle. The interface document gives the cycle in which it then
reaches the dispatch port. Because the load that rename holds is counted too,
a load never reaches rename with 12 result entries held by memory
instructions. The memory limit therefore never cancels a rename, and its
check in rename is kept as a guard.

``make memory-limit-proof`` proves this by k-induction on issue select and the
alias table, with the rest of the block as free inputs. It assumes that at
most one entry is chosen in a cycle, and that rename goes ahead as collector
control decides, with its collector and waiting limit terms left free.

Register alias table
~~~~~~~~~~~~~~~~~~~~

The table is an associative store of the 32 result entries. Each entry holds
a valid bit, a latest bit, the warp, register, sequence tag and memory bit of
its instruction. A source of warp w and register r is pending when a valid
entry with the latest bit set matches w and r and is not broadcast in the same
cycle. The match gives the tag. Rename takes the lowest free entry, sets it
valid and latest, and clears the latest bit of any other entry of the same
warp and register. The broadcast frees its entry and clears its latest bit,
writes the bank if the latest bit was set at the start of the cycle, and
clears the live bit of the instruction.

Collector control
~~~~~~~~~~~~~~~~~

Each collector holds a busy bit, the instruction's warp, sequence tag, result
tag, destination flag and payload, age bits against the other collectors, and
for each slot a state (empty, waiting for a broadcast with a tag, waiting for a
bank with the bank and row, reading, or full). The collector taken in rename is
the lowest free one, and it becomes younger than every busy collector.

Each bank arbiter grants one slot waiting for that bank, from the oldest
collector, A before B before C. The granted slot is reading in C2, and the
lane registers capture that bank's data at the end of C2. In W2 every slot
waiting on the broadcast tag captures the broadcast data.

A collector is ready when every slot is full or is captured at the end of the
cycle. Dispatch select grants the oldest ready collector other than the one
in D1. The D1 register holds its collector while ``disp_valid`` is high and
``disp_ready`` is low, and otherwise takes the new grant. When the dispatch
register loads, the collector in D1 is freed.

Collector lane
~~~~~~~~~~~~~~

Lane l holds bits 32l+31 to 32l of every slot of every collector, the capture
muxes (hold, bank 0, bank 1, broadcast), the steering mux, and its part of the
dispatch register and of the broadcast register. The slot registers, the
dispatch register and the broadcast data register are clocked through clock
gates whose enables come from collector control.

Register bank
~~~~~~~~~~~~~

Bank b holds four ``fakeregfile_128x64`` macros. Macro m holds lanes 2m and
2m+1, so one read returns a whole 256-bit register. The read address is
presented in C1 and the data is captured in C2. The write address and data
are presented in W2. Every write is a whole register, so the write masks are
tied high. Read and write ports are clocked by the same clock.

Ordering rules
--------------

These rules decide correctness, and each has a directed test.

1. An entry may issue ahead of an older buffered entry of its warp only if
   neither writes a register that the other reads or writes.
2. A memory instruction issues only when no older instruction of its warp is
   left in the issue buffer, in rename or in a collector, so memory
   instructions of a warp are dispatched in program order. The block holds it
   also while a younger instruction of its warp is in a collector.
3. An instruction that writes a register is held while an instruction of its
   warp still has a bank read outstanding, because the bank could otherwise be
   overwritten before that read.
4. Each result entry carries a latest bit, which is set when the entry is
   taken and cleared when a younger writer of the same register is renamed or
   the entry is freed. A writeback is always broadcast. It writes the bank if
   its entry is the latest at the start of the cycle. The register stays
   pending while any entry of it is the latest, so a rename in the broadcast
   cycle wins.
5. A source whose tag is broadcast in its own rename cycle is read from the
   bank. The bank write lands at the end of that cycle, and the read address
   is sampled one cycle later at the earliest.
6. A warp's tag span plus the credits that decode holds for it never exceeds
   eight. The span runs from the oldest live instruction to the newest
   accepted one, inclusive. A count of live instructions is not enough,
   because one old live instruction lets the tags of the others run on.
7. Two sequence tags of one warp are ordered by their difference modulo 16,
   which is unambiguous because the span is at most eight. Inside the block
   the age bits give the same order.
8. A new entry sets no dependence or age bit against an entry that is freed in
   the same cycle, and freeing an entry clears every bit that points at it.
9. A writeback whose tag names a free result entry is ignored, and the
   testbench flags it as a protocol error.
10. Owed credits are counted, so a credit from rename and one from a dropped
    packet in the same cycle are both returned.
11. Dispatch select grants the oldest ready collector, so an instruction woken
    under full traffic from other warps waits at most ``COLLECTORS`` - 1
    dispatches.
12. Memory instructions hold at most 12 result entries.

Configuration and reset
-----------------------

A configuration packet stays in the input register until it is applied, and
``inst_ready`` is low meanwhile, so no packet can overtake it. Warp enables
take effect in the next cycle. An instruction packet for a disabled warp is
dropped in F2 and its credit is owed at once. Instructions of a warp accepted
before it was disabled issue and complete as usual, so the block always
drains. A hash change is applied only when no instruction is left in the
block.

``rst_n`` is captured in the reset register next to its pin, and the
register's output is distributed to the control registers, which are cleared
synchronously. The block is in reset in every cycle in which the reset
register holds an asserted reset. ``inst_ready``, ``disp_valid`` and
``credit_return`` are ANDed with the reset register after their own registers,
and ``wb_valid`` is ignored in those cycles. The ``inst_ready`` register is
set during reset, so a packet is taken in the first cycle out of reset. The
interface document gives the cycles.

Clocks, modes and budgets
-------------------------

============  ============  ===================================  ==============
Clock         Port          Period                               Mode
============  ============  ===================================  ==============
``clk``       ``clk``       1176 ps (850 MHz, rounded down)      ``func``
``scan_clk``  ``scan_clk``  10 ns                                ``shift``
============  ============  ===================================  ==============

One ``clock_mux`` cell selects ``scan_clk`` when ``scan_mode`` is high, and
every register and macro is clocked below it. The flow places the mux below
the clock pins, and the clock tree builder then moves it towards the middle
of its loads (to x = 93.1 um, y = 40.0 um in run 23), so ``clk`` runs about
63 um on M7 from its pin to the mux. In
``func`` mode ``scan_mode`` and ``scan_en`` are 0, and in ``shift`` mode both
are 1. Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
35 ps of setup and 8 ps of hold uncertainty. The macros have only a typical
timing view, so they carry a 10% derate and their figures are estimates.

==============  ===========================  ============  ============
Interface       Ports                        Input delay   Output delay
==============  ===========================  ============  ============
Writeback       ``wb_*``                     590 ps
Instruction     ``inst_*``                   530 ps        530 ps
Dispatch        ``disp_*``                   470 ps        470 ps
Credits         ``credit_return``                          530 ps
Other, func     ``rst_n``, scan ports        590 ps        530 ps
Shift           every port                   3.0 ns        3.0 ns
==============  ===========================  ============  ============

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF, and port
delays count from the mean clock arrival at the registers.

The one-cycle paths that need the most care are rename in I2 (alias-table
match, broadcast compare, allocation and slot write), the wakeup compare and
capture enables in W2, dispatch select, the 768-bit steering in D1, and the
bank read into the slots in C2. Rename is the longest, so the register fields
are muxed into the rename register in I1 and the alias table is an
associative match, which leaves the match, an encoder and the slot write in
I2.

RTL freeze
----------

The RTL was frozen at commit 2b24677. The last changes before the freeze
each answered a report or a failing test:

==============================================  ================================
Change                                          Answers
==============================================  ================================
``COLLECTORS`` set to 8                         the first synthesis counts
Tag span taken modulo 16 before it is widened   the ``taglimit`` run, which saw
                                                credits withheld after the tags
                                                wrapped
Result room counts the entry that the           the ``results`` run, which read
broadcast of the same cycle frees               969 dispatches per 1,000 cycles
                                                at a lane latency of 26
Bank computed in F2 and kept per entry, the     the synthesis timing report, in
broadcast tag decoded in W1, one-hot            which the broadcast tag into the
collector warps, separate lane capture          bank write enables missed by
selects, copies of the reset register for the   75.6 ps before layout
port ANDs
==============================================  ================================

A later change to rtl/ needs a reason from a sign-off report, a review
finding or a failing test, and is listed here with that reason.

Technology set-up
-----------------

The technology set-up is built by script from the installed kit at build
time (``make tech``, which runs tech/setup.tcl). It reads the platform's
configuration, the standard-cell Liberty files, the technology LEF and the
extraction rules of the kit, the clock period from the functional
constraints, and the routing density measured on this block's layout
(tech/routing_density.txt), and it types in no value. It only removes cells or tightens
estimates and margins, so the kit's rules and decks still apply in full.
It writes four files to build/tech/:

================  ==============================  ===========================
File              Contents                        Read by
================  ==============================  ===========================
dont_use.txt      cells that no step may use      synthesis, and the flow as
                                                  its dont-use list
clock_cells.tcl   clock buffers and inverters in  no step (run 14)
                  each threshold flavour
layer_rc.tcl      resistance and capacitance per  every estimate of wires in
                  unit length of M2 to M7, and    the flow, and the layer RC
                  the values for signal and       and slack correlation
                  clock wires before routing      checks
margins.tcl       setup margin of each stage      repair at placement, clock
                                                  tree and global route, and
                                                  ``make stage-margins``
================  ==============================  ===========================

The values below are those that the set-up gave for the layout of run 23
(commit 15cf4a9).

Cells
~~~~~

The dont-use list is the platform's own list (``*x1p*_ASAP7*``,
``*xp*_ASAP7*``, ``SDF*`` and ``ICG*``) and the flops that have no scan
twin. A flop is barred when no scan flop of the RVT SS library has the same
clock edge, the same asynchronous pins and the same output for each value of
D with SE low, because the scan flow swaps every functional flop for its
twin. The kit gives three such flops, which are barred in every flavour:
``DFFLQx4``, ``DFFHQx4`` and ``DFFASRHQNx1``. The clock gates are
instantiated in the ``clock_gate`` wrapper, so barring ``ICG*`` only keeps
synthesis and repair from adding others.

The clock cell list holds, for each of LVT, RVT and SLVT, the buffers and
inverters of drive 4 and up that the dont-use list leaves: ten buffers
(``BUFx4`` to ``BUFx24``) and sixteen inverters (``CKINVDCx5p33`` to
``CKINVDCx20`` and ``INVx4`` to ``INVx13``). The clock tree step does not
read the list, and the tree builder chooses among all buffers that the
dont-use list leaves. The tree of the layout of run 23 holds 743 buffers,
76 of them ``BUFx2`` and ``BUFx3``. Run 14 gave the tree builder the RVT
buffers of the list only, on the layout of run 13, whose tree held 573
buffers: the tree came out about 25 ps later, its WNS after repair fell
from +150.9 ps to +126.9 ps, and global routing overflowed, so the list
stays a reference for the clock cells.

Layer RC
~~~~~~~~

The layer RC used for every estimate in the flow is derived from the kit's
extraction rules and a measurement of this block's routed nets. The resistance of each layer from
M2 to M7 is the rules' own wire resistance at the layer's default width, which
is the width that the router draws. The capacitance is the rules' sum of
coupling and fringe on the two sides of a default-width wire, averaged over
the spacing to the nearest metal on each side and over the nearest covered
layers below and above, both as measured on this block's routed nets. The
nearest covered layers select the rules' table. Only layers within five of the
wire count, as in extraction, the substrate lies below M1, and M8 and M9 count
where the supply grid covers the wire. Diagonal tables are left out. Clock
wires take the mean of the layers that the routed tree uses, weighted by its
length on each, and other wires before routing take the mean of M2 to M7.

The measurement is made by ``make routing-density`` on the routed layout and
kept in tech/routing_density.txt, which the set-up reads. The figures in use
were measured on the layout of commit 15f9336, which gives the figures of run
13. Track use is the routed length over the length of all tracks of the layer
across the die, and every other figure is a share of the routed length on the
layer.

=====  ==========  ==========  ===========  ===========  =============  =======
Layer  Track use   Neighbour   No           Substrate    Nothing        Clock
                   at one      neighbour    nearest      covering       tree
                   pitch       within the   below        above
                               rules
=====  ==========  ==========  ===========  ===========  =============  =======
M2     10.4%       39.6%       0.9%         77.2%        35.4%          17.6%
M3     18.8%       27.4%       17.7%        65.2%        50.2%          22.3%
M4     21.0%       29.4%       12.3%        60.0%        53.1%          23.0%
M5     11.9%       17.3%       31.6%        46.1%        68.6%          12.5%
M6     13.6%       16.8%       33.3%        35.7%        64.6%          14.1%
M7     5.6%        10.1%       60.1%        34.9%        76.7%          10.6%
=====  ==========  ==========  ===========  ===========  =============  =======

A neighbour at one pitch lies on the next track, at the minimum spacing. The
supply straps on M9 cover 20% to 33% of the routed length on every layer, and
are the nearest covered layer above for 17% to 29% of it.

The set-up gives these values:

=====  ==========  ==========  ============  ==========
Layer  Width (um)  Pitch (um)  R (ohm/um)    C (fF/um)
=====  ==========  ==========  ============  ==========
M2     0.018       0.036       29.71         0.1579
M3     0.018       0.036       31.29         0.1342
M4     0.024       0.048       18.04         0.1516
M5     0.024       0.048       18.99         0.1308
M6     0.032       0.064       11.88         0.1374
M7     0.032       0.064       12.51         0.1186
=====  ==========  ==========  ============  ==========

Signal wires before routing get 20.40 ohm/um and 0.1384 fF/um, and clock
wires 21.71 ohm/um and 0.1407 fF/um. The file
also lists, for comparison, the capacitance of a lone wire over the
substrate and of a wire between neighbours at the least spacing.

Stage margins
~~~~~~~~~~~~~

Each stage closes to its own setup margin, and the loss of WNS into the
next stage must stay within that margin. Each margin is a share of the
clock period of the functional constraints (1176 ps), rounded to the
picosecond.

==============  ==========  ===================================================
Stage           Margin      What the next stage adds
==============  ==========  ===================================================
Placement       59 ps (5%)  clock skew of the built tree (about 30 ps), the 5%
                            derate on the unshared clock latency, and the hold
                            buffers at the macro inputs
Clock tree      47 ps (4%)  routed layers and detours round the macro band and
                            the collector buses
Global route    35 ps (3%)  the difference between estimate and extraction,
                            which the correlation target bounds at 5%
==============  ==========  ===================================================

Correlation and margins
~~~~~~~~~~~~~~~~~~~~~~~

The layer RC is compared with extraction of every routed net of the layout
by ``make rc-correlation``, which takes for each layer the median of the
extracted resistance and capacitance per unit length over the wire shapes,
each weighted by its length. The slack of the 1,000 worst endpoints of the
estimate and of extraction, in the functional mode at SS, is compared by
``make slack-correlation``, on the union of the two lists. The estimate uses
the global routes and the layer RC, as the flow does. ``make stage-margins``
compares the setup WNS at SS of each stage. An error is the extracted value
less the set-up's, over the set-up's, so a negative error means that the
set-up is pessimistic, and a positive slack difference means that the
estimate is.

The figures are those of run 23 (commit 15cf4a9).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 14 10 10

   * - Figure
     - Set-up or stage
     - Extracted or next stage
     - Error or loss
     - Limit
     - Result
   * - M2 resistance (ohm/um)
     - 29.71
     - 30.06
     - +1.2%
     - 10%
     - met
   * - M3 resistance
     - 31.29
     - 31.45
     - +0.5%
     - 10%
     - met
   * - M4 resistance
     - 18.04
     - 18.13
     - +0.5%
     - 10%
     - met
   * - M5 resistance
     - 18.99
     - 19.04
     - +0.3%
     - 10%
     - met
   * - M6 resistance
     - 11.88
     - 11.94
     - +0.5%
     - 10%
     - met
   * - M7 resistance
     - 12.51
     - 12.54
     - +0.2%
     - 10%
     - met
   * - M2 capacitance (fF/um)
     - 0.1579
     - 0.1498
     - -5.1%
     - 10%
     - met
   * - M3 capacitance
     - 0.1342
     - 0.1335
     - -0.5%
     - 10%
     - met
   * - M4 capacitance
     - 0.1516
     - 0.1553
     - +2.4%
     - 10%
     - met
   * - M5 capacitance
     - 0.1308
     - 0.1265
     - -3.3%
     - 10%
     - met
   * - M6 capacitance
     - 0.1374
     - 0.1415
     - +2.9%
     - 10%
     - met
   * - M7 capacitance
     - 0.1186
     - 0.1253
     - +5.7%
     - 10%
     - met
   * - Worst slack (ps)
     - +112.0
     - +117.9
     - +5.9
     - 58.8
     - met
   * - Endpoint slack difference, median of its size (ps)
     -
     -
     - 16.1
     -
     -
   * - Endpoint slack difference, 90th percentile of its size (ps)
     -
     -
     - 28.2
     -
     -
   * - Largest endpoint slack difference (ps), at
       ``u_alias_table.valid[18]``
     - +183.0
     - +235.0
     - +52.0
     - 58.8
     - met
   * - Endpoints beyond 58.8 ps (5% of the period)
     -
     -
     - 0 of 1,064
     - 0
     - met
   * - Placement WNS at SS (ps), loss into the clock tree
     - +124.2
     - +130.8
     - -6.6
     - 59
     - met
   * - Clock tree WNS at SS, loss into global route
     - +130.8
     - +111.9
     - +19.0
     - 47
     - met
   * - Global route WNS at SS, loss into detailed route
     - +111.9
     - +109.1
     - +2.8
     - 35
     - met

Each stage's WNS is above its own margin (the limit of the last three
rows), and each loss is within it.

Floorplan
---------

The die is 2:1 and was set at RTL freeze from 46% starting utilization (cell
area after scan insertion plus macro area, over the core area). The
scan-inserted netlist of the frozen RTL holds 39,185 cells of 7,086.7 um2
beside 2,349.3 um2 of macros. With the core 2.16 um inside the die and the
height rounded up to whole rows of 0.27 um, the outline is:

=========  ======================================================
Item       Value
=========  ======================================================
Die        209.52 um by 104.76 um, 21,949 um2
Core       205.20 um by 100.44 um, 20,610 um2 (372 rows)
South      4,323 M5 tracks for 1,091 pins, 3.96 tracks a pin
=========  ======================================================

The trial netlist was laid out on a die of 210 um by 105 um. The data of each lane moves only north and
south, so the block is cut into eight lane columns.

=========  ===================================================================
Band       Contents
=========  ===================================================================
North      input stage, issue buffer, dependence and select, alias table,
           payload macro at the east end
Middle     four lane-pair columns of bank macros, with collector control in
           the middle of the width between lanes 3 and 4
South      collector lanes 0 to 7 under their macros, with the dispatch and
           broadcast register bits against their own pins
=========  ===================================================================

Each lane pair's two macros (bank 0 and bank 1) stand upright side by side,
with their pin edges facing a shared channel. The channel also holds the hold
buffers at the macro inputs, since each input needs about 50 ps of hold at
every corner. The south edge carries, from the west, lane 0's ``disp_a``,
``disp_b``, ``disp_c`` and ``wb_data`` bits, lane by lane to lane 3, then the
control pins, then lanes 4 to 7. The north edge carries the instruction port,
the credits, the clocks in the middle, the reset and the test controls.
``scan_in`` enters on the west edge and ``scan_out`` leaves on the east edge.
Each chain takes the flops of one horizontal band, and after the clock tree
is built its flops are stitched again by clock leaf (run 17).

The payload macro stands in the north-east corner with its pins facing west.
Its write data comes from the input register under the instruction pins,
which are centred on the west quarter of the north edge, so it crosses most
of the width. Its read data goes to the payload register of every collector,
which placement puts beside the macro, and from there to the dispatch
register. The corner is kept because every data path of the macro has more
than 300 ps of setup slack there, and the places nearer the data flow were
found to cost routing room and slack elsewhere.

Run 18 measured the routed layout with the macro in the corner, and laid the
block out again with the macro over the collector control gap at the foot of
the north band (x 106.758 um, pins facing west), the one place between the
instruction pins and the middle that routed clean. The table gives both
routed layouts on extracted wires in the functional mode. The macro has a
typical timing view only, so the slacks of paths that start or end at it are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - Wire, corner and gap (um)
     - Setup at SS, corner and gap (ps)
     - Hold at FF, corner and gap (ps)
   * - ``inst_data[45:0]`` pin to input register
     - 1,632 and 410
     - 328.2 and 339.4
     - 21.3 and 21.6
   * - Input register to macro write data
     - 6,455 and 3,646
     - 687.2 and 717.8
     - 29.7 and 33.2
   * - Macro read data to collector payload registers
     - 1,374 and 1,614
     - 780.6 and 772.6
     - 190.1 and 195.8
   * - Collector payload registers to dispatch register
     - 3,368 and 2,425
     - 378.3 and 727.9
     - 15.4 and 14.4
   * - Select logic to macro read address and enable
     - 632 and 197
     - 176.9 and 137.0
     - 47.0 and 37.5
   * - Issue buffer to macro write address and enable
     - 729 and 348
     - 536.7 and 500.2
     - 37.3 and 35.7

The data rows sum over the 46 payload bits. Over the gap the write data
runs half as far, but the block's wire length falls by only 1.7% (383,998 um
to 377,317 um). Sign-off's power and static drop over the gap (100.8 mW,
0.98% on VDD and 0.96% on VSS, at the macro) match those of the corner in
run 12 (100.9 mW, 0.96% and 0.98%). The block's worst setup slack
falls from 145.8 ps to 130.7 ps, on the instruction port into the credit
counters of the input stage, and the read address loses 39.9 ps and needs a
hold buffer on four of its six pins. Routing room decides it. The macro
blocks M2 to M4 over its area, and three other places between the
instruction pins and the middle (against the north edge at x 79.758 um with
the pins facing west or east, and at the foot of the north band at
x 93.258 um) left two or three gcell edges over capacity just inside the
macro's edges at global routing. In the flow with the layer RC derived from
the routing density and the chains stitched again by clock leaf, the place
over the gap also left two edges over capacity, in the north band at x 33 um
to 39 um.

Signals use M1 to M7. The power grid uses M1 and M2 rails along the rows and
vertical M9 straps over the whole core, which are the block's supply pins.
The M9 straps are 0.49 um wide and alternate VSS and VDD every 1.5 um, placed
so that a VSS and a VDD strap lie 0.75 um either side of the payload macro's
middle. Each rail meets every strap of its net through a via stack two cuts
wide. Over the macros, M8 straps 0.32 um wide at a 10.8 um pitch tie the M9
straps together, and each M9 strap meets every M4 supply pin row under it
through a stack four cuts wide on every via layer, at a cut pitch of
0.114 um. Four cuts is the most the deck allows, because the stack's pads on
M5 and M7 run across their layers' direction. At least one whole VDD strap
and one whole VSS strap lie over every macro. Static drop is at most 2% on
VDD and on VSS, with 5 mW in each bank macro and 1 mW in the payload macro.
The grid script stops if the payload macro's middle is not midway between a
VSS and a VDD strap.

No stack's M4 pad may end within 64 nm of a macro's signal pin edge, 40 nm
from the 24 nm pins on that edge. The grid script holds this rule when
``HEATHFIELD_PIN_EDGE_CLEARANCE`` gives the clearance in um: once the grid is
built, it leaves out the V4 cut and M4 pad of every stack nearer the edge and
keeps the stack from M5 up. Every released variant leaves the setting off, so
that releases 1.0 to 3.0 rebuild byte-identical, and releases 1.2, 3.1 and
2.2 make the same change as an ECO (section "Pin-edge clearance (releases
1.2, 3.1 and 2.2)").

Verification
------------

The reference model executes each warp's instructions in program order and
gives the expected operands of every dispatched instruction. The testbench
plays decode, with credits, and the eight lanes, which compute results and
return them out of order. Its runs are:

================  ============================================================
Run               Checks
================  ============================================================
workload          all eight warps, independent two-source instructions,
                  sources in different banks, results after 8 cycles,
                  ``disp_ready`` high; prints the dispatch count of a
                  1,000-cycle steady window, which must be 1000
chains            dependence chains within and across warps, an accumulate
                  chain whose writebacks land in the next writer's rename
                  cycle, and a dependent written in its producer's rename
                  cycle
memory            store after a load whose result is late, then a load,
                  checking memory order with the tags spread, and a load and a
                  store held behind a younger instruction of their warp that
                  waits in a collector
banks             bank conflicts, every register of every warp written and
                  read back under each hash function, and two collectors
                  meeting on one bank, the younger on the port one cycle after
                  the older
backpressure      random ``disp_ready``, and lanes that wait for
                  ``disp_valid``
config            warp disable and enable and hash changes in mid-traffic, and
                  a dropped packet in the cycle of a rename of the same warp
reset             reset in mid-traffic with every port checked around
                  assertion and release, and a packet in the first cycle out
                  of reset
taglimit          one warp held at its tag span by a late load while the
                  others keep dispatching, with its tags checked
results           all result entries held by late loads, waiting dependents
                  beside an independent stream, and a long lane latency, each
                  reporting the stream's rate. Then an independent writer in
                  every buffer entry, which must pass held stores and the
                  memory limit, loads in every result entry followed by the
                  limit of 12, and a load at the limit, which must reach the
                  port in the cycle that the interface gives after a load's
                  result
errors            a writeback for a free entry and a packet without a credit
fairness          a woken instruction against an unbroken full-rate stream
                  from the other warps
random            fourteen segments of random traffic, each with its own
                  register range, memory share, lane latencies and
                  ``disp_ready`` pattern, some with random data on the
                  writeback port while ``wb_valid`` is low, and with random
                  configuration packets and resets between segments (seed 3)
in_order          all eight warps in the in-order debug mode, with the order
(release 1.1)     of every warp checked in the port-level form of the
                  interface and every operand checked, and the dispatch count
                  of a 1,000-cycle steady window printed, for which no target
                  is set
in_order_switch   the bit set and cleared in mid-traffic, and set while a warp
(release 1.1)     is disabled, with the order checked in the port-level form
in_order_reset    reset while the bit is set, after which the block must
(release 1.1)     dispatch out of order again, as with the bit at 0
in_order_hash     one packet that sets the bit and changes the hash function,
(release 1.1)     with the drain that the hash change needs
in_order_memory   loads at the memory limit of 12 in the in-order debug mode,
(release 1.1)     where only memory instructions count and only loads are held
starve_memory     warps 4 to 7 keeping 12 loads outstanding beside three
(release 3.2)     streaming warps, and loads of warp 0 sent again and again,
                  each of which must reach the port within the run's bound
starve_results    warps 3 to 7 keeping all 32 result entries in use, and
(release 3.2)     writers of warp 0 held to the same bound
starve_waiting    one warp more than there are waiting collectors alternating
(release 3.2)     a writer and its reader, and a parked reader of warp 0 held
                  to the same bound
starve_park       a reader of another warp selected in the cycle before a
(release 3.2)     waiting collector frees, beside a parked reader of warp 0,
                  which must take that collector and reach the port by n+9
                  after the result that frees it
starve_cancel     three parked readers, of which the second is selected in
(release 3.2)     the cycle after the first and cancelled, and must take the
                  next collector that frees, by n+9
park_blocked      a load of warp 5 parked and then held by the memory limit,
(release 3.2)     beside a reader of warp 0 accepted from six cycles before to
                  two cycles after its source's result in cycle n, which must
                  reach the port by n+3 when renamed by n and seven cycles
                  after its acceptance otherwise, and the load by n+6 after
                  the first memory result returns
park_writer       writers of warps 1 to 7 keeping all 32 result entries in
(release 3.2)     use and readers of their held results in every waiting
                  collector, with one more parked, while the lanes return
                  the oldest held result every 16 cycles, beside a writer of
                  warp 0 parked at the waiting limit on a held result that
                  returns first or in its turn. The writer must reach the
                  port within 8 x 16 + ``COLLECTORS`` + 6 cycles of that
                  result, and within 32 + 8 + ``COLLECTORS`` + 6 cycles of
                  the other warps stopping if it has not gone by then
park_exit         readers of other warps in every waiting collector, and
(release 3.2)     four readers of each warp parked on held results in three
                  rounds, which park a reader in every issue buffer entry
                  with its pending source in each source position. Each
                  reader must reach the port by n+7 after its source's
                  result in cycle n while the waiting collectors stay held
================  ============================================================

The first three starvation runs check every instruction, not only warp 0's,
against a bound of eight frees of the run's unit at its lane latency L, 8 (L
+ ``COLLECTORS`` + 5) + ``COLLECTORS`` + 5 cycles. Every starvation run runs
at ``COLLECTORS`` 8 and 5 in ``make fairness-bench``, and each fails on the
release 2.1 select (``make fairness-bench-before``), as do ``park_writer``
and ``park_exit``.
``park_blocked`` runs at both counts there too. It passes on the release 2.1
select, which has no park rule, so it has no row in
tests/fairness/bad_inputs.txt. ``make fairness-bench-selftest`` runs the
starvation runs on bad edits of the fairness select, park rule and park exit,
listed in tests/fairness/bad_edits.txt with the three edits that no run
catches, the reason for each, and the proof that catches two of them.

The first twelve runs are those of release 1.0, whose testbench fills bits
73:10 of a configuration packet at random. The patched testbench of release
1.1 drives bit 10 to 0 in those twelve runs, and the five runs marked release
1.1 drive it explicitly. Every run drives ``scan_in`` with a changing pattern
in functional mode, so each check of a run also shows that ``scan_in`` has no
effect. At its end the testbench holds every other input still for 24 cycles,
in which no output may change, ``scan_out`` included.

In-order debug mode (release 1.1)
---------------------------------

Release 1.1 adds a debug mode in which every warp dispatches in program order,
so that during compiler and chip bring-up a fault of out-of-order issue can be
told apart from a fault of the program. Bit 10 of a configuration packet sets
and clears it. The interface document gives the packet, the register, the
configuration timing and the guarantee at the ports. While the mode is off,
the block behaves exactly as release 1.0.

The release 1.0 RTL and testbench stay as they are. The changes of release
1.1 to the RTL, the reference model and the testbench are patches that
``make in-order-sources`` applies to a copy under build/in_order. The target
fails on any hunk that does not apply exactly. ``make in-order-synth``
synthesizes the patched copy.

Register in the input stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input stage holds a third configuration register, ``in_order``, next to
``warp_enable`` and ``hash_select``. It is written from bit 10 of the input
register in every cycle in which the input register holds a configuration
packet, exactly as ``warp_enable`` is. It therefore takes a packet's value at
the end of the packet's first cycle there, also while a hash change holds the
packet for the drain. The reset register clears it. Setting it only narrows
eligibility and clearing it restores the rules of release 1.0, so it needs no
drain of its own.

Issue select in this mode
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``in_order`` is 1, every entry must meet the memory rule's ordering
condition to be eligible: it has no older entry, and no instruction of its
warp is in rename or in a collector. The second condition of the list in the
Issue select section above then applies to every entry, and every other
condition is unchanged. Within a warp only the oldest entry can be eligible,
and only while no other instruction of the warp is in rename or in a
collector, so the warp's instructions are renamed, collected and steered one
at a time in program order. A parked or cancelled entry is therefore passed by
no younger entry of its warp.

An entry that was selected before the register was set may still pass an older
one. For example, an entry selected in the cycle before the bit takes effect,
while an older one is cancelled in rename and parked, is renamed after the bit
is set and reaches the port first. This is why the interface states the
guarantee for instructions accepted after the packet that sets the bit.

The memory limit is unchanged from release 1.0. Only memory instructions count
toward the limit of 12 result entries, and only loads are held by it, because
the mode reaches only the ordering term, and the limit and the rename register
still see the memory bit itself. ``make in-order-memory-limit-proof`` repeats
the proof of the limit on the patched issue select, with ``in_order`` free in
every cycle and under the same assumptions as in release 1.0.

Netlist edit
~~~~~~~~~~~~

Release 1.1 is built by a netlist edit on the routed release 1.0 database (flow
variant ``in_order``). ``make eco-in-order`` makes it from the final routed
database of release 1.0, and builds release 1.0 first if that database is
missing. The synthesized cones of the patched RTL are not copied, because they
hold the whole select path and the rename register, about a thousand placed
cells on the paths that bind setup. The edit adds the ``in_order`` scan flop
beside the input stage's configuration registers, on their clock leaf and
spliced into their scan chain between two of them, and one two-input gate for
each issue buffer entry. Each gate takes the entry's inverted memory bit and
the flop's inverted output, and drives only the input of the ordering term that
the memory bit reaches, so the memory limit and the rename register still see
the memory bit itself. Where synthesis left the memory bit no branch of its own
into the ordering term, the gate is placed on that entry's eligibility instead.

The planned figures of the edit were set before the first layout run. They
are the goals of the release 1.1 sign-off and are not changed to fit a run.

==================  =======  ==================================================
Figure              Planned  Made of
==================  =======  ==================================================
Cells added         40       the flop, the gate at its input, 32 entry gates,
                             and up to 6 buffers on the ``in_order`` net
Cells removed       0        filler cells aside
Cells moved         0        every release 1.0 cell is locked
Cells resized       0        the timing ECO stage resizes only if timing needs it
Nets rerouted       150      73 nets whose pins change (32 memory-bit nets, 32
                             gate outputs, the ``in_order`` net, the flop's data
                             net, the 4 nets into its input gate, the scan link
                             into the flop, the clock leaf and the scan enable
                             net), the buffer nets, and neighbours that the
                             router lays again
==================  =======  ==================================================

Run 29 met every planned figure: 37 cells added (the flop, its input gate,
32 memory gates and 3 buffers), none removed, moved or resized, and 89 nets
rerouted, of which 13 are neighbours that the router laid again.

The new cells are placed with every release 1.0 cell locked. The nets whose
pins change are routed again, first globally and then in detail, and the
block is filled and written to GDS, with a database saved after each step.
The timing ECO stage of release 1.0 then runs on the result and repairs it
only if timing needs it. ``make eq-in-order`` proves the netlist after
placement and the final netlist equal to the patched RTL.

Place in the floorplan
~~~~~~~~~~~~~~~~~~~~~~

The ``in_order`` flop stands in the north-west, beside the input stage's
configuration registers, and is clocked from their clock tree leaf. It is
spliced into their scan chain between two of them on that leaf, so no chain
end, ``scan_out`` net or long scan link changes. Appended to a chain end, it
would have added two links of about 190 um across clock leaves and rewired a
``scan_out`` net. The chain that takes it grows by one flop, and the chain
record of the ``in_order`` variant gives the new order. The entry gates stand
next to the select logic that they feed in the north band.

Every release 1.0 cell keeps its place and size. The pins, the macros, the
outline, the rows and the M8 and M9 grid are those of release 1.0, and the
clock tree differs only by the new flop's clock pin on an existing leaf. The
edit touches the select paths, which had +120.3 ps and +123.8 ps of setup at
SS in run 23. The worst path of run 23 (+116.1 ps) is an ``inst_data`` input
path that the edit does not touch. The worst hold paths of run 23 (+13.4 ps
at FF) are scan links between flops on different clock leaves, and the new
links stay within one leaf.

Checks
~~~~~~

Release 1.1 is checked by these runs and proofs, beside the sign-off of the
layout under its own configuration (signoff/heathfield_in_order.toml), whose
``[frozen]`` table starts from the routed release 1.0 database and whose goals
are the planned figures above. Their results are given in the run record of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - What it shows
   * - The twelve runs of release 1.0 on the patched RTL
     - With bit 10 driven to 0, the patched block must pass every check of
       release 1.0, and the workload must still print 1000 dispatches in its
       1,000-cycle window.
   * - ``make in-order-rtl-equivalence``
     - The patched RTL with the ``in_order`` register held at 0 is proved
       equivalent to the release 1.0 RTL, at every output and register of
       release 1.0.
   * - The runs ``in_order``, ``in_order_switch``, ``in_order_reset``,
       ``in_order_hash`` and ``in_order_memory``
     - The mode must meet the guarantee at the ports and the rules above, as
       the Verification section lists. The runs are an extra bench of the
       release 1.1 configuration, because the design's own bench keeps the
       twelve runs of release 1.0.
   * - Coverage and mutants of the patched RTL
     - All runs together must reach 90% of the lines and of the branches,
       and the mutants that sign-off draws must be caught at its bars.
   * - ``make in-order-bench-selftest``
     - Each new check must fail on a copy of the patched RTL with a fault in
       the changed logic. These faults are the mutants drawn on the changed
       logic, each listed with the run that catches it.
   * - ``make in-order-memory-limit-proof``
     - The memory limit is proved on the patched issue select with
       ``in_order`` free.
   * - ``make eq-in-order``
     - The edited netlist, after placement and in its final form, is proved
       equivalent to the patched RTL.
   * - ``make in-order-checks``
     - The project's own checks of release 1.0 on the layout of release 1.1:
       floorplan and scan targets, scan shift through every chain with the
       new chain record, four-state reset, SLVT share, layer RC and slack
       correlation, and the timing of the routed layout on extracted wires.
       The placement, clock tree and global route stages have no run of
       their own in the ECO, so their stage margins do not apply.
   * - ``make in-order-views`` and ``make in-order-liberty-check``
     - The hand-off views of release 1.1, the same set as those of release
       1.0, with every arc of the timing views held to the block's own
       timing.
   * - ``make drc-windows``
     - Sign-off runs the kit's design rules on a draw of the die's windows.
       This target repeats the check with further draws until every window
       has been checked once, or counts the windows left.

938 MHz speed grade (release 2.0)
---------------------------------

The GPU's faster bin runs the shader clock at 937.5 MHz, a quarter of the
3.75 GHz write clock of LPDDR5X-7500, and places the block in the same 16
places. Release 2.0 builds the release 1.1 function again, from synthesis to
GDS, at that clock and in the release 1.0 footprint. The RTL is the locked
release 1.0 RTL with the in-order patch, at ``COLLECTORS`` = 8, and the bench
is that of release 1.1, so the grade is reached by synthesis, floorplan,
clock tree, threshold choice and repair alone. The grade has its own
sign-off level, ``heathfield_938``, its own design description
(design_938.json, with ``clk`` at 1.066 ns), its own constraints in
constraints/grade_938/, its own technology set-up in build/grade_938/tech,
and the flow variant ``grade_938``. ``make grade-938`` builds it.

Clock and budgets
~~~~~~~~~~~~~~~~~

The period is 1/937.5 MHz = 1066.7 ps, rounded down to 1066 ps. Decode and
the execution lanes are built for the same bin, so each side of an interface
keeps its share of the cycle, and each port budget is the release 1.0 budget
times 1066/1176, rounded up to the picosecond. The macros' power for the
drop analysis scales with the clock and is rounded up to 0.1 mW.

===============================  ==============  ====================  ==========
Item                             Release 1.0     Scaled                Grade
===============================  ==============  ====================  ==========
``clk`` period                   1176 ps                               1066 ps
Writeback input delay            590 ps          534.8 ps              535 ps
Instruction input delay,         530 ps          480.4 ps              481 ps
``inst_ready`` output delay
Dispatch input and output delay  470 ps          426.0 ps              427 ps
Credit output delay              530 ps          480.4 ps              481 ps
Other ports, ``func``            590 ps, 530 ps  534.8 ps, 480.4 ps    535, 481 ps
Bank macro power                 5 mW            5.51 mW               5.6 mW
Payload macro power              1 mW            1.10 mW               1.2 mW
===============================  ==============  ====================  ==========

The uncertainties (35 ps setup, 8 ps hold), the corners, the 5% OCV, the
macros' 10% derate, the port driver and load, and the scan clock with its
3.0 ns port delays are unchanged.

Stage margins and correlation bar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage margins keep their shares of the period: 5% at placement (53 ps),
4% after the clock tree (43 ps) and 3% at global route (32 ps). The
technology set-up writes them from the grade's constraints into
build/grade_938/tech/margins.tcl, so that the margins and repair targets of
release 1.0 stay as they were. The slack correlation bar is 5% of 1066 ps,
53.3 ps. Release 1.0 reached 52.0 ps at ``u_alias_table.valid[18]``, so the
figure is tracked from the first grade run.

Footprint
~~~~~~~~~

The die (209.52 um by 104.76 um), the core (inset 2.16 um), every signal pin
shape, the pin order and the M8 and M9 straps (pitch, width and offsets, so
the supply pins of the abstract) are those of release 1.0, because the grade
runs the same pin, macro and grid scripts on the same outline. The macros
stand in their release 1.0 places.

Utilization ceiling
~~~~~~~~~~~~~~~~~~~

Repair at the shorter period, the threshold mix and the spare cells raise
utilization past the 46% starting target, so the grade's floorplan check
holds placed utilization to a ceiling in its place. The ceiling is taken
from the routed congestion of release 1.0, as rebuilt in run 29 (byte-identical
to run 23):

* At global route the standard cells took 7,493 um2 (47.8% with the macros'
  2,349 um2, in a core of 20,610 um2), and the tightest region, at
  (140.2, 93.5) um, reached 88% of what detailed routing can fill, with no
  gcell edge over capacity.
* The routing demand of a region grows with the cells in it, so the tightest
  region fills at 7,493 / 0.88 = 8,515 um2 of cells at global route.
* From placement to global route the cell area grew by 4.8% (7,149 to
  7,493 um2), and the grade is taken to grow alike, so the placed cells may
  take 8,515 / 1.048 = 8,125 um2.
* Placed utilization may therefore reach (8,125 + 2,349) / 20,610 = 50.8%.

The grade's floorplan check fails a placement above 51% (50.8% rounded to the
nearest point).

Clock tree
~~~~~~~~~~

In run 23 the rename and select paths carried about 945 ps of data in 24
stages, and their capture clock arrived 55 to 60 ps before the launch clock
as the timer sees it. The registers' mean insertion was 371 ps at SS and
their spread 24 ps, so most of that skew is the 5% early and late derate on
about 340 ps of latency that launch and capture do not share. The grade's
tree is therefore built to share most of its latency:

* The clock mux and its select inverter are fixed below the clock pins, with
  a buffer beside each of ``clk`` and ``scan_clk``, before global placement
  ends, so that no later step moves them.
* The mux is an LVT ``AO22x2``, in the flavour of the tree's cells.
* A trunk of ``BUFx16f`` buffers runs from the mux to the middle of the
  registers (104.4 um, 46.8 um in run 34), and the tree is built below the
  trunk. Two buffers, one beside the mux and one at the middle, serve the
  55 um (a buffer every 20 um took 17 ps more, run 31).
* The tree takes its cells from a written list: ``BUFx16f`` at its root and
  LVT buffers from ``BUFx2`` to ``BUFx16f`` below it, so that small drives
  can balance the leaves (run 14 balanced worse without them).
* The tree builder may spend up to 45 ps of skew. At 25 ps it balanced the
  port registers to 6 ps and held every leaf about 20 ps later (run 31).
* Clock wires are estimated with the set-up's routed clock RC.
* The macros' clock pins are hung on the register tree, as in release 1.0.

Targets at SS, measured by ``make grade-938-clock-targets``:

=================================================  ==========  ===========
Figure                                             Target      Release 1.0
=================================================  ==========  ===========
Mean insertion delay to the registers              300 ps      371 ps
Spread of insertion over the port registers        30 ps
Latency below the last common point of launch      150 ps      about 340 ps
and capture, on the 1,000 worst setup paths
=================================================  ==========  ===========

The release 1.0 figures above were estimated before the script existed. The
script measures 367.6 ps of mean insertion and 272.9 ps below the last
common point on the routed release 1.0 layout, whose common point on most
worst paths is the tree's first buffer, about 135 ps after the clock pin.

Tree trial
~~~~~~~~~~

The trees of run 31 were built on the placement of run 34, each from the same
placed database, and measured after the tree with placement estimates.

=============================================  ==========  =======  =========
Tree                                           Mean        Port     Below
                                               insertion   spread   common
=============================================  ==========  =======  =========
Release 1.0, routed (run 29's layout)          367.6 ps    15.2 ps  272.9 ps
Four-stage trunk, written list, 25 ps skew     309.5 ps    7.0 ps   184.6 ps
Two-stage trunk, 25 ps skew                    292.0 ps    6.4 ps   181.4 ps
Two-stage trunk, 45 ps skew (the grade's)      272.4 ps    17.5 ps  162.7 ps
The same with clusters of 48 sinks             275.8 ps    13.2 ps  163.4 ps
Clusters of 64, ``BUFx24`` at the root         282.8 ps    15.6 ps  164.8 ps
Drives of 6 and up, ``BUFx16f`` at the leaves  283.5 ps    8.7 ps   165.2 ps
Two trunk branches, one for each half          312.5 ps    10.3 ps  210.8 ps
Four trunk branches, one for each quarter      311.2 ps    9.5 ps   206.6 ps
=============================================  ==========  =======  =========

The tree builder puts four levels of buffers, about 150 ps, below the root
that it is given, whether that root serves the whole die or a quarter of it,
so a branch of the trunk only adds its own delay to the paths that cross it.
Most of the 1,000 worst setup paths start or end in the select logic, the
collector control and the input stage at the middle of the die, and their
launch and capture clocks part at the trunk's last buffer. The mean
insertion target is met, and the latency below the common point stays about
20 ps over its target (169.2 ps routed, run 34), which the pending list
keeps. Its cost on the binding paths is the derate on the excess, under
2 ps, and sign-off setup slack is +98 ps.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps every register to an LVT flop, for the shorter
clock-to-output and setup on the rename and select paths, and may use LVT,
RVT and SLVT cells. The flow's repair and the clock tree take LVT first and
may use SLVT. SLVT stays at most 25% of the cells.

Spare cells
~~~~~~~~~~~

Release 1.0 has no spare cells, so a later fix of its logic needs new base
layers. The grade places 32 groups on a grid of 8 columns and 4 rows, each
of two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``, an ``AOI21x1``, an
``OAI21x1``, an ``AOI22x1``, an ``OAI22x1``, a ``BUFx2`` and two ``SDFHx1``
in RVT, with one ``TIELOx1`` that ties every input low. That is 448 cells,
about 1% of the placed cells, and every standard cell lies within 25 um of a
group. The outputs are left open, the spare flops are on no scan chain and
no clock tree, and every spare is named ``spare_G_KIND_N``. After the first
global placement each group is put at the point of least cell area within
6 um of its grid point, so that no group adds its tie net to the densest
logic, and legalization then places the spares like any cell. The
sign-off's netlist, structure and equivalence checks take the spares with no
setting of their own (run 32): a spare gate drives no net, so nothing reads
its constant output, and the spare flops' clocks are tied low. The flow's
own check of unclocked registers accepts exactly those flops. A metal-only ECO on the release 2.0 layout takes
its gates from the nearest group.

Dispatch throttle (release 2.1)
-------------------------------

The faster bin draws more current, 111.9 mW at TT in the workload of run 34
against 101.2 mW for release 1.0 in run 23, so the chip asks for a dispatch
throttle that firmware can set at boot or around a workload to cap each
sub-core's dispatch rate. Release 2.1 adds it to the routed release 2.0
layout as a metal-only ECO built from release 2.0's spare cells: the base
layers, the clock tree and every other net's wiring stay as they are. Bit 11
of a configuration packet sets and clears it, and the interface document
gives the packet, the register, its timing and the rule at the port. While
the bit is 0, the block behaves exactly as release 2.0.

The RTL, reference model and testbench changes are patches in eco/throttle/
that ``make throttle-sources`` applies after the in-order patches to a copy
under build/throttle. The sign-off level is ``heathfield_938_throttle``, the
flow variant ``grade_938_throttle``, and ``make eco-throttle`` builds the
release, starting from release 2.0's routed layout and building that first
where it is missing.

Circuit
~~~~~~~

Two registers are added. ``throttle`` in the input stage is written from bit
11 of the input register exactly as ``in_order`` is written from bit 10, and
the reset register clears it. ``dispatch_hold`` in collector control is set
for the cycle after each dispatch handshake while ``throttle`` is 1:

.. code-block:: systemverilog

   dispatch_hide  = dispatch_hold & throttle;
   dispatch_ready = disp_ready & ~dispatch_hide;
   disp_valid     = dispatch_occupied & ~dispatch_hide;
   dispatch_hold <= throttle & disp_valid & disp_ready;

``dispatch_occupied`` is the valid bit of the dispatch register after the
dispatch reset, which release 2.0 showed at the port unchanged. In a hidden
cycle the port's valid and the lanes' ready are both held low inside the
block, so the dispatch register holds and no handshake can follow the one
before. The hold register has no reset of its own: its next state takes the
port's valid, which the dispatch reset clears, and it is 0 whenever
``throttle`` is 0. The hide term also takes ``throttle``, so that clearing the
bit hides no further cycle. Every internal use of the handshake takes the
gated ready: the end of an instruction without a destination, the dispatch
register's load and the collector that leaves with it. The empty block takes
the occupied bit, so an instruction held in a hidden cycle still counts.

Collector room counts the collector in D1 as leaving only in a cycle that is
not hidden (``d1_valid & ~dispatch_hide``). Without this, the room term of a
throttled steady state with three warps and every collector busy cancels
every third select in rename, and the select's round-robin pointer, which
moves on at every select, starves one warp.

Limiting the select's grant to every second cycle would not be enough, since
the lanes' ready can hold an instruction in D1 and bring two loads of the
dispatch register into consecutive cycles.

Insertion points and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_throttle_plan.py`` finds the insertion points in release 2.0's
final netlist and DEF and writes the plan that the edit applies. The gates
on the port's ready and valid stand at the pins, in front of ``disp_ready``'s
port buffer and behind ``disp_valid``'s, because both port nets then run on
their own short wires up to M5. The nets between those buffers and the
dispatch logic run on M6 and M7, and the edit must not touch them. The room
gate replaces the D1 valid bit at exactly the two gate inputs whose cones
reach the select stage and no collector-control register. The throttle
register's next state takes the in-order register's write and keep terms,
and bit 11 from the input register's own output, because the inverted copy
of that bit runs on M6 and M7 to the payload store.

The spare groups hold only inverting gates, one ``BUFx2`` and a tie, and the
spare flop has only an inverted output, so each function is built from the
stages below. An unused input of a used spare stays on its group's tie net.

=====  ======================================  ==================================
Group  Spares                                  Function
=====  ======================================  ==================================
28     ``SDFHx1`` x 2                          ``throttle`` and ``dispatch_hold``
28     ``NAND2x1``, ``NOR2x1``, ``NAND2x1``,   hold next state, from the dispatch
       ``AOI21x1`` (A1 and A2 tied)            valid bit, the dispatch advance,
                                               the dispatch reset and ``throttle``
28     ``NOR2x1``, ``INVx2``                   hide term and its complement, sent
                                               to the port gates
28     ``OAI21x1``, ``INVx2``                  D1 leaving, to the two room gates
28     ``BUFx2``                               ``throttle`` to every load but the
                                               room gate
27     ``INVx2``, ``AOI22x1``, ``INVx2``,      throttle next state, beside the
       ``NOR2x1`` (B tied)                     configuration terms
3      ``INVx2``, ``NOR2x1``,                  the lanes' ready, between a spare
       ``NOR2x1`` (B tied)                     inverter that ``disp_ready`` now
                                               meets and its release 2.0 buffer
3      ``NAND2x1``, ``INVx2``                  the port's valid, behind the
                                               ``disp_valid`` output buffer
=====  ======================================  ==================================

That is 20 of the 448 spares. Group 28 stands about 15 um north of the
dispatch register, group 27 about 10 um east of the input stage's
configuration logic, and group 3 about 9 um from the dispatch port's pins.

Clock leaf and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both new flops are in group 28, and their clock pins join the nearest
ungated leaf of the ``clk`` tree, ``clknet_leaf_91_clock_trunk_net_1``, which
clocks 33 registers of the input stage in release 2.0 and 35 in release
2.1. Both are spliced into scan chain 13 between two flops of that leaf,
``throttle`` and then ``dispatch_hold`` between ``u_input.live[84]`` and
``u_input.next_tag[16]``, so that the throttle register's output sees only
the hold register's scan input beside it. Chain 13 grows by two flops and no
``scan_out`` net changes. The chain record of the ``grade_938_throttle``
variant gives the new order.

Routing
~~~~~~~

The router lays out again the neighbours of the nets that it routes, and
neither a fixed wire type nor a do-not-touch setting stops it. The ECO's
nets are therefore routed in a session of their own, in which every other
signal net's wires are turned into special wires of the same shapes, and
only their wiring is spliced into the edited DEF
(``scripts/eco_splice.py``). They are routed on M2 to M5 only. The final DEF
differs from release 2.0's in the ECO's nets alone.

Planned figures
~~~~~~~~~~~~~~~

The planned figures of the edit were set before its first layout run. They
are the goals of the release 2.1 sign-off and are not changed to fit a run.
The first plan (19 spares, 36 nets) had the ``disp_ready`` port meet the
ready gate directly. Its layout met every planned figure, but sign-off
requires every input port to meet a buffer or inverter before any logic. The
plan now has the port meet a spare ``INVx2`` and the ready gate take its
inverted output, and the two flops share one place in the chain. It uses 20
spares and changes 35 nets, and run 35 gives each step.

==================  =======  ==================================================
Figure              Planned  Made of
==================  =======  ==================================================
Cells added         0        spares only
Cells removed       0        filler and decap cells kept
Cells moved         0
Cells resized       0
Spares used         20       groups 3 (5), 27 (4) and 28 (11)
Nets rerouted       35       15 nets whose pins change (the two port nets, the
                             dispatch valid bit, the dispatch advance, the
                             dispatch reset, the D1 valid bit, the keep and
                             write terms, bit 11, the scan link, the clock
                             leaf, the scan enable net and three tie nets) and
                             20 new nets
Highest layer       M5       M6 to M9 and the vias above M5 unchanged, so only
                             the masks of M1 to M5 and V1 to V4 are made again
==================  =======  ==================================================

Timing of the touched paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make throttle-paths-plan`` times every path through each ECO net at the
grade's period, setup at SS and hold at FF, on release 2.0 as routed and,
with wires estimated from the placement, on release 2.0 and on the edit. The
planned slack after the edit is the routed slack plus the change between the
two estimates. A new net has no routed figure before, so its planned figure
is the estimate itself, which reads 16 ps below the routed figure on the room
paths and 80 ps below it on the port's ready. The scan links and scan enable
nets have no functional path, and their shift-mode hold is given instead.

============================================  ==================  ==================
Paths                                         Release 2.0         Planned
                                              setup / hold (ps)   setup / hold (ps)
============================================  ==================  ==================
``disp_ready`` to the dispatch register       +150.2 / +38.7      +78.8 / +65.5
``disp_valid`` from the dispatch register     +271.4 / +91.3      +191.0 / +96.5
Dispatch valid bit                            +271.4 / +99.0      +191.0 / +56.3
D1 valid bit to collector room                +154.2 / +49.4      +90.4 / +51.8
``throttle`` and ``dispatch_hold`` to room    new                 +74.3 / +30.1
Hide term to the port gates                   new                 +91.7 / +117.1
Hold next state                               new                 +230.7 / +53.1
Throttle next state                           new                 +378.2 / +67.4
Dispatch reset                                +301.3 / +22.3      +227.6 / +28.4
Keep and write terms                          +429.2 / +75.0      +401.0 / +79.2
Bit 11 of the input register                  +720.6 / +19.2      +672.8 / +32.0
Clock leaf 91, to and from its registers      +104.9 / +17.1      +102.4 / +17.1
Scan link into the new flops, shift hold      +20.0               +20.8
Scan enable net and tie nets                  no timed path       no timed path
============================================  ==================  ==================

No planned hold slack is below that of release 2.0's worst hold path
(+13.6 ps at FF), so no hold buffer is planned. The worst planned setup
slack, +74.3 ps on the room paths from the new registers, is above 57.1 ps,
release 2.0's routed WNS of 89.1 ps less the 32 ps that the routed stage may
lose.

Checks
~~~~~~

Release 2.1 is checked by these runs and proofs, beside the sign-off of the
layout under signoff/heathfield_938_throttle.toml, whose ``[frozen]`` table
starts from release 2.0's final DEF and whose goals are the planned figures.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - What it shows
   * - The twelve runs of release 1.0 and the five in-order runs
     - With bit 11 driven to 0, every check of release 2.0 must pass, and the
       workload must still print 1000 dispatches in its 1,000-cycle window.
   * - ``make throttle-rtl-equivalence``
     - The patched RTL with ``throttle`` and ``dispatch_hold`` tied to 0 is
       proved equivalent to the release 1.1 RTL. The register lists differ by
       exactly those two names.
   * - The throttle runs
     - The rate, the port rule, every operand, the order of each warp and
       each warp's progress with three and six warps, as the Verification
       section lists.
   * - ``make throttle-bench-selftest``
     - Each new check must fail on a copy of the patched RTL with a fault in
       the changed logic.
   * - ``make throttle-checks``
     - The project's own checks of release 2.0 on the layout of release 2.1,
       the layers and masks that the edit changed, the clock leaf's load and
       skew, and seeded DRC draws over every window that an ECO net crosses.
   * - Sign-off of ``heathfield_938_throttle``
     - The edited netlist is proved equivalent to the patched RTL, and the
       layout is compared with release 2.0's final DEF under the goals above.

Compact derivative (release 3.0)
--------------------------------

Release 3.0 is a new layout of release 2.1's function at 850 MHz in a smaller
2:1 outline, for chips that place the block 16 times. The sources are the
locked release 1.0 RTL with the in-order and throttle patches applied to a
copy, with ``COLLECTORS`` = 8. The throttle register and its hold flop are
ordinary synthesized flops. ``clk`` is 1176 ps and every budget, uncertainty,
corner, driver and load is release 1.0's, so the derivative uses release
1.0's constraints unchanged. The die area is at most 18,650 um2, 15% below
the 21,949 um2 of releases 1.0 to 2.1. There is no RTL change. A path that
cannot close by floorplan, placement, tree, threshold voltage or repair goes
into the pending list with its cause.

You build it with ``make compact``, flow variant ``compact``, design
description ``design_compact.json``, technology set-up in
``build/compact/tech`` and settings in ``flow/compact``.

Routing demand of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from release 1.0 as rebuilt in run 36 (byte-identical
to its recorded checksum). ``tools/band_congestion.tcl`` splits the core at
the bank macros' keep-outs into the south, middle and north bands, sums the
cells of each, and asks the router's routability check for the tightest area
of the whole die and then of each band, with only the nets whose pins reach
into that band. ``scripts/band_wiring.py`` sums the routed wiring of the
final DEF by band, layer and kind of net. A buffered or repeated wire counts
as one net, and it is classed by the first of these that it reaches: clock,
the payload macro's write pins, its read pins, a bank macro, a hold buffer,
and otherwise logic.

===========  ========  =========  ==================  ==========  ====================
Band         Height    Free area  Cells at global     Hold        Tightest area at
             (um)      (um2)      route (um2)         buffers     global route
===========  ========  =========  ==================  ==========  ====================
North        26.88     5,360      2,037 (38.0%)       351         88% at (140.2, 93.5)
Middle       35.76     4,328      1,825 (42.2%)       451         87% at (179.0, 59.3)
South        37.80     7,757      3,532 (45.5%)       1,599       75% at (30.8, 37.6)
===========  ========  =========  ==================  ==========  ====================

Free area is the core outside the macros and their 1.08 um keep-outs. The
router's check of the whole die gives 88%, and no gcell edge lacks tracks.

Each hot spot has its own cause, from the wiring that crosses it:

* North, (140.2, 93.5) um: 110 nets of the issue logic (issue buffer fields,
  dependence compare and select), mostly on M2 to M4, and five of the
  payload macro's write data.
* Middle, (179.0, 59.3) um: over lane pair 3's bank 0 macro, 21 bank nets
  running east and west on M6 between the pair's channel and the collector
  lanes west of it. Lane pair 3 stands against the east edge of the core,
  4.6 um east of its lanes' boundary, so its buses turn west over the macro.
* South, (30.8, 37.6) um: at the foot of lane pair 0's bank 1 macro, where
  21 bank nets, 12 hold-buffer nets, 7 clock nets and 43 logic nets meet.

The routed wiring of the whole die is 399,818 um. By kind and band (um):

==============  ========  ========  ========
Kind            North     Middle    South
==============  ========  ========  ========
Logic           102,676   68,121    110,552
Bank macros     111       34,399    38,659
Hold buffers    1,275     3,833     13,226
Clock           3,963     6,567     10,195
Payload write   4,035     0         0
Payload read    2,167     38        0
==============  ========  ========  ========

Per layer, the wiring takes 10.4% (M2), 18.2% (M3), 21.8% (M4), 12.2% (M5),
14.1% (M6) and 6.2% (M7) of the die's tracks. The payload macro's write data
is 3.5% of the north band's wiring, so moving the macro nearer its data
would free little room. The bank buses are a quarter of the middle and south
bands' wiring, and they do not shrink with the outline, since their count
and their channels stay.

Outline
~~~~~~~

``make compact-outline`` reads the derivative's own floorplan, in which
every register is already a scan flop, and adds a ``BUFx2`` on each signal
port bit but the clocks and the 448 spare cells. It then takes the largest
2:1 outline of whole rows under the ceiling, and prints the starting
utilization and the padded density against the placement density.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Cells                  35,100 after scan insertion (6,693.9 um2), 1,211 port
                       buffers (88.3 um2), 448 spares (58.8 um2)
Macros                 2,349.3 um2
Die                    192.78 um by 96.39 um, 18,582 um2 (357 rows), 15.3%
                       below release 1.0
Core                   188.46 um by 92.07 um, 2.16 um inside the die
                       (341 rows), 17,351 um2
Free core              14,186 um2 outside the macros' keep-outs
Starting utilization   53.0%
South edge             3,974 M5 tracks for 1,091 pins, 3.64 tracks a pin
=====================  ======================================================

Release 1.0's 7,086.7 um2 was counted after the first global placement,
which adds about 250 um2 of buffers, so the derivative starts near 54% as
release 1.0's figures would predict. The outline is the largest under the
ceiling, because routing room, not cell area, limits the block.

Bands at the new outline
~~~~~~~~~~~~~~~~~~~~~~~~

The macro band cannot shrink (33.6 um of bank macros and their keep-outs),
and its bottom moves in steps of 2.16 um, where a row edge meets the macros'
pin pitch. The bank macros stand from y 32.40 um, which gives:

===========  =================  ========  =========  ============
Band         y (um)             Height    Free area  Release 1.0
                                (um)      (um2)      free area
===========  =================  ========  =========  ============
North        67.08 to 94.23     27.15     4,969      5,360
Middle       31.32 to 67.08     35.76     3,729      4,328
South        2.16 to 31.32      29.16     5,495      7,757
===========  =================  ========  =========  ============

The step above (bank macros from 34.56 um) would leave the north band
24.99 um, under release 1.0's 26.88 um. The step below (30.24 um) would
leave the south band 27.0 um, 8% less room for the band that holds half of
the cells. The north band keeps at least release 1.0's height.

A region's routing demand grows with the cells in it. If each band kept
release 1.0's cells, the tightest areas would scale with the loss of free
area: north 88% x 5,360 / 4,969 = 95%, middle about 96% (87% over the
macros, whose buses the 8% narrower core compresses, and 16% less free
area for the collector control), and south 75% x 7,757 / 5,495 = 106%.
The south band would then be over capacity, so the floorplan moves
placement room between the bands rather than spreading the whole die:

* Every cell is padded by one site a side in global placement, and the cells
  that the global placement without pins puts in the north band get two more
  (three a side, as the grade's global padding that cleared its last
  overflowing edge in run 30). The north band's issue logic is the densest
  logic of the block, and its padding keeps its cells near release 1.0's
  density.
* The placement density is 0.65. With the padding it is the cap on every
  bin, so the south band, padded by one site, may fill to about 0.65 / 1.16
  = 56% of its rows against release 1.0's 0.60 / 1.32 = 45%, and the north
  band to 0.65 / 1.48 = 44% against its 38%. Cells of the south lanes that
  exceed that spill into the channels and gaps of the macro band, as the
  placement weighs wire against density there.
* Signals keep M2 to M7, with M5 to M7 derated by 0.15 at global routing
  and M2 to M4 by 0.25, as in release 1.0. M5 to M7 carry 6% to 14% of
  their tracks and take the long north-south wires.

The padded density is 0.608 on the floorplan's netlist and about 0.63 after
the first placement's buffering, under the placement density of 0.65. Release
1.0's two sites on every cell would give 0.69 here, which does not fit (C1).

Floorplan
~~~~~~~~~

The pins keep release 1.0's sides and order, placed by the same script over
the shorter edges. The bank macros stand upright by lane pair, each pair
astride the boundary between its two lanes' pins and each pin edge facing
the pair's channel of 16.2 um, from y 32.40 um. Lane pair 3 stands against
the core's east edge.

The payload macro stays in the north-east corner with its pins facing west.
Its write data is 3.5% of the north band's wiring, and every data path of the
macro had more than 300 ps of setup slack there in release 1.0 (run 18). The
places nearer the instruction pins cost routing room inside the north band,
which this outline has least of. The floorplan check therefore holds the
payload macro in the north-east region as in release 1.0 (east of three
quarters of the die width, in the top tenth of the core).

The M8 and M9 grid keeps release 1.0's pitch and widths. The M9 strap
offsets are derived from the payload macro's place, so that a VSS and a VDD
strap lie 0.75 um either side of its middle (at x 187.558 um the offsets
are 1.648 um for VSS and 0.148 um for VDD from the core's west edge). The
place is not snapped to release 1.0's lattice, which would move the macro
off the core edge (C3). Static drop is judged at 2% per rail with 5 mW in
each bank macro and 1 mW in the payload macro.

No placement blockage is planned: the hot spot of the middle band lies over
a macro, where no cell stands, and the padding governs the north band.

The clock tree is built as release 2.0's: the clock mux and its buffers
fixed below the clock pins, a trunk of ``BUFx16f`` to the middle of the
registers and the tree from the written list of LVT buffers below it, with
45 ps of skew. The targets at SS are a mean insertion of at most 300 ps to
the registers and at most 30 ps of spread over the port registers. The
latency below the last common point is reported beside release 2.0's and is
not a target of this release. The spares are release 2.0's 32 groups of 14
cells on a grid of 8 columns and 4 rows, so every cell lies within 25 um of
a group.

Planned figures
~~~~~~~~~~~~~~~

=============================================  ==========================
Figure                                         Plan
=============================================  ==========================
Starting utilization                           53.0%
Placed utilization                             at most 56% (ceiling)
Utilization of the final database              at most 58% (ceiling)
Padded density at global placement             at most 0.65
Tightest area at global route, north           at most 90%
Tightest area at global route, middle          at most 95%
Tightest area at global route, south           at most 95%
Gcell edges over capacity                      0
Wire length                                    within 10% of release
                                               1.0's on each of M2 to M7
Hold buffers                                   within 15% of release 1.0's
                                               2,401
=============================================  ==========================

The placed ceiling of 56% is where the padding no longer fits the placement
density: at 7,442 um2 of cells the padded density reaches 0.65. The clock
tree and the hold buffers add cells after placement (release 1.0 grew by
1.9 points from placement to routing, the first layout of the derivative by
1.4 points, run 37), so the final database is held to 58%, two points over
the placed ceiling. Each layout
run reports these figures band by band (``make compact-bands`` at global
route, ``scripts/band_wiring.py`` on the routed DEF).

If this floorplan leaves a band over 95% or an edge over capacity, the next
floorplans change the band heights and the payload macro's place, then the
outline. A die area that three such floorplans miss stays in the pending
list with the best area and what limits it, and the release goes on from
the best routed layout at the largest outline that closes.

Clock trunk
~~~~~~~~~~~

A database read from DEF holds no layer resistance, since neither the DEF
nor the kit's technology LEF carries it, and extraction then guesses it from
the shapes: about 23% high on release 2.0's clock trunk and 39% on the median
net (run 38). The GDS and sign-off hold the same wires as the flow's
database (the trunk is 32 nm wide on M6 and M7 in all three), and sign-off's
extraction lies within 4% of the flow's. The derivative's layout is never
read back from DEF: its checks time the flow's own databases, and any check
that reads a DEF applies the flow's layer resistance first
(``flow/read_back_layers.tcl``). ``make compact-trunk-resistance`` compares
the resistance of the trunk nets, from ``clk`` to the trunk's last buffer, in
the flow's SPEF with sign-off's extraction at SS, within 5% on each net.

Checks
~~~~~~

The derivative passes every project check of release 1.0 at 1176 ps, with
its own floorplan rule in place of release 1.0's 46% and outline:

* Outline 2:1, the core 2.16 um inside the die, whole rows of 0.27 um.
* Utilization at most 4 points under the starting 53%, and at most 56%
  placed and 58% in the final database.
* The payload macro in the north-east region, pins facing west.
* Stage margins of 59, 47 and 35 ps, scan shift through every chain,
  four-state reset, SLVT share, layer RC on the derivative's own routed
  density, slack correlation at 58.8 ps, views of both modes at SS, TT and
  FF with their Liberty check, the clock targets, the spare spacing, and
  the abstract's signal pin order against release 1.0's (same order, new
  positions).
* Seeded DRC draws over at least 93.5% of the derivative's windows (release
  1.1's share), with the windows never drawn listed. The flow's DRC deck runs
  on the windows never drawn (``make compact-drc-undrawn``), where a marker
  outside the draws' stock rules fails.

Pin-edge clearance (releases 1.2, 3.1 and 2.2)
----------------------------------------------

Releases 1.2, 3.1 and 2.2 are metal-only DRC ECOs on the routed layouts of
releases 1.1, 3.0 and 2.1. Each keeps its base's function, bench, clock,
constraints, cells, placement, clock tree, signal wiring, pins and
footprint, and changes only the M4 and V4 masks. You build them with ``make
drcfix-1.2``, ``make drcfix-3.1`` and ``make drcfix-2.2``, in that order of
priority; each builds its base where missing and holds it to its line in
``runs/layout_checksums.txt`` first. Their sign-off levels are
``heathfield_in_order_drcfix``, ``heathfield_compact_drcfix`` and
``heathfield_938_throttle_drcfix``, with the locked limits of their bases.

Cause
~~~~~

M4 runs horizontally. The flow's deck measures M4.S.2 between the vertical
edges of two M4 shapes that face each other along a track, and flags a gap
under 40 nm (end-to-end spacing). In the bank macro's abstract each signal
pin is a 24 nm M4 square at the pin edge, and each M4 supply row of VDD and
VSS ends 48 nm inside that edge. The GDS of the macro holds no supply rows,
so the deck sees only the stack's pad there. The grid script drops a stack
from every M9 strap to every supply row under it, and where a strap lies over
a row's end the grid builder cuts the stack's vias to the overlap, so that
the M4 pad ends on the row's end, 48 nm inside the edge and 24 nm (release
3.0, pad 165.564 to 165.884 um) or 26 nm (releases 1.0 to 2.1, a single-cut
pad 143.744 to 143.790 um) from the signal pin on the same track. The grid
builder checks no spacing to another net's pins, and the router takes the
pad and the macro pin as fixed shapes and checks nothing between them, so
neither stage reports it. A pin-access wire leaves the pin outward, so no
wire route clears a pad that stands 24 nm from the pin.

The same run of the deck over every pin-edge window (below) also found that
a pad cut short to 320 nm by 96 nm breaks M4.W.3 on its own. That rule flags
the vertical edges of an M4 shape under 481 nm wide whose height is 48 to
480 nm in steps of 48 nm. The four-cut pads (490 nm) and the two-cut rail
pads (24 nm tall) do not break it. Release 3.0 has two columns of such
three-cut pads, the VSS column at lane pair 3's bank 0 pin edge and a VDD
column 69 nm inside lane pair 3's bank 1 pin edge, where no spacing marker
arises.

Affected stacks
~~~~~~~~~~~~~~~

``make pin-edge-stacks`` (``scripts/pin_edge_stacks.py``) lists the stacks
from the geometry on the whole die. It reads each bank macro's abstract
(signal pins and supply rows, turned by the instance's orientation) and
every special-net via from M4 in the final DEF, and lists each stack whose
M4 pad ends within 64 nm of a signal pin edge (40 nm from the 24 nm pin), by
macro, edge, net and row. With ``--narrow-pads`` it also lists each stack
over a macro whose pad breaks M4.W.3 on its own.

.. list-table:: Stacks within 64 nm of a pin edge
   :header-rows: 1

   * - Release
     - Macro and edge
     - Net, rows
     - Pad
     - Distance to edge
     - Signal pins on a pad's track
   * - 1.0, 1.1, 2.0, 2.1
     - lane pair 2 bank 1 (``u_bank1.u_sram2``), west edge at x 143.694 um
     - VSS, rows 0 to 43
     - single cut, 46 by 24 nm, at x 143.767 um
     - 50 nm
     - 15
   * - 3.0
     - lane pair 3 bank 0 (``u_bank0.u_sram3``), east edge at x 165.932 um
     - VSS, rows 0 to 43
     - three cuts, 320 by 96 nm, at x 165.724 um
     - 48 nm
     - 27

No other pin edge of any release has a stack within the zone. The nearest
pad elsewhere lies 131 nm from a pin edge in release 3.0 and 191 nm in
releases 1.0 to 2.1. Of release 3.0's two candidates, no stack lies within
the zone at x 132.808 um (lane pair 2's bank 1: the nearest is a single-cut
VSS stack at x 132.997 um, 80 nm from the edge) or at x 182.308 um (lane pair
3's bank 1: the nearest is the VDD column of three-cut pads at x 182.371 um,
69 nm from the edge, which breaks M4.W.3 instead). The rail stacks at x
132.808 um lie outside the macro's height.

Each listed stack sits on a row that meets three stacks of its net, so
each such row keeps two. In every release six VDD rows of each bank macro
(rows 3, 10, 17, 24, 31 and 38, under the VSS M8 straps over the macro) meet
no stack at all and rely on the macro's own joining of its supply pin. The
edit leaves them as they are.

DRC before the fix
~~~~~~~~~~~~~~~~~~

``make drc-pin-edge`` runs the flow's deck on every window that holds a bank
macro's pin edge, on the die's own grid (21 by 11 for the outline of releases
1.0 to 2.1, 20 by 10 for release 3.0), and on the windows that the base's
sign-off draws never reached. Each window is cut with a 1 um halo and
flattened, and a marker in a rule outside the 16 stock rules of the sign-off
draws fails.

.. list-table:: Markers outside the stock rules, before the fix (run 40)
   :header-rows: 1

   * - Base
     - Windows
     - M4.S.2
     - M4.W.3
     - ACTIVE.LUP.1
   * - 1.1
     - 32 pin-edge and release 1.1's 15 never drawn, 45 in all
     - 30, at x 143.72 um, in windows 98, 119, 140 and 161
     - 0
     - 4, in windows 211 and 228
   * - 2.1
     - 32 pin-edge and release 2.1's 15 never drawn, 43 in all
     - 30, at x 143.72 um, in windows 98, 119, 140 and 161
     - 0
     - 2, in window 14
   * - 3.0
     - 32 pin-edge and release 3.0's 17 never drawn, 46 in all
     - 54, at x 165.88 to 165.91 um, in windows 77, 97, 117 and 137
     - 164, on the 44 VSS and 38 VDD three-cut pads, in windows 77, 78,
       97, 98, 117, 118, 137 and 138
     - 0

Every M4.S.2 marker lies at the x of a listed pad's end, and their count is
two for each pin that shares a track with a listed pad: 15 pins in releases
1.1 and 2.1 and 27 in release 3.0. No M4.S.2 marker lies elsewhere. Releases 1.0 and 2.0 hold the
same stacks as releases 1.1 and 2.1 (the list above), and the edit leaves
them as released.

The stand-in of release 3.0 (run 39) missed most of these, because it counted
a marker that the deck reports inside a child cell in that cell's own frame,
and so left it out of the window. The check now flattens each clip.
``make drc-pin-edge-selftest`` adds two M2 squares 10 nm apart to a pin-edge
window of release 1.1 with the 21 by 11 grid given, and must fail.
``make drc-pin-edge-placed-selftest`` does the same on a GDS drawn over
release 1.0's placed DEF, adds a device with no tap, which must fail the
wide-cut latch-up recheck, and gives a GDS of another die size, which must
fail; continuous integration runs it.

Latch-up markers
~~~~~~~~~~~~~~~~

ACTIVE.LUP.1 flags active area of a device farther than 30 um from a
substrate or well tap in the same well. A window cut with a 1 um halo holds
no tap beyond the halo, so the rule can fire on a cut where the full layout
passes. ``make drc-latchup-recheck`` cuts the window again with a 31 um
halo, which carries every tap within the rule's reach, and names the nearest
tap to each marker from the DEF. Release 1.1's four markers, two in window
211 (north-west corner) and two in window 228 (north-east corner), are gone
on the wide cut, and every point of them lies within 12.4 um and 11.6 um of a
tap (nearest taps 6.2 um and 1.7 um away), so they are false. The two markers
that run 39 reported in the south band of releases 1.0 and 2.1 lie in window
14 of the 21 by 11 grid (x 139.68 to 149.66 um, y 0 to 9.52 um). The 1 um
cut of that window shows two markers in each release, each spanning the
whole cut (x 138.68 to 150.66 um), and the 31 um cut shows none (run 40). The
nearest taps, ``TAP_TAPCELL_ROW_0_2345`` and ``TAP_TAPCELL_ROW_1_2350`` at x
151.848 um, stand 1.2 um beyond the narrow cut's edge, and every point of
each marker lies within 12.4 um of a tap, so these markers are false too,
and no latch-up row enters ``signoff/pending``. Window 14 is one that
release 2.1's draws never reached, and release 1.1's draws did reach it.
The point releases' stand-in judges ACTIVE.LUP.1 on such a wide cut, with a
run-time deck of that rule alone, and every other rule on the usual cut.

Planned edit
~~~~~~~~~~~~

Each point release leaves out the V4 cut and M4 pad of every listed stack,
and keeps the stack from M5 up. The M5 pad of the left-out via lies inside
the M5 pad of the stack's M5 to M6 via at the same point, which the edit
stage checks, so the M5 mask does not change. No cell is added, removed,
moved or resized, and signal wiring, clock tree, pins and footprint are the
base's. The pin-access wires are not moved.

.. list-table:: Planned edit
   :header-rows: 1

   * - Release
     - Stacks changed
     - Supply rows after
     - Masks changed
   * - 1.2 on 1.1
     - 44 on VSS at lane pair 2's bank 1
     - each of the 44 rows keeps 2 VSS stacks
     - M4, V4
   * - 3.1 on 3.0
     - 44 on VSS at lane pair 3's bank 0, and 38 on VDD (three-cut pads)
       at lane pair 3's bank 1
     - each of the 82 rows keeps 2 stacks of its net
     - M4, V4
   * - 2.2 on 2.1
     - 44 on VSS at lane pair 2's bank 1
     - each of the 44 rows keeps 2 VSS stacks
     - M4, V4

The drop before and after comes from the router's static analysis
(``make drop-estimate``, ``flow/drop_estimate.tcl``) at each base's locked
macro power, with the stacks taken out in memory only. It feeds each rail
over its M9 pin shapes, takes each macro's locked power on top of its Liberty
power, and gives the cells a global activity of 0.1, so it runs 1% to 3%
under sign-off's figure.

.. list-table:: Static drop, estimate before and after, and sign-off before
   :header-rows: 1

   * - Release
     - Macro power
     - Worst, each rail, before and after
     - Changed macro's VSS, before and after
     - Sign-off before, VDD and VSS
   * - 1.2
     - 5.0 and 1.0 mW
     - 0.946% and 0.946%
     - 2.37 and 2.77 mV
     - 0.98% (run 29)
   * - 3.1
     - 5.0 and 1.0 mW
     - 0.946% and 0.946%
     - 2.07 and 2.95 mV
     - 0.96% and 0.98% (run 39)
   * - 2.2
     - 5.6 and 1.2 mW
     - 1.057% and 1.057%
     - 2.64 and 3.07 mV
     - 1.07% and 1.09% (run 34, release 2.0)

The worst point of every release stays at the payload macro, so the block's
drop does not move, and the changed macro's VSS stays under 0.45%. The 38
VDD stacks of release 3.1 raise lane pair 3's bank 1 VDD drop from 4.51 to
6.02 mV (0.86%), still under the payload macro's 6.62 mV.

Grid rule
~~~~~~~~~

The grid script holds the same rule behind ``HEATHFIELD_PIN_EDGE_CLEARANCE``
(``HEATHFIELD_NARROW_PADS`` for the narrow pads), which the released variants
leave off. ``make drcfix-grid`` builds release 3.0's grid stage with both on
into the variant ``compact_pin_edge``, and checks the rule on release 3.0's
grid stage (44 stacks, fails) and on that one (passes). The two grid stages
differ by the 82 left-out vias alone.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - ``make drcfix-1.2-edit`` (and 3.1, 2.2)
     - The final DEF differs from the base's only by the listed vias, and
       the stacks that the edit stage left out equal the list.
   * - ``make drcfix-1.2-masks``
     - Every GDS layer compared with the base's, flattened: only M4 and V4
       differ.
   * - ``make drcfix-1.2-drc``
     - The flow's deck on every pin-edge window and on the base's windows
       never drawn, with the die's grid, and no marker outside the stock
       rules.
   * - ``make drcfix-1.2-drop``
     - The router's drop estimate on the point release.
   * - ``make drcfix-1.2-checks``
     - The base's views and their Liberty check, clock targets, the routed
       stage's margin, scan shift, layer RC and slack correlation, on the
       point release.
   * - Sign-off
     - Every check at the point release's level. The frozen table holds the
       base layers, netlist, placement, clock tree, ports, pins and outline,
       and M1 to M3, M5 to M9, V1 to V3 and V5 to V8. Goals hold no cell
       change and one net rerouted (the supply net changed).

A window whose shapes the edit leaves unchanged keeps its base's DRC
record, so release 3.1 keeps release 3.0's 93.5% window target, and every
window that the edit changes lies in a pin-edge window that the stand-in
runs. The plan carried release 3.0's ``tool:`` row of the draws forward to
release 3.1. Run 42 drew further seeds, which reach the windows over the
macros on both layouts: the draws follow the seed, and seeds 1 to 16 had
missed those windows. Release 3.0's windows drawn rose to 189 of 200
(94.5%), and every window that release 3.1's edit changes was drawn on
release 3.1 itself, so the row was removed. Release 2.2 keeps release 2.0's
clock tree and so carries release 2.1's clock latency row, and its release
bars are not run.

Release 1.3: the release 1.1 function with a complete macro grid
----------------------------------------------------------------

Release 1.3 places and routes the release 1.1 netlist again (the locked RTL
with the in-order patch, ``COLLECTORS`` = 8) at 1176 ps with release 1.0's
constraints, in release 1.0's footprint: the die, core, signal pin shapes,
pin order and M9 straps are unchanged, so the chip keeps its floorplan, its
routing over the block and its supply vias. The macros keep release 1.0's
places. Three things are new: a macro grid designed from the macros'
abstracts, release 2.0's clock plan and spare cells, and the pin-edge rule of
releases 1.2 to 2.2 switched on in the grid stage. You build it with ``make
respin-1.3`` (flow variant ``in_order_respin``, sign-off level
``heathfield_in_order_respin``); the target also builds releases 1.0 and 1.1
where missing, since release 1.1's final DEF is the start of the footprint
table. Every other release leaves the new grid settings unset and rebuilds
to its checksum.

Why six rows per bank macro get no stack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank macro's supply rows are 96 nm tall on M4, VSS from 0 and VDD from
0.384 um above its lower edge, 768 nm apart per net and 288 nm apart
between nets. The grid of releases 1.0 to 3.0 lays six M8 straps of 0.32 um
over each bank macro, centred 2.7 um plus multiples of 5.4 um above its
lower edge (the grid builder counts a macro grid's offset from the macro's
own edge to the strap's centre line), VSS first. In release 1.1's final DEF
the bank macros stand at y 41.040 um, the VSS straps at 43.740, 54.540 and
65.340 um and the VDD straps at 49.140, 59.940 and 70.740 um. Each strap
covers one VDD row whole: rows 3, 17 and 31 lie under the VSS straps and
rows 10, 24 and 38 under the VDD straps.

The grid builder drops no stack from M4 to M9 where any M8 shape covers the
crossing, of either net, and logs nothing for it. Its 120 warnings in the
grid log (PDN-0195) are all about stacks at the rows' ends, at x 58.060,
182.518 and 199.165 um; at x 58.060 um they list 38 of the 44 VDD rows, and
the six rows left out are the stackless ones, where no stack was tried. In
the DEF, rows 10, 24 and 38 carry only the M8-to-M9 via of the strap above
them and rows 3, 17 and 31 no VDD via at all. Grid-only trials on release
1.1's database confirm it: without the macro straps every row has stacks,
with only the VSS straps rows 3, 17 and 31 lose theirs, and with only the VDD
straps rows 10, 24 and 38 lose theirs, also with the M8-to-M9 connection
left out. Under a VDD strap the stack would fit, since its M8 pads (396 by
40 nm) lie inside the strap of the same net, so the builder's own rule and
not a spacing conflict removes it. The earlier cause, a VSS strap over each
row, explains only rows 3, 17 and 31, and a strap centred on a row of its
own net would take that row's stacks too.

Macro grid
~~~~~~~~~~

No M8 strap lies over a supply row of either macro. One lattice serves both
macro types: 0.20 um straps centred 0.624 um above each macro's lower edge,
every 10.752 um per net, with the other net 5.376 um on, VSS first as
before. The bank macro's rows leave 288 nm gaps centred 0.240 um plus
multiples of 0.384 um above its edge, and 0.624 and 6.000 um are such
centres, so each strap keeps 44 nm from the rows on both sides, above the
40 nm M8 spacing. The payload macro's rows alternate every 768 nm (VSS from
0.048 um, VDD from 0.816 um) and repeat every 1,536 nm per net, and 10.752 um
is seven of those periods, so its straps keep at least 92 nm from its rows.
A bank macro gets seven straps and the payload macro three; the payload's top
strap ends 52 nm beyond the macro's top edge, inside the grid's halo, 1.03
um from the nearest rail. The M8 straps still run on to the far edges of the
M9 straps beside each macro, and the M9 straps, the rails and their two-cut
stacks are release 1.0's. The settings are ``HEATHFIELD_MACRO_M8`` =
``0.20 5.176 10.752 0.624`` (width, spacing, pitch, offset),
``HEATHFIELD_PIN_EDGE_CLEARANCE`` = 0.064 and ``HEATHFIELD_NARROW_PADS`` = 1,
in the variant's flow settings only.

Stacks are dropped from M4 to M9 at every crossing of a supply row with an M9
strap of its net, four columns wide as before. The pin-edge rule then leaves
out the V4 cut and M4 pad of each stack whose pad ends within 64 nm of a
signal pin edge, or whose pad breaks M4.W.3 on its own. On this grid that is
the 44 VSS stacks at lane pair 2's bank 1 pin edge (x 143.767 um), each on a
row that keeps two others. The grid builder itself removes the stacks at the
rows' ends where an M9 strap straddles a macro's edge (132 warnings, at x
58.060, 182.518 and 199.165 um).

.. list-table:: Stacks of its own net to M9 on each supply row, grid stage
   :header-rows: 1

   * - Macro
     - Rows
     - Release 1.1, rows without a stack
     - Release 1.3, fewest stacks on a row
   * - Bank (8)
     - 88 each, 44 per net
     - 6 each, VDD rows 3, 10, 17, 24, 31 and 38
     - 2 (3 on three of the eight)
   * - Payload (1)
     - 22, 11 per net
     - none
     - 2

A payload row is 5.888 um long, and with the M9 straps at 3.0 um per net and
0.49 um wide it meets exactly two whole crossings of its net, so it has no
spare: one M8 strap over a payload row would leave it with none. The grid
keeps both on every row.

``make respin-macro-rows`` (``scripts/macro_rows.py``) counts the stacks of
each supply row of each macro by net from a DEF and the abstracts: a stack
counts where the V4 cut lands on the row and V5 to V8 of the same net stand
at the same point. It fails on a row with fewer than two, on a stack of the
other net on a row, on a pad within 64 nm of a signal pin edge and on a pad
that breaks M4.W.3. ``make respin-macro-rows-grid`` runs it on the grid
stage and passed on 726 rows of the 9 macros. Its self-test fails on release
1.1's final DEF (48 rows without a stack) and on release 3.0's (44 pads within
the zone and 82 narrow pads).

Tracks and drop
~~~~~~~~~~~~~~~

Stacks pass through M5 to M7 over the macros, where signals route. A track
counts as blocked over the length where a minimum-width wire on it would
come within the layer's spacing of a supply shape. Figures are the blocked
length per macro on the grid stage, from ``make -f
scripts/respin_plan/plan.mk respin-plan``, which rebuilds both grids on a
copy of release 1.1's final database (the control rebuild equals release
1.1's special wiring shape for shape).

.. list-table:: Blocked track length over each macro (um, share of the track length)
   :header-rows: 1

   * - Macro, layer
     - Release 1.1
     - Release 1.3
   * - Bank, M5
     - 488 (8.35%)
     - 524 (8.96%)
   * - Bank, M6
     - 466 (10.60%)
     - 500 (11.38%)
   * - Bank, M7
     - 363 (8.27%)
     - 391 (8.89%)
   * - Payload, M5, M6, M7
     - 100, 95, 76
     - unchanged

The 126 new VDD stacks take about 7% more track length over each bank
macro. Runs 12 and 19 overflowed over the macros, so the global-route record
reports the tightest region over each macro and in the channels.

The router's static drop estimate on the same two databases, with every macro
at 5 mW and then at 1 mW, is at most 1.609% and 0.946% per rail in both
releases, at the payload macro, whose rows are unchanged. The worst drop on
the bank macros' VDD rails halves (0.869% to 0.436% at 5 mW, 0.512% to
0.257% at 1 mW), since the six rows now have stacks, and their VSS rails
stay at 0.432% and 0.254%, except lane pair 2's bank 1, whose VSS rises from
0.339% to 0.395% at 5 mW for its 44 left-out V4 cuts. The estimate lies 1 to
3% below sign-off's figure.

Clock tree, spares and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock plan is release 2.0's at 1176 ps: the clock mux and its select
inverter fixed where the clock pins enter, a shared trunk to the middle of
the registers, the written clock cell list, a mean insertion to the
registers of at most 300 ps and at most 30 ps spread at the port registers,
measured at SS by ``make respin-clock-targets``. The latency below the last
common point is reported beside releases 1.1 and 3.0 and is not a target.
Spare cells are release 2.0's, about 1% of the placed cells in small groups,
every cell within 25 um of a group. ``make respin-hold-buffers`` counts the
hold buffers by class (``scripts/hold_buffers.py``): scan shift (a load is a
scan input or the chain starts at ``scan_in``), macro pins (a load is a macro
input or the chain starts at a macro output), port registers (the chain
starts at an input port or ends at an output port) and other, in that order.
Release 1.1 has 615, 267, 1,091 and 428 (2,401) and release 3.0 418, 268, 830
and 280 (1,796).

The grid keeps one rule of the flow's deck broken that the earlier grids did
not: each stack's M8 pad (382 to 396 nm long, 40 nm tall) stands 72 nm from
the 0.20 um strap beside its row, and M8.S.6 asks 120 nm where an edge is 120
to 500 nm long. Sign-off reports M8.S.6 without judging it, with the other
M8 and M9 wire rules that the technology LEF does not give the router, which
every release's grid breaks (M8.S.8, M8.W.2). A strap of at most 104 nm would
clear it but break M8.W.4, and stacks of one cut from M7 up would clear it
but add resistance at every stack, so the grid keeps 0.20 um straps.

Release 3.2: the compact derivative with the complete macro grid
----------------------------------------------------------------

Release 3.2 places and routes release 2.1's function with the bounded wait of
issue select (the locked RTL with the in-order, throttle and fairness
patches, ``COLLECTORS`` = 8) at 1176 ps, in release 3.0's footprint: the die
(192.78 by 96.39 um), core, rows, signal pin shapes, pin order, macro places
and M9 straps (offsets from the payload macro's place) are release 3.0's, so
the chip keeps its floorplan, its routing over the block and its supply vias.
Release 3.0's band plan, placement density, clock plan, spares and
utilization rule are kept. What is new is the fairness patch set (see Issue
select and Rename cancel), the macro grid (release 1.3's rules on release
3.0's strap phase, with no M8 strap over either macro), constraints that also
derate the macros' check values, a layer RC from release 3.0's routed
density, and two routing settings for the new netlist. You build it with
``make respin-3.2`` (flow variant ``compact_respin``, sign-off level
``heathfield_compact_respin``); the target also builds release 3.0's layout
where missing, since its final DEF starts the footprint table. Every other
release leaves the grid settings unset and rebuilds to its checksum.

Fairness patches, constraints and set-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fairness patches (``eco/fairness``) apply after the throttle patches, to
a copy under build/fairness (``make fairness-sources``). Their RTL patch
changes issue select, the park rule of rename and the park exit of the issue
buffer, as Issue select, Rename cancel and Issue buffer and dependence
checker describe, and its testbench patch adds the starvation runs. The
reference model is unchanged, since it checks order, operands and credits
and not the choice among warps. Synthesis takes release 1.0's constraints.

Release 3.2's constraints (``constraints/compact_respin``) are release
1.0's with the macros' setup and hold check values raised by 10% too
(``set_timing_derate -early 1.10 -cell_check`` and ``-late 1.10
-cell_check``), so both read 55 ps against the view's 50 ps at SS and FF, in
both modes. The early factor is above 1 because the hold check takes the
early derate. ``make compact-respin-macro-checks`` reads these values from a
timing report at a bank macro's and the payload macro's write data in both
timers.

The technology set-up reads the routing density of release 3.2's layout of
commit 6a50fea, run 52 (tech/compact_respin/routing_density.txt, written by
``make compact-respin-density-table`` from that commit's final DEF, which the
target holds to its checksum). That layout has release 3.2's outline, bands
and netlist but for the park rule and the park exit, so its density is the
nearest to the layout's own. Release 1.0's density, which the other releases read, put the M7
capacitance 10.3% under extraction of release 3.2's first layout, because the
compact outline routes denser (M7 track use 7.4% against 5.6%, and 16% of its
wire beside a neighbour on the next track against 10%). The layer RC check
judges the values that the flow read, and checks that the logs of placement,
clock tree and global route name that file.

The first layouts of the fairness netlist needed two routing settings:

- Global routing left 1 to 8 gcell edges over capacity in five layouts, every
  one on M6 over a bank macro within a few um of its edge, with free tracks.
  The macro's obstruction covers M1 to M4, so M6 is the only horizontal layer
  over the macros, and the stacks of release 3.2 block 5 to 8% more of it
  than release 3.0's. Global routing keeps 10% of M6 for detailed routing
  (flow/compact_respin/route_adjustment.tcl), against 15% on M5 and M7.
- The first layout that routed put the north band's tightest gcell at 93% of
  capacity, over release 3.0's 90% bar, on the issue buffer's age bits and
  the select's warp order, in which each warp's grant reads every other
  warp. The north band's cells are padded by 3 sites on each side, not 2.

Stacks on release 3.0's strap phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M9 straps keep release 3.0's offsets, VSS 1.648 um and VDD 0.148 um from
the core's west edge, pitch 3.0 um, taken from the payload macro's middle at
x 187.558 um. The bank macros stand at y 32.400 um; lane pair *n*'s bank 0
(``u_bank0.u_sram``\ *n*) is mirrored with its pin edge east, and bank 1
(``u_bank1.u_sram``\ *n*) is upright with its pin edge west. Stacks are
dropped from M4 to M9 at every crossing of a supply row with an M9 strap of
its net. The pin-edge rule (no M4 pad ending within 64 nm of a signal pin
edge, no pad that breaks M4.W.3 on its own) then leaves out the V4 cut and
M4 pad of 88 stacks, which keep their vias from M5 up:

- 44 VSS stacks at lane pair 3's bank 0, x 165.724 um, beside its pin edge
  at 165.932 um (release 3.0's 54 M4.S.2 markers, run 40);
- 44 VDD stacks at lane pair 3's bank 1, x 182.371 um, whose pads the macro's
  west edge cuts narrow (release 3.0's 164 M4.W.3 markers).

Release 3.1 left out 82 at the same places: there, six VDD rows of lane pair
3's bank 1 had no stack to leave out. The grid stage of the variant then
has these stacks of its own net on each supply row (``make
compact-respin-macro-rows-grid``; x in um of the stacks kept):

.. list-table:: Stacks of its own net on each supply row, grid stage
   :header-rows: 1

   * - Macro
     - VDD rows
     - VSS rows
   * - Lane pair 0, bank 0
     - 2 (5.308, 8.308)
     - 3
   * - Lane pair 0, bank 1
     - 2 (29.308, 32.308)
     - 3
   * - Lane pairs 1 and 2, banks 0 and 1
     - 3
     - 3
   * - Lane pair 3, bank 0
     - 3
     - 2 (159.808, 162.808); 165.724 left out
   * - Lane pair 3, bank 1
     - 2 (185.308, 188.308); 182.371 left out
     - 3
   * - Payload
     - 2 (185.308, 188.308)
     - 2 (186.808, 189.808)

Every one of the 726 rows (88 on each bank macro, 22 on the payload macro)
keeps at least two; the rows that keep the fewest are the VDD rows of lane
pair 0's two banks and lane pair 3's bank 1, the VSS rows of lane pair 3's
bank 0, and every payload row, which has no spare crossing. Release 3.0 fails
the same check with 48 rows short of two stacks (the six VDD rows of each
bank macro have none), 44 pads within the 64 nm zone and 82 narrow pads.

Two M8 designs
~~~~~~~~~~~~~~

Both designs meet the technology LEF (40 nm M8 spacing at these widths), the
pin-edge rule and the rails' two-cut stacks, and put no M8 strap over a
supply row:

- *Straps*: release 1.3's lattice, 0.20 um M8 straps centred 0.624 um
  above each macro's lower edge, every 10.752 um per net, in the row gaps of
  both macros (``HEATHFIELD_MACRO_M8`` = ``0.20 5.176 10.752 0.624``).
- *None*: no M8 strap over either macro (``HEATHFIELD_MACRO_M8`` =
  ``none``); M8 there holds only the stacks' pads, and the M9 straps are
  tied by the rails and the macros' own supply rows.

Each was built on release 3.2's grid stage (taps, macros and grid, no signal
wire) by ``make compact-respin-plan-stage``, and rebuilt on a copy of
release 3.0's final database, whose control rebuild with release 3.0's
settings equals release 3.0's special wiring shape for shape (``make
compact-respin-plan``). On the grid stage:

.. list-table:: The two designs on the grid stage
   :header-rows: 1

   * - Figure
     - Straps
     - None
   * - Macro row check
     - PASS, 726 rows
     - PASS, 726 rows
   * - Flow's deck on the 67 windows that hold part of a macro (20 by 10
       grid): M8 rules
     - M8.S.6 274, M8.S.8 565, M8.W.2 11,344
     - M8.W.2 11,344
   * - Same: M4 and M9 rules
     - none
     - none
   * - Same: via rules (V2 to V7 AUX.2, stock)
     - 44,948
     - 44,948
   * - Floorplan check's grid layers
     - M1 M2 M8 M9 (passes with M8 M9, fails with M9)
     - M1 M2 M9 (passes with M9, fails with M8 M9)

The deck's M8.S.6 (120 nm beside an edge of 120 to 500 nm) and M8.S.8 flag
each stack's M8 pad beside a strap, 72 nm away; M8.W.2 flags the pads
themselves, the same count in both. All three are rules that sign-off reports
without judging. On release 3.0's final GDS the same 67 windows hold M4.S.2
54, M4.S.3 118, M4.S.4 13, M4.S.5 885, M4.W.3 164, M8.S.8 483 and M8.W.2
11,080 among the rules of the signal wiring; the rebuilt copies of both
designs keep M4.S.3 23 and lose M4.S.2 and M4.W.3. On those rebuilt copies
the deck also flags M5.AUX.3 8, M6.AUX.3 108, M6.S.1 90, M7.AUX.3 4 and
V6.S.1-2-3 2, every one within 0.5 um of a stack that release 3.0 did not
have, where release 3.0's signal wires run; a new route avoids them, so the
release's own deck run, not the plan, settles those rules.

Blocked track length on M5 to M7 over each macro, from the DEFs of the
rebuilt copies, counting the 88 stacks whose V4 cut is left out, is the same
for both designs, since the stacks stand at the same places:

.. list-table:: Blocked track length over each macro, M5 / M6 / M7 (um)
   :header-rows: 1

   * - Macro
     - Release 3.0
     - Release 3.2, both designs
   * - Lane pair 0, banks 0 and 1
     - 468 / 448 / 354
     - 495 / 474 / 373 (+5.8, +5.8, +5.4%)
   * - Lane pair 1, bank 0
     - 523 / 490 / 380
     - 565 / 529 / 408 (+7.9, +7.9, +7.5%)
   * - Lane pair 1, bank 1
     - 474 / 465 / 348
     - 516 / 504 / 377 (+8.8, +8.4, +8.2%)
   * - Lane pair 2, bank 0
     - 559 / 530 / 421
     - 599 / 569 / 452 (+7.2, +7.3, +7.3%)
   * - Lane pair 2, bank 1
     - 467 / 470 / 355
     - 507 / 509 / 386 (+8.7, +8.3, +8.7%)
   * - Lane pair 3, bank 0
     - 533 / 509 / 403
     - 573 / 548 / 434 (+7.6, +7.6, +7.7%)
   * - Lane pair 3, bank 1
     - 535 / 512 / 405
     - 573 / 549 / 434 (+7.1, +7.1, +7.3%)
   * - Payload
     - 100 / 95 / 74
     - unchanged

The router's static drop estimate on the rebuilt copies, with every macro at
5 mW and then at 1 mW, is the same for both designs to the last digit
printed:

.. list-table:: Drop of each macro's rails, VDD / VSS (% of the supply)
   :header-rows: 1

   * - Macro
     - 3.0, 5 mW
     - 3.2, 5 mW
     - 3.0, 1 mW
     - 3.2, 1 mW
   * - Lane pair 0, bank 0
     - 0.831 / 0.228
     - 0.393 / 0.228
     - 0.489 / 0.134
     - 0.231 / 0.134
   * - Lane pair 0, bank 1
     - 0.854 / 0.239
     - 0.420 / 0.239
     - 0.503 / 0.141
     - 0.247 / 0.141
   * - Lane pair 1, bank 0
     - 0.580 / 0.307
     - 0.237 / 0.307
     - 0.341 / 0.181
     - 0.140 / 0.181
   * - Lane pair 1, bank 1
     - 0.569 / 0.339
     - 0.228 / 0.339
     - 0.335 / 0.200
     - 0.134 / 0.200
   * - Lane pair 2, bank 0
     - 0.609 / 0.260
     - 0.269 / 0.260
     - 0.359 / 0.153
     - 0.158 / 0.153
   * - Lane pair 2, bank 1
     - 0.571 / 0.334
     - 0.229 / 0.334
     - 0.336 / 0.196
     - 0.135 / 0.196
   * - Lane pair 3, bank 0
     - 0.583 / 0.296
     - 0.241 / 0.421
     - 0.343 / 0.174
     - 0.142 / 0.248
   * - Lane pair 3, bank 1
     - 0.644 / 0.244
     - 0.426 / 0.244
     - 0.379 / 0.144
     - 0.251 / 0.144
   * - Payload
     - 1.609 / 1.609
     - 1.609 / 1.609
     - 0.946 / 0.946
     - 0.946 / 0.946

The bank macros' VDD drop halves, since their six stackless rows now have
stacks; lane pair 3's bank 0 VSS rises for its 44 left-out V4 cuts, and lane
pair 3's bank 1 VDD falls less than the others for its 44. The worst per
rail stays at the payload macro, 1.609% at 5 mW and 0.946% at 1 mW, within
2%. Both the estimate and sign-off feed each net along its M9 straps, the
abstract's supply pins, and the rails and macro rows also tie those straps
together, so neither figure can show what the M8 ties over the macros do:
the ties' effect is not measured. The estimate lies 1 to 3% below
sign-off's figure.

**Choice: no M8 strap over either macro.** The row check, the blocked tracks
and the drop cannot tell the designs apart, and the straps add 274 M8.S.6 and
565 M8.S.8 markers over the macro windows, where release 3.0's grid had none
of the first. Without M8 straps the variant's grid layers for the floorplan
check are M1, M2 and M9 (``HEATHFIELD_GRID_LAYERS`` = ``M9``), because M8
holds only stack pads, none longer than 2 um; the check still fails a stray
M8 strap (its self-test lays a 5 um strap over a bank macro). The settings,
in the variant's flow settings only, are ``HEATHFIELD_MACRO_M8`` = ``none``,
``HEATHFIELD_PIN_EDGE_CLEARANCE`` = 0.064, ``HEATHFIELD_NARROW_PADS`` = 1
and ``HEATHFIELD_GRID_LAYERS`` = ``M9``.

Congestion
~~~~~~~~~~

The global route of release 3.2 is held to release 3.0's bars: the north
band's tightest region at most 90% of capacity, the middle and south bands
at most 95%, and no gcell edge over capacity (``make compact-respin-bands``
and the project check ``compact-respin-band-bars``). Release 3.0's global
route (``scripts/macro_congestion.tcl`` and ``tools/band_congestion.tcl`` on
its database) reads:

.. list-table:: Release 3.0 at global route
   :header-rows: 1

   * - Region
     - Tightest, share of capacity
   * - North / middle / south band
     - 83% / 83% / 81%, no gcell edge over capacity
   * - Over the bank macros (M5 to M7)
     - 59 to 76% (lane pair 2's bank 0 the tightest)
   * - Over the payload macro (M5 to M7)
     - 39%
   * - The four channels (M2 to M7)
     - 71 to 77%

The new stacks block 5 to 9% more track length over each bank macro, in the
middle band. The run record reports the same regions for release 3.2.

Clock tree, spares, hold and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock plan, spares and hold-buffer classes are release 3.0's (release
2.0's clock targets: mean insertion at most 300 ps, port spread at most 30
ps), with the latency below the last common point reported beside releases
3.0 and 1.3. Every project check that release 3.0 passed runs on release 3.2
with release 3.0's utilization rule (start 53% within 4 points, placed
ceiling 56%, routed 58%), and beside them the macro row check on the grid
stage and the final DEF, the band bars, the abstract against release
3.0's, M9 supply pins included, the macros' check values
(``compact-respin-macro-checks``) and the stage logs' layer RC
(``compact-respin-flow-layer-rc``). The seeded DRC draws cover at least 93.5% of
the 200 windows, and the flow's deck runs with the 20 by 10 grid on every
window that holds part of a macro (67, the pin-edge windows among them) and
every window never drawn.
