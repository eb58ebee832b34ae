Spine
=====

The spine is the top-level logic of ``angolar_isu`` between the two columns of
partitions. Its north end takes the decoded ops, holds the registers, BIST and
the TAP, and makes the AXI clock and the local resets. A slice beside each row
of partitions registers everything that passes between that row and the
spine. The south end holds the memory request port and the load-return port.
Every interface between a partition and the spine is registered on both
sides, and every wide spine stage is clock-gated on its valid or load bit.

==================  ===========================  ==============================
Module              Instance                     Place
==================  ===========================  ==============================
isu_reset           ``u_reset``                  north end, one third-stage
                                                 flop in each region
isu_clock_gate      ``u_axi_clock_gate``         north end
isu_control         ``u_control``                north end
isu_op_distributor  ``u_distributor``            north end
isu_row_slice       ``u_row_slice0`` to          beside rows 0 to 2
                    ``u_row_slice2``
isu_req_relay       ``u_req_relay0``,            on the southward runs of rows
                    ``u_req_relay1``             0 and 1
isu_req_merge3      ``u_req_merge3``             south end
isu_return_router   ``u_return_router``          south end
isu_return_stage    ``u_return_stage1``,         beside rows 1 and 0
                    ``u_return_stage0``
==================  ===========================  ==============================

Each row slice contains an op stage (``isu_op_slice``), the request merge of
its two partitions (``isu_req_merge2``), the token credit counters of its two
partitions (``isu_credit_slice``) and the registers of the configuration,
status and BIST buses. Partition p sits in row p/2, so slice r serves
partitions 2r and 2r+1.

Clocks and reset
----------------

``clk_axi`` comes from ``u_axi_clock_gate``, whose enable is ``axi_phase`` alone
and whose test enable is ``test_mode``. It clocks only the AXI registers of
``u_control``. Every other spine clock gate takes ``scan_en`` on its test enable
and has the local reset ORed into its enable.

``rst_n`` passes the two-flop synchronizer ``u_reset_sync`` and three register
stages. The third stage has one flop for the north end, one for the south end
and one for each row, all fed by the second stage, so every region leaves
reset in the same cycle. The row flops drive the partitions' ``rst_n`` pins and,
inverted, the local reset of their slice and return stage. ``u_control``, the
distributor, the relays, the south arbiter and the return capture use the
north and south flops. The synchronizer and the pipeline have no reset.

The table counts rising edges of ``clk``. Edge F is the first that samples
``rst_n`` low and edge R the first that samples it high again.

=============================================  ==============  ==============
Event                                          Assertion       Release
=============================================  ==============  ==============
``u_reset_sync`` output changes                F+1             R+1
third stage and partition ``rst_n`` pins       F+4             R+4
change
first edge at which spine logic is reset, or   F+5             R+5
runs again
partition's own reset register changes         F+5             R+5
first edge at which partition logic is reset,  F+6             R+6
or runs again
``op_ready`` register set                                      R+5
first op accepted                                              R+6
first token credit pulse register set                          R+5
=============================================  ==============  ==============

So the reset reaches the partition logic through 2 + 3 + 1 = 6 registers, and
the cluster accepts its first op 6 edges after the release, within the 12 that
the interface allows. The first credit pulse reaches the partition's input
register at R+6, the first edge at which the partition logic runs.
``u_control``'s AXI registers are reset at the first ``clk_axi`` edge at or
after F+5, which any two cycles contain, and answer from the first ``clk_axi``
edge at or after R+5.
With the minimum reset of 16 cycles the spine's local reset is high for 16
edges, which covers that ``clk_axi`` edge, the gate latches and the flush of
the unreset copy registers in the slices.

Each handshake output is ANDed with a copy of the synchronized reset that falls
before the logic behind the output is reset, so no port completes a transfer
that the reset then clears.

=========================================  ==========================  ==========  ==========
Outputs                                    Mask                        Falls       Rises
=========================================  ==========================  ==========  ==========
``op_ready``                               ``u_reset_sync`` output     F+1         R+1
``mem_req_valid``, ``mem_ret_credit``      copy at the south end       F+2         R+2
AXI readies and valids                     copy on ``clk_axi``         F+2 or F+3  R+2 or R+3
``opnd<p>_valid``, ``wb<p>_ready``         partition's registered      F+5         R+5
                                           copy of its ``rst_n`` pin
=========================================  ==========================  ==========  ==========

Edge F is the first or, when the synchronizer misses the fall, the second edge
after ``rst_n`` falls, so every output is low from the eighth cycle, as the
interface requires. Each mask rises before the logic behind it runs again,
while the output register is still clear. No flop samples ``rst_n`` outside
the synchronizer. Between a mask and the reset behind it the logic can still
take a transfer that the masked port hides, and the reset then discards it.
``op_space`` reads all ones from edge F+5 until ops are accepted again.

Op distributor
--------------

