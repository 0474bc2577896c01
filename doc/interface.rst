Heathfield-OC interface
=======================

Heathfield-OC is seen from three sides. Decode sends instruction and
configuration packets on the instruction port and gets credits back. The eight
execution lanes take dispatched instructions with their operands on the
dispatch port and return results on the writeback port. Test equipment uses
the scan ports. Every port is synchronous to ``clk`` in functional mode.

Ports
-----

======================  ====  =====  ==========================================
Port                    Dir   Bits   Use
======================  ====  =====  ==========================================
``clk``                 in    1      shader clock, 1176 ps
``scan_clk``            in    1      scan shift clock, 10 ns
``rst_n``               in    1      synchronous reset, active low
``scan_mode``           in    1      static test mode, selects ``scan_clk``
``scan_en``             in    1      scan shift enable and clock-gate test enable
``scan_in``             in    16     scan chain inputs
``scan_out``            out   16     scan chain outputs
``inst_valid``          in    1      a packet is offered
``inst_ready``          out   1      the input register can take a packet
``inst_data``           in    75     instruction or configuration packet
``credit_return``       out   8      one pulse per returned credit, bit w for warp w
``disp_valid``          out   1      the dispatch register holds an instruction
``disp_ready``          in    1      the lanes take the instruction
``disp_a``              out   256    operand A, lane l in bits 32l+31 to 32l
``disp_b``              out   256    operand B, same layout
``disp_c``              out   256    operand C, same layout
``disp_ctrl``           out   59     control of the dispatched instruction
``wb_valid``            in    1      a result is offered (there is no ready)
``wb_tag``              in    5      result tag of the result
``wb_data``             in    256    result, lane l in bits 32l+31 to 32l
======================  ====  =====  ==========================================

Every input and output is registered next to its pin, except that the
``inst_ready``, ``disp_valid`` and ``credit_return`` registers are followed by
an AND with the reset register. ``disp_ready`` also reaches the dispatch
register enable, dispatch select, the release of the collector in D1 and the
live bits of the input stage, and ``wb_valid`` also enables the
broadcast tag register and, in all eight lanes, the clock gates of the
broadcast data register. From release 2.1 on, ``disp_valid`` and
``disp_ready`` also pass a gate of the dispatch throttle next to their pins.
The other input of each gate comes from registers, so ``disp_valid`` still
depends on no input in the same cycle.

Instruction port
----------------

A packet is transferred at the end of every cycle in which ``inst_valid`` and
``inst_ready`` are both high. ``inst_ready`` is the output of a register, so it
never depends on the packet offered in the same cycle. A configuration packet
accepted at the end of a cycle clears it for the next cycle. Decode may hold
``inst_valid`` high with the same or another packet while ``inst_ready`` is
low.

Bit 74 selects the kind of packet. Every bit is read in instruction packets.

