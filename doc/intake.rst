Op intake
=========

The op intake (``isu_intake``) takes the decoded ops that the spine sends to a
partition and keeps them in one circular buffer for each warp. An op is
registered at the partition's pins, waits in a four-entry intake queue and is
then copied into the buffer of every warp that its warp mask selects, one
warp a cycle in warp order. Each warp's two oldest ops are moved out of the
buffer into registers, where the issue select reads the head op of every warp
in the same cycle. The intake sits on the partition's ungated clock, because it
must accept ops while every warp is parked.

Storage
-------

The warp buffers share one ``isu_regfile_64x64``, which has one write port and
one read port on ``clk``. Warp w owns words ``8w`` to ``8w+7``. Each warp has a
write pointer and a read pointer of four bits, three for the word and a wrap
bit, so a buffer is empty when the two are equal and full when they differ in
the wrap bit alone. The spine holds 8 buffer credits for each warp and sends an
op only with a credit for every warp that it selects, so a write never finds
its buffer full and the intake has no full check.

Ahead of the buffer, the arrival register holds the op for one cycle and the
intake queue holds up to 4 ops. The spine holds 4 intake credits, so the queue
never overflows and the intake drives no ready signal.

Behind the buffer, each warp has a head register and a next register, with a
valid bit each. ``head_valid[w]`` and ``head_op[w]`` come straight from the head
register.

Writing the buffers
-------------------

The oldest queue entry is copied once for each set bit of its warp mask, lowest
warp first. A mask of copied warps records the progress, so an op for k warps
takes k cycles. In the cycle of its last copy the entry is freed, and
``op_credit`` is high in the next cycle. An op with an empty warp mask is freed
in its first cycle at the head of the queue without a write. Ops from the queue
follow each other with no idle cycle, so the write port copies one warp op a
cycle while the queue holds work.

Refill pipeline
---------------

The read port moves ops from the buffers into the warp registers, one op a
cycle. A warp may be read when its buffer holds an op and its two registers
will have room for it, counting the read issued in the previous cycle whose
data is still on its way. Among such warps the read goes to the first one after
the warp read last, in round-robin order. The read pointer advances at the
read, and ``op_free[w]`` is high in the next cycle, which returns the buffer
credit to the spine. The read data arrives from the register file in that same
cycle and is loaded at its end.

======  ====================================================================
Stage   Action
======  ====================================================================
read    The warp is chosen and its read pointer advances.
fill    The word arrives and ``op_free[w]`` is high. The word is loaded into
        the head register when that is empty, or consumed while the next
        register is empty. Otherwise it is loaded into the next register.
======  ====================================================================

A buffer word is counted from the cycle after its write, because the register
file returns the old word when one address is written and read on the same
edge. The register file is never read and written at one address in a cycle.

The room check uses only registered state and leaves ``consume`` out, because
``consume`` arrives late from the select. A consume in cycle c makes the warp
eligible in c+1, and the new op is loaded at the end of c+2 at the earliest.
A warp that issues back to back consumes at most every second cycle, so its
head register is refilled in time and the warp sees no bubble. The read port
has twice the bandwidth that the select can use, and round-robin order lets a
warp wait for at most 7 reads of other warps.

Consume
~~~~~~~

A pulse on ``consume[w]`` drops the head op at the end of the cycle. The next
op moves into the head register at the same edge, so it is visible in the
following cycle. A consume while ``head_valid[w]`` is low is ignored. When the
head empties, ``head_op[w]`` keeps the op that was consumed and only
``head_valid[w]`` falls.

Timing from the pins
--------------------

The table gives the cycles for an op that reaches the partition's pins in
cycle c, selects one warp whose buffer and registers are empty, and finds the
intake queue empty.

=====  ===============================================================
Cycle  Event
=====  ===============================================================
c      ``op_valid`` at the pins
c+1    op in the arrival register, ``warp_buffered[w]`` rises
c+2    op in the intake queue, buffer write
c+3    ``op_credit`` high, buffer read
c+4    ``op_free[w]`` high, read data arrives
c+5    ``head_valid[w]`` high
=====  ===============================================================