The distributor holds accepted ops in a two-entry buffer, a head register and
a next register. ``op_ready`` is a register. It is low in reset, in the cycle
after ``u_control`` raises ``bist_running`` and while that stays high, and
while the next register is or is about to be full. An op with an empty
partition mask or warp mask has no targets. It is accepted and leaves the
buffer when it reaches the head, without a delivery.

The head op is delivered in the cycle in which every partition that it
selects holds an intake credit and every warp that it selects in those
partitions has a free buffer entry. It then goes to all those partitions at
once, through the row slice's op register and the partition's input register.
Delivery stops while ``bist_running`` is high. The op register of a slice is
shared by its two partitions and carries one valid bit for each.

=======================  =====  ======  ========  ============================
Counter                  Count  Bits    Reset     Changes
=======================  =====  ======  ========  ============================
``space`` of a warp      48     5,      8         -1 when an accepted op
                                signed            selects the warp, +1 on
                                                  ``op_free``
``free`` of a warp       48     4       8         -1 when an op is delivered
                                                  to the warp, +1 on
                                                  ``op_free``
``intake`` of a          6      3       4         -1 when an op is delivered
partition                                         to the partition, +1 on
                                                  ``op_credit``
=======================  =====  ======  ========  ============================

``op_space[8p+w]`` is ``space >= 2``, decoded from the counter flops. ``free``
and ``intake`` each carry a registered nonzero flag, and their next values
with and without a delivery are formed before the delivery decision, which
only selects one. That decision is the deepest logic of the spine.

``op_free`` and ``op_credit`` leave the partition from its registers and pass
the slice's copy register, so the counters see them two cycles after the
partition frees an entry. The intake credits therefore limit the op rate into
one partition to 4 ops in the round trip, about 4 in 6 cycles.

Counter ranges
~~~~~~~~~~~~~~

``space`` counts 8 minus the ops accepted for the warp and not yet freed, and
``free`` counts 8 minus the ops delivered and not yet freed. A warp's buffer
never holds more than 8 ops, so ``free`` stays within 0 to 8. Ops accepted but
not yet delivered sit in the two buffer entries, so ``space`` is at least
``free - 2`` and lies within -2 to 8. It reaches -2 only when a source ignores
``op_space``.

The op_space rule
~~~~~~~~~~~~~~~~~

A compliant source presents an op in cycle t only when every warp that it
selects had ``space >= 2`` in cycle t-1 or in cycle t. At most one op is
accepted in a cycle and ``op_free`` only adds, so ``space`` falls by at most one
from cycle t-1 to t. Either way the warp has ``space >= 1`` in cycle t and
``space >= 0`` after the op is accepted. Because ``space`` never exceeds
``free``, every op for that warp in the buffer then finds ``free >= 1`` when it
reaches the head. A compliant source therefore never makes the head op wait on
a warp buffer, and ``op_ready`` falls only for intake credits or BIST.

Outstanding work
~~~~~~~~~~~~~~~~

A warp with ``space`` below 8 has ops between the port and its buffer
registers. The spine ORs that into the partition's ``stat_busy`` on its way to
``u_control``, so BUSY shows an op from the cycle after it is accepted, and a
BIST start is refused while any op is on its way to a partition.

Memory requests
---------------

Each row slice has an input register for each of its two partitions, loaded
when ``mreq_valid`` meets the slice's registered ``mreq_ready``. ``mreq_ready``
is high in the cycle after the register empties. The slice merges the two
registers round robin, serving the other input after each request when both
hold one, and adds the partition number ``2r + i`` as the top three tag bits.

The merged stream of rows 0 and 1 enters a two-entry relay station, whose
ready is its registered not-full bit. Row 2 is next to the south end and feeds
the south arbiter directly. The south arbiter takes one request a cycle from
its three inputs round robin, starting after the row served last, into the
port register that drives ``mem_req_*``. When ``mem_req_ready`` is low the next
request waits in a skid entry, and the arbiter takes no more while the skid
entry is full. ``mem_req_ready`` reaches only the two valid flops and the two
entry gate enables, never the payload.

=====================  =======  ============================================
Buffer                 Entries  Reason
=====================  =======  ============================================
slice input register   1        one request each second cycle per partition,
                                so two partitions of a row keep the merge
                                busy every cycle
relay station          2        its ready is a register, so it needs one
                                entry for the request that arrives in the
                                cycle in which it fills
port register and      2        the arbiter's ready is the registered empty
skid entry                      bit of the skid entry, which catches the
                                request granted in the cycle the port stalls
=====================  =======  ============================================

=====  ===================================================  =============
Row    Stages after the partition's output register         Latency
=====  ===================================================  =============
0      slice input, relay, port register                    3 cycles
1      slice input, relay, port register                    3 cycles
2      slice input, port register                           2 cycles
=====  ===================================================  =============