Instruction packet (bit 74 = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
74         ``kind``        0
73:71      ``warp``        warp number, 0 to 7
70         ``dst_valid``   the instruction writes a register
69:65      ``dst``         destination register
64         ``a_valid``     operand A is read from a register
63:59      ``a_reg``       source register of operand A
58         ``b_valid``     operand B is read from a register
57:53      ``b_reg``       source register of operand B
52         ``c_valid``     operand C is read from a register
51:47      ``c_reg``       source register of operand C
46         ``memory``      load or store, ordered by the memory rule
45:0       ``payload``     opcode and everything else the lanes need
=========  ==============  ====================================================

The block never interprets ``payload``. It is stored in the payload macro and
appears unchanged in ``disp_ctrl``. A memory instruction with a destination
is a load, one without is a store, but the block treats both alike.

Configuration packet (bit 74 = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
74         ``kind``        1
73:12      none            ignored
11         ``throttle``    1 sets the dispatch throttle, 0 clears it
                           (release 2.1, ignored in releases 1.0 to 2.0)
10         ``in_order``    1 sets the in-order debug mode, 0 clears it
                           (release 1.1, ignored in release 1.0)
9:8        ``hash``        bank hash function, 0 to 3
7:0        ``enable``      bit w enables warp w
=========  ==============  ====================================================

A configuration packet takes no credit and no buffer entry.

Release 1.0 ignores bit 10, so a decode built to its interface may send
any value there. From release 1.1 on, decode must drive bit 10 to 0 in every
configuration packet unless it wants the in-order debug mode, because a 1
now changes the dispatch order.

Releases 1.0 to 2.0 ignore bit 11 in the same way. From release 2.1 on,
decode must drive bit 11 to 0 in every configuration packet unless it wants
the dispatch throttle, because a 1 now limits dispatch to one instruction in
two cycles.

Configuration registers
-----------------------

The configuration registers are written only by configuration packets and
cannot be read back. Release 1.0 has the first two, release 1.1 adds
``in_order``, and release 2.1 adds ``throttle``.

=================  =====  ======  =============================================
Register           Bits   Reset   Meaning
=================  =====  ======  =============================================
``warp_enable``    8      0xFF    packets of a disabled warp are dropped
``hash_select``    2      0       selects the bank of each register
``in_order``       1      0       every warp dispatches in program order
(release 1.1)                     (see In-order debug mode below)
``throttle``       1      0       no two consecutive cycles carry a dispatch
(release 2.1)                     handshake (see Dispatch throttle below)
=================  =====  ======  =============================================

Register r of warp w is held in bank ``r[0] ^ hash(w, r[4:1])`` at row
``{w, r[4:1]}``. The hash functions never read ``r[0]``, so registers r and
r^1 of a warp are always in different banks.

==========  ===============================
``hash``    ``hash(w, r[4:1])``
==========  ===============================
0           0
1           ``w[0]``
2           ``w[2] ^ w[1] ^ w[0]``
3           ``w[2] ^ w[1] ^ w[0] ^ r[4] ^ r[3] ^ r[2] ^ r[1]``
==========  ===============================

Credits
-------

After reset, decode holds four credits for each warp, one for each issue
buffer entry of the warp. Decode spends one credit on every instruction packet
and must not send an instruction packet for a warp for which it holds no
credit. ``credit_return[w]`` is high for one cycle for each credit returned to
warp w, and decode may spend that credit in the same cycle in which it sees
the pulse.

A credit is owed to decode when an instruction leaves its buffer entry at
rename, and when an instruction packet for a disabled warp is dropped. Both
can happen for one warp in the same cycle, and both credits are owed. The
block returns at most one owed credit per warp per cycle, and only while the
warp's tag span plus the credits that decode holds for it stays at eight or
less after the return. The tag span of a warp is the number of sequence tags
from its oldest live instruction to its newest accepted instruction,
inclusive. An instruction is live from its acceptance until it is gone, which
is its transfer on the dispatch port for an instruction without a destination
and its writeback broadcast otherwise. An owed credit is therefore withheld
while one old instruction of the warp stays live, and only that warp is
stopped.

An owed credit is on ``credit_return`` two cycles after the cycle that owes
it (the rename, or the dropped packet's cycle in the input register), or
later while the tag span withholds it. For a packet accepted in cycle a into
an idle block, that is cycle a+5, and a+3 for a dropped packet.

Dispatch port
-------------

The dispatch register is loaded when ``disp_ready`` is high or ``disp_valid``
is low. An instruction is transferred at the end of every cycle in which
``disp_valid`` and ``disp_ready`` are both high. While ``disp_valid`` is high
and ``disp_ready`` is low, every dispatch output holds its value. The lanes may
raise ``disp_ready`` before or after ``disp_valid``.

``disp_ctrl``
~~~~~~~~~~~~~

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
58:56      ``warp``        warp of the instruction
55:52      ``seq``         sequence tag of the instruction within its warp
51         ``dst_valid``   a result must be returned on the writeback port
50:46      ``tag``         result tag to return with the result
45:0       ``payload``     the packet's payload, unchanged
=========  ==============  ====================================================

``disp_a``, ``disp_b`` and ``disp_c`` carry the values of the source registers
named in the packet, as they stand in program order of the warp. An operand
whose valid bit was clear in the packet is undefined. ``tag`` is undefined when
``dst_valid`` is low. Sequence tags of a warp count up by one, modulo 16, in
the order in which the warp's instruction packets were accepted, starting
from 0 after reset. A dropped packet takes no tag. Two tags of one warp that
are live at once differ by seven or less, so their order is their difference
modulo 16.

Dispatch order
~~~~~~~~~~~~~~

Instructions are dispatched out of program order, with these guarantees:

* Memory instructions of one warp are dispatched in program order, and a
  memory instruction is dispatched only after every older instruction of its
  warp.
* A younger instruction that has passed a memory instruction of its warp and
  waits for a result is dispatched before that memory instruction.
* Every operand is the value that program order gives.
* Under any traffic, a waiting instruction is dispatched within a bounded
  number of cycles once its operands are ready. Issue select serves the warps
  least recently renamed first, so a warp that can issue is renamed in one of
  the first eight cycles in which it can, not counting a cycle whose select
  rename cancels. An instruction's count starts again at each rename of
  another instruction of its warp, which the warp's four issue buffer entries
  and its tag span limit. An instruction that waits for a free result entry, a
  memory result entry or a waiting collector can issue in every cycle in which
  one is free. Dispatch select grants the oldest ready collector, so with its
  operands in its collector the instruction is dispatched after at most
  ``COLLECTORS`` - 1 others. An instruction cancelled at the waiting limit is
  parked and needs a waiting collector only until the results that it found
  pending in rename are written back. From the cycle after the last of them
  is broadcast, it waits for the other units like any other instruction.

Releases 1.0 to 3.1 serve the warps round robin instead, and there the
bounded wait does not hold. An instruction that waits for one of these units
can be passed without bound while every unit that frees is taken by a warp
just after the round-robin pointer. Three such cases are in the testbench
(``starve_memory``, ``starve_results`` and ``starve_waiting``). Release 3.2
is the first release that meets this guarantee.

In-order debug mode (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The in-order debug mode lets you tell a fault of out-of-order issue apart from
a fault of the program during compiler and chip bring-up. While the
``in_order`` register is 1, the in-order rule holds: an entry issues only when
it is the oldest of its warp in the issue buffer and no instruction of its
warp is in rename or in a collector. Every warp therefore dispatches in
program order. At the ports, an instruction accepted after a configuration
packet that sets the bit, with no packet that clears it accepted before the
instruction is dispatched, is dispatched after every older instruction of its
warp.

An instruction that the block selected before the bit took effect may still
pass an older one. For example, a younger instruction selected in the cycle
before, while an older one was cancelled in rename and parked, reaches the
port first. The guarantees of Dispatch order hold in both modes. While the
register is 0 the block behaves exactly as release 1.0.

No target is set on the dispatch rate in this mode. The in_order run measured
1000 dispatches in a 1,000-cycle window with all eight warps sending (run 25).
Eight warps served in turn hide the one-at-a-time limit within a warp, so
a stream of fewer warps, or of dependent instructions, dispatches less often.

Dispatch throttle (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Firmware can set the dispatch throttle at boot or around a workload to cap
the block's dispatch rate, and with it the block's current and current
steps. While the ``throttle`` register is 1, the cycle after each handshake
on the dispatch port is hidden. In a hidden cycle ``disp_valid`` is low
whatever the dispatch register holds, and the block ignores ``disp_ready``. No two consecutive cycles therefore carry a
handshake (``disp_valid`` and ``disp_ready`` both high). With the lanes
always ready and work always waiting, the block dispatches 500 instructions
per 1,000 cycles. The throttle run measured 500 dispatches in its
1,000-cycle window with all eight warps sending (run 36).

The load rule of Dispatch port cannot be read at the port while the bit is
1, because in a hidden cycle ``disp_valid`` is low while the dispatch
register holds its instruction. Stated on the register's own valid bit, it
holds in every release and mode. The dispatch register is loaded when
``disp_ready`` is high in a cycle that is not hidden, or when the register
is empty.

``disp_valid``, once high, stays high until its handshake. Outside reset, it
is low while the register holds an instruction only in the hidden cycle right
after a handshake. The dispatch outputs already carry that instruction in the
hidden cycle, and the next cycle shows it again, unchanged, with
``disp_valid`` high. An instruction that the register holds in a hidden cycle
is therefore on the port one cycle later than with the bit at 0, and the cycle
counts of Writeback port can grow by that cycle. In a hidden cycle with the
register empty, the dispatch outputs other than ``disp_valid`` are undefined.

Nothing else changes. Dispatch order, the operands, the credits, the memory
rule and the in-order debug mode are as with the bit at 0. While the
register is 0 the block behaves exactly as release 2.0.

Writeback port
--------------

A result is taken in every cycle in which ``wb_valid`` is high. The lanes must
return exactly one result for every dispatched instruction with
``dst_valid`` set, with the tag that came with it, in any cycle after the one
in which the instruction was transferred, and in any order. A result arriving
at the port in cycle n wakes an instruction waiting in a collector, which is
then on the dispatch port in cycle n+3. A dependent renamed later reads the
register bank and is on the port no later than cycle n+5 without contention.

Scan ports
----------

In functional mode (``scan_mode`` and ``scan_en`` low) ``scan_in`` has no
effect on any output. ``scan_out`` carries no functional value. It is held
low until the scan chains are stitched after placement, and in the laid-out
block bit i shows the last register of chain i, so it changes only when that
register does. While every input other than ``scan_in`` is held still, every
output, ``scan_out`` included, therefore keeps its value.

Reset
-----

``rst_n`` is sampled into a reset register next to its pin. The block is in
reset in every cycle in which that register holds an asserted reset, which
starts and ends one cycle after ``rst_n`` does. ``rst_n`` must be low for two
cycles or more. Cycle by cycle, with ``rst_n`` sampled low at the end of cycle
0 and high again at the end of cycle k:

=========  ====================================================================
Cycle      What is seen
=========  ====================================================================
0          normal operation, the last cycle in which a transfer can happen
1 to k     in reset: ``inst_ready``, ``disp_valid`` and ``credit_return`` are
           low, ``wb_valid`` is ignored, and the control registers are cleared
k+1        out of reset: ``inst_ready`` is high, so a packet offered in this
           cycle is accepted, decode holds four credits per warp, every warp is
           enabled, hash function 0 is selected, (release 1.1) the in-order
           debug mode is off, and (release 2.1) the dispatch throttle is off
=========  ====================================================================

A reset discards every instruction in the block, so decode and the lanes must
be reset by the same signal. Operand data and payload are not reset, and the
register banks keep their contents through a reset. A result that reaches the
writeback port in cycles 0 to k is not written. After a reset from a hash
function other than 0, treat every register as after a hash change.

Where requests meet
-------------------

These are the outcomes where two requests meet on one resource in one cycle.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
Rename of a source whose result is     The source reads the bank, because the
broadcast in that cycle                write lands at the end of the cycle and
                                       the read address is sampled one cycle
                                       later at the earliest.
Rename of a writer of register r in    The broadcast writes the bank if its
the cycle in which the previous        entry was the latest writer at the
writer of r is broadcast               start of the cycle. The new writer
                                       becomes the latest, and r stays pending
                                       on the new tag.
Bank read and bank write of one row    Each port acts on its own edge. A read
on the same edge                       sampled on the edge of a write returns
                                       the old word. The block never needs the
                                       new word on that edge.
Two slots requesting one bank          The slot of the oldest collector is
                                       granted. Within a collector, A goes
                                       before B and B before C. The order
                                       within a collector is not seen at the
                                       ports, because a collector is
                                       dispatched only when every slot is
                                       full.
Several collectors ready for dispatch  The oldest collector is granted.
Several warps with an eligible entry   Round robin, starting after the warp
                                       that issued last. Within a warp, the
                                       oldest eligible entry issues.
Hash change with instructions in       The configuration packet stays in the
flight                                 input register, with ``inst_ready`` low,
                                       until no instruction is left in the
                                       block, and the hash changes then.
                                       Register contents are not moved.
Warp disabled with instructions        The accepted instructions issue and
buffered                               complete as usual.
Instruction packet for a disabled      Dropped, and its credit is returned.
warp
Instruction packet for a warp with no  Dropped, and no credit is returned.
free entry                             This is a protocol error.
Writeback whose tag names a free       Ignored: nothing is captured and no
result entry                           register is written. This is a protocol
                                       error.
Load held at the memory limit in the   The freed entry counts at once. The load
broadcast cycle of a memory            is selected in that cycle and, with a
instruction's result                   source in the bank and no other warp
                                       selected ahead of it, is on the dispatch
                                       port in cycle n+6 after the result
                                       arrived in cycle n.
Entry freed at rename in the cycle in  The new entry sets no dependence bit
which a new entry of its warp is       against it.
written
Credit owed by rename and by a         Both are owed and returned one per
dropped packet in one cycle            cycle.
``in_order`` set in mid-traffic        The packet leaves the input register at
(release 1.1)                          once, with no drain. Once the bit has
                                       taken effect, every buffered entry
                                       issues under the in-order rule.
                                       Instructions already selected go on as
                                       usual, so one of them may still pass an
                                       older instruction of its warp.
``in_order`` cleared in mid-traffic    The packet leaves at once, with no
(release 1.1)                          drain. Once the bit has taken effect,
                                       the rules of release 1.0 apply to every
                                       buffered entry, so younger entries may
                                       pass older ones again.
``in_order`` set by a packet that      The bit takes effect at the end of the
changes the hash (release 1.1)         packet's first cycle in the input
                                       register, as the warp enables do. The
                                       packet then waits there for the drain,
                                       the buffered entries issue under the
                                       in-order rule, and the hash changes
                                       when the block is empty.
``in_order`` set while a warp is       The mode applies to every warp. The
disabled (release 1.1)                 disabled warp's buffered entries issue
                                       under the in-order rule and complete,
                                       and its packets are still dropped with
                                       their credit returned. Once a later
                                       packet enables the warp, its
                                       instructions follow the mode that is
                                       set then.
Reset while ``in_order`` is set        The register is cleared with the other
(release 1.1)                          control registers, so the block leaves
                                       reset in the out-of-order mode. Decode
                                       must send a packet with bit 10 set to
                                       return to the in-order mode.
``throttle`` set in mid-traffic        The packet leaves the input register at
(release 2.1)                          once, with no drain. Once the bit has
                                       taken effect, the cycle after every
                                       handshake is hidden. The instructions
                                       in the block keep their order and
                                       operands, and only reach the port less
                                       often.
``throttle`` cleared in mid-traffic    The packet leaves at once, with no
(release 2.1)                          drain. Once the bit has taken effect, no
                                       cycle is hidden, including the one
                                       after a handshake in the last cycle with
                                       the bit set, and the block dispatches
                                       as release 2.0 does.
``throttle`` set by a packet that      The bit takes effect at the end of the
changes the hash (release 2.1)         packet's first cycle in the input
                                       register, as the warp enables do. The
                                       packet then waits there for the drain,
                                       which runs at the throttled rate, and
                                       the hash changes when the block is
                                       empty. An instruction that the dispatch
                                       register holds in a hidden cycle counts
                                       as still in the block.
Reset while ``throttle`` is set        The register is cleared with the other
(release 2.1)                          control registers, and the first cycle
                                       out of reset is not hidden, so the block
                                       leaves reset at the full rate. Decode
                                       must send a packet with bit 11 set to
                                       throttle the block again.
``throttle`` and ``in_order`` both     Both rules hold. Every warp dispatches
set (release 2.1)                      in program order, as In-order debug
                                       mode states, and no two consecutive
                                       cycles carry a handshake. One packet can
                                       set or clear both bits, with no drain.
``disp_ready`` low while ``throttle``  A cycle in which the lanes hold
is set (release 2.1)                   ``disp_ready`` low carries no handshake
                                       and hides no cycle. The held instruction
                                       is transferred in the first cycle with
                                       ``disp_ready`` high, and the cycle after
                                       that transfer is hidden.
=====================================  ========================================

Configuration timing
--------------------

A configuration packet accepted at the end of cycle t is in the input register
in cycle t+1, and ``inst_ready`` is low in that cycle. The warp enables take
their new value at the end of cycle t+1, so an instruction packet accepted in
cycle t+1 or later sees them. If the hash function does not change, the packet
leaves the input register at the end of cycle t+1 and ``inst_ready`` is high
again in cycle t+2. Otherwise the packet leaves, and the hash function
changes, at the end of the first cycle from t+1 on in which no instruction is
left in the issue buffer, in rename, in a collector, in the dispatch register
or in a result entry. An instruction is in its result entry up to and
including its broadcast cycle, so after the last result at the port in cycle n
the packet leaves at the end of n+2. Software must treat every register as
undefined after a hash change.

In release 1.1 the ``in_order`` register takes bit 10 of the packet at the end
of cycle t+1, as the warp enables do, and the packet leaves the input register
as above, at the end of cycle t+1 or after the drain that a hash change needs.
Setting the bit only narrows which instructions may issue, and clearing it
restores the rules of release 1.0, so ``in_order`` alone needs no drain.

In release 2.1 the ``throttle`` register takes bit 11 of the packet at the end
of cycle t+1, as the other configuration registers do, and the packet leaves
the input register as above. The bit only decides which cycles are hidden, so
setting or clearing it needs no drain. A cycle is hidden when the cycle before
it carried a handshake and the register is 1 in both. For a packet accepted in
cycle t that sets the bit, a handshake in cycle t+2 is therefore the first
that hides the cycle after it. For one that clears the bit, a handshake in
cycle t+1 hides no further cycle, and from cycle t+2 on the block behaves as
release 2.0.