For an op that selects k warps, the j-th selected warp (from 0) is written in
cycle c+2+j and ``op_credit`` is high in c+2+k. A write that waits behind
earlier queue entries, or a read that waits for its round-robin turn, moves the
later events by the same number of cycles.

Buffered warps
--------------

``warp_buffered[w]`` is high while any op for warp w is held in the intake. That
covers the arrival register, the intake queue (minus the warps already copied
from the oldest entry), the warp's buffer, a read on its way and the head
register. It is driven from registers through a few gates and is exact in every
cycle, so it rises in the cycle after the op is at the pins and falls in the
cycle after the consume of the warp's last op.

Memory BIST
-----------

The collar of the op buffer is inside ``isu_regfile_64x64``, and the intake
passes ``bist_active``, ``bist_cmd``, ``bist_addr`` and ``bist_data`` to it and
returns its ``bist_fail``. While ``bist_active`` is high the intake queue is
held and no buffer write starts. A BIST is started only when every warp is
empty, so no read starts either, every pointer keeps its value and the words
that BIST overwrites hold nothing. An op that arrives during BIST waits in the
intake queue and is written once ``bist_active`` falls.

Reset
-----

``rst`` is the partition's synchronous local reset. It clears every valid bit,
pointer and pulse output, and it clears ``head_op``, so every output is 0 in
the cycle after the first reset edge. The data registers of the arrival
register, the intake queue and the next registers keep no reset, because a
valid bit guards every read of them. Buffer contents are not cleared. The reset
is ORed into the enable of every clock gate, so a gated register is clocked
during reset however its gate stood.

Clock gating
------------

The wide registers are clocked through ``isu_clock_gate`` cells, with
``test_enable`` on each gate's test input. The enables are the load enables
ORed with ``rst``. With no op arriving and no warp consuming, every gate is
closed and only the narrow control state in the state table is clocked.

State
-----

=====================  ======  ====================  =======================
Register               Bits    Clock                 Reset
=====================  ======  ====================  =======================
``arrival_valid``      1       ``clk``               0
``arrival_data``,      72      ``u_arrival_gate``,   none
``arrival_mask``               on ``op_valid``
entry data and mask    4 x 72  ``g_entry[i]``        none
                               ``u_entry_gate``, on
                               a write to entry i
``entry_valid``        4       ``clk``               0
``intake_tail``,       2 + 2   ``clk``               0
``intake_head``
``entry_copied``       8       ``clk``               0
``op_credit``          1       ``clk``               0
``write_pointer``      8 x 4   ``clk``               0
``read_pointer``       8 x 4   ``clk``               0
``read_last``          3       ``clk``               0
``op_free``            8       ``clk``               0
``head_valid``,        8 + 8   ``clk``               0
``next_valid``
head register          8 x 64  ``g_warp[w]``         0
                               ``u_head_gate``, on
                               a head load
next register          8 x 64  ``g_warp[w]``         none
                               ``u_next_gate``, on
                               a next load
=====================  ======  ====================  =======================

The collar adds its own command, address, compare and fail registers inside
``u_op_buffer``.

Ports
-----

================  =====  =======  ============================================
Port              Dir    Width    Function
================  =====  =======  ============================================
clk               in     1        ungated partition clock
rst               in     1        local reset, synchronous, active high
test_enable       in     1        test input of every clock gate, tied to
                                  ``scan_en``
op_valid          in     1        an op is at the partition's pins
op_data           in     64       the op
op_warp_mask      in     8        bit w selects warp w
op_credit         out    1        pulses when an intake entry is freed
op_free           out    8        bit w pulses when an op leaves the buffer
                                  of warp w
head_valid        out    8        bit w is high while warp w has a head op
head_op           out    8 x 64   the head op of each warp
consume           in     8        bit w drops the head op of warp w
warp_buffered     out    8        bit w is high while the intake holds an op
                                  for warp w
bist_active       in     1        BIST owns the op buffer
bist_cmd          in     2        BIST command
bist_addr         in     6        BIST word address
bist_data         in     1        BIST background
bist_fail         out    1        sticky fail bit of the op buffer
================  =====  =======  ============================================

Every output except ``warp_buffered`` is driven from a register.