With ``mem_req_ready`` high and all six partitions requesting, the port
carries one request a cycle, and each partition gets one in six. A lone
partition whose row neighbour is idle gets one request every second cycle.
Requests of one partition keep their order, since they share one path.
Each stage register is 1,047 bits at the slice input and 1,050 bits after it
(write, address, data, mask and the 9-bit tag).

Load returns
------------

The south end captures ``mem_ret_valid``, ``mem_ret_data`` and ``mem_ret_tag``
in one register. The tag's partition field is decoded on the way in, so the
capture register holds one valid bit for each partition. Partitions 4 and 5 take
the return straight from the capture register. Return stage 1, beside row 1,
loads the return only for partitions 0 to 3, and return stage 0, beside row 0,
only for partitions 0 and 1. A partition's ``lret_valid`` is its bit of the
nearest register, and ``lret_data`` and ``lret_tag`` are shared by the two
partitions of a row.

=====  =======  ============  =============  ===========
Row    Capture  Spine stages  Partition      Token write
                              input
=====  =======  ============  =============  ===========
0      1        2, 3          4              5
1      1        2             3              4
2      1                      2              3
=====  =======  ============  =============  ===========

The numbers are the cycles after the one in which the return is at the port.
Row 0 is the longest path and writes its token in the fifth cycle, which is
the interface's limit.

Nothing north of the capture register can stall, because one return a cycle
arrives, every stage passes one a cycle and the partitions accept every
return. The router therefore holds no further return buffer. A return that
waited a cycle in one would miss the 5-cycle limit in row 0. ``mem_ret_credit``
is a register that pulses in the cycle after each return leaves the capture
register, two cycles after the return was at the port, so at most two of the
L1's 8 credits are in flight and the port can carry a return every cycle.

Token credits
-------------

``isu_credit_slice`` holds a ``free`` counter for each queue of its two
partitions, 8 counters in each slice and 24 in all, each 4 bits and 8 after
reset. In every cycle in which ``free`` is above 0 or the partition's ``qpop``
is high for that queue, the slice sends a one-cycle ``qcredit`` pulse from a
register, and ``free`` becomes ``free + qpop - 1``. After reset each queue
therefore gets 8 credits in 8 consecutive cycles, and from then on every pop
comes back as a credit one cycle after the slice sees it. A pop in cycle c is
in the partition's ``qpop`` register in c+1, in the slice's pulse register in
c+2 and in the partition's input register in c+3.

Configuration, status and BIST
------------------------------

Each row slice copies the following buses through one ``clk`` register in each
direction. The copies have no reset, because they follow registers that are
reset and the minimum reset length flushes them.

=====================================  ==================  ===============
Bus                                    Direction           Bits per row
=====================================  ==================  ===============
``cfg_kind``, ``cfg_park``             to partitions       32
``bist_active``, ``bist_cmd``,         to partitions       10
``bist_addr``, ``bist_data``
``stat_issue``, ``stat_busy``,         to ``u_control``    20
``stat_queued``
``bist_fail``                          to ``u_control``    50
=====================================  ==================  ===============

So a partition sees a command of the BIST bus one cycle after ``u_control``
drives it, and its fail bits reach ``u_control`` one cycle after they leave the
partition. ``bist_fail`` of partition p is ``bist_fail[25p+24:25p]`` of
``u_control``.

Operands and writeback pass between the top ports and the partitions without
spine registers. The partitions' ``scan_in`` pins are tied to 0 and their
``scan_out`` pins are left open until the chains are stitched, and
``scan_out`` of the cluster is 0 in the RTL.

Clock gating
------------

=============================  ===========  ==================================
Register group                 Bits         Enable, besides the local reset
=============================  ===========  ==================================
distributor head entry         78           an op is loaded into the head
distributor next entry         78           an op is loaded into the next
                                            entry
slice op register, per row     72           a valid bit for either partition
slice input register, two per  1,047        a request from that partition
row
relay entry, two per relay     1,050        a push into that entry
port register                  1,050        a refill after a transfer or into
                                            an empty port
skid entry                     1,050        a push while the port holds
capture register               518          ``mem_ret_valid``
return stage 1                 518          a return for partitions 0 to 3
return stage 0                 518          a return for partitions 0 and 1
=============================  ===========  ==================================

That is 14,508 of the spine's 15,583 flops. The remaining 1,075 are the valid
bits, counters, pointers, reset pipeline and the copy registers of the
configuration, status and BIST buses.

Flops
-----

=================================  ========
Unit                               Flops
=================================  ========
reset pipeline                     9
reset mask copies                  2
op distributor                     663
row slices, op stages              276
row slices, request merges         6,297
row slices, token credits          120
row slices, copy registers         336
relay stations                     4,210
south arbiter                      2,104
return capture                     526
return stages                      1,042
total                              15,585
=================================  ========

A synthesis of the top with the partitions and ``u_control`` as black boxes
gives about 30,000 cells for this logic at ``LANES`` = 16.
