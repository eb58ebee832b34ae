Angolar-ISU interface
=====================

Angolar-ISU is the thread-issue cluster of a many-thread AI processor. It
holds six issue partitions, each with 8 warps, beside a central spine. Access
warps issue loads that fill token queues, and compute warps read registers and
pop tokens to send operand rows to the lanes, which sit outside the cluster.
This document gives everything that can be seen at the cluster's ports and
registers. The sizing parameter ``LANES`` is 16, so a row (``ROW``) is
``32*LANES`` = 512 bits and a 32-thread register is two rows.

All ports are synchronous to ``clk`` unless the tables say otherwise. A
transfer on a valid/ready interface happens in a cycle in which both are high
at the rising edge of ``clk``. Valid must not depend on ready, and the payload
must stay stable while valid is high and ready is low.

Ports
-----

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  ==============================================
Port            Dir    Width  Function
==============  =====  =====  ==============================================
clk             in     1      core clock, 909 ps
rst_n           in     1      cluster reset, active low, asynchronous
axi_phase       in     1      high in the ``clk`` cycle before each rising
                              edge of the AXI clock
scan_en         in     1      scan shift enable, 0 in functional mode
test_mode       in     1      test mode, 0 in functional mode
scan_in         in     17     scan chain inputs (chain 16 is the ``tck``
                              chain)
scan_out        out    17     scan chain outputs
tck             in     1      TAP clock, 20 ns, asynchronous to ``clk``
tms             in     1      TAP mode select
tdi             in     1      TAP data in
tdo             out    1      TAP data out, changes on the falling edge of
                              ``tck``
trst_n          in     1      TAP reset, active low, asynchronous
==============  =====  =====  ==============================================

Decoded ops
~~~~~~~~~~~

=================  =====  =====  ===========================================
Port               Dir    Width  Function
=================  =====  =====  ===========================================
op_valid           in     1      an op is presented
op_ready           out    1      the cluster accepts the op
op_data            in     64     the decoded op
op_partition_mask  in     6      bit p selects partition p
op_warp_mask       in     8      bit w selects warp w of each selected
                                 partition
op_space           out    48     bit 8p+w is 1 while warp w of partition p
                                 has room for two more ops
=================  =====  =====  ===========================================

Operands and writeback, for each partition p from 0 to 5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  ======  ==============================================
Port           Dir    Width   Function
=============  =====  ======  ==============================================
opnd<p>_valid  out    1       an operand row is presented
opnd<p>_ready  in     1       the lanes accept the row
opnd<p>_data   out    1536    three operand rows, operand k in bits
                              ``[512k+511:512k]``
opnd<p>_op     out    64      the op that the row belongs to
opnd<p>_warp   out    3       the warp that issued it
opnd<p>_row    out    1       0 for the first row of the register, 1 for the
                              second
wb<p>_valid    in     1       a writeback row is presented
wb<p>_ready    out    1       the partition accepts the row
wb<p>_data     in     512     the row
wb<p>_warp     in     3       its warp
wb<p>_reg      in     5       its destination register
wb<p>_row      in     1       which row of the register
=============  =====  ======  ==============================================

Memory
~~~~~~

==============  =====  =====  ==============================================
Port            Dir    Width  Function
==============  =====  =====  ==============================================
mem_req_valid   out    1      a request is presented
mem_req_ready   in     1      the L1 accepts it
mem_req_write   out    1      1 for a store, 0 for a load
mem_req_addr    out    512    one 32-bit address for each lane
mem_req_data    out    512    store data, one word for each lane, 0 for a
                              load
mem_req_mask    out    16     lane enables
mem_req_tag     out    9      ``{partition[2:0], queue[1:0], slot[2:0],
                              row}``
mem_ret_valid   in     1      a load return is presented; there is no ready
mem_ret_data    in     512    the returned row
mem_ret_tag     in     9      the tag of the request that it answers
mem_ret_credit  out    1      one return buffer entry was freed
==============  =====  =====  ==============================================

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave has the five AXI4-Lite channels with 12-bit addresses and 32-bit
data (``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*`` and
``s_axi_r*``: valid, ready, ``awaddr``, ``wdata``, ``wstrb``, ``bresp``,
``araddr``, ``rdata`` and ``rresp``). It has no protection inputs. Its clock
``clk_axi`` is made inside the cluster from ``clk`` and ``axi_phase``, so
every AXI input is sampled, and every AXI output changes, only at a rising
``clk`` edge that follows a cycle in which ``axi_phase`` was high.

Decoded ops
-----------

Op format
~~~~~~~~~

=======  =========  ========================================================
Bits     Field      Meaning
=======  =========  ========================================================
63:62    kind       0 compute, 1 load, 2 store, 3 is treated as compute
61       dst_en     the op writes register ``dst``
60:56    dst        destination register
55       src0_en    operand 0 is register ``src0``
54:50    src0       first source register
49       src1_en    operand 1 is register ``src1``
48:44    src1       second source register
43:42    src2_sel   operand 2: 0 none, 1 register ``src2``, 2 token pop from
                    queue ``queue``, 3 none
41:37    src2       third source register
36:35    queue      token queue that a load fills or a pop reads
34:0     function   passed to the lanes unchanged; for loads and stores bits
                    ``[LANES-1:0]`` are the lane mask
=======  =========  ========================================================

A compute op sends two operand rows to the lanes. Row h carries, as operand
k, row h of its source register, row h of the popped token (operand 2 only),
or zeros where the operand is absent. When ``dst_en`` is set the lanes must
later write both rows of ``dst`` back. A load sends two memory requests with
the addresses in rows 0 and 1 of ``src0`` and fills the next token of
``queue``. A store sends two write requests, with addresses from ``src0`` and
data from ``src1``. A load or store with ``src0_en`` clear sends zero
addresses, and a store with ``src1_en`` clear sends zero data. Loads and stores
send nothing to the lanes and write no register. Load data reaches the
registers only through a token pop and a compute op. Fields that a kind does
not use are ignored, ``dst_en`` on a load or store among them, but
``src2_sel`` on a load or store must be 0.

Distribution
~~~~~~~~~~~~

An accepted op is written into the op buffer of every warp that the two
masks select, so one transfer can feed up to 48 warps. Each warp holds up to
10 ops, 8 in its buffer and its next two in registers, and ``op_space``
counts all 10. Ops for one warp are kept in the order in which the port accepted
them, and each warp issues its ops in that order.

``op_ready`` is driven from a register. The cluster holds accepted ops in a
two-entry input buffer and delivers the oldest when every warp that it
selects has a free entry. An op for a full warp therefore waits and holds
back the ops behind it, and ``op_ready`` falls once the input buffer is full.
To avoid this, the source must present an op only when every warp that it
selects had its ``op_space`` bit set in the previous cycle or in the current
one. A bit is 1 while the warp has at least two free entries, counting the
ops that the port has accepted for it and not yet delivered, which covers the
one cycle by which a registered copy at the source lags. An op with an empty
partition mask or warp mask is accepted and discarded.

Each partition's intake writes one warp buffer a cycle and holds four ops,
and an intake entry is free again about seven cycles after the port accepted
its op. Ops that select k warps of one partition can therefore arrive, for
long, at no more than the lower of one op in k cycles and four ops in seven
cycles. Faster ops fill the input buffer, and ``op_ready`` then
falls for a few cycles until the intake catches up. This never lasts while
every selected warp has room, so it cannot block the port for good.

``op_ready`` is also low while ``rst_n`` or the reset pipeline holds the
cluster in reset, and while memory BIST runs.

Issue
-----

Each partition issues at most one row per cycle, so an instruction takes two
cycles. Row 1 of an instruction is issued in the first free issue slot after
its row 0, and no other warp of that partition issues between them. The rows
of one warp appear in program order, and the rows of different warps of a
partition are interleaved in issue order.

A warp may issue the row 0 of its next op when all of the following hold:

* its park bit is 0 and memory BIST is not running;
* no earlier op of the warp has a write pending to any of the op's source
  registers or to its destination;
* for a pop, the token at the head of the queue has both rows filled;
* for a load, the partition holds a credit for the queue.

Among the warps that may issue, access warps come before compute warps, so
loads run ahead of the pops that need them, and within each kind the warp
that issued least recently is chosen. After reset, warp 0 counts as the least
recently granted, then warp 1, up to warp 7. The register banks limit the
rate: an instruction with three register sources, or with two sources in one
bank, takes more than one cycle a row, and the register of row h of register r
of warp w is in bank ``(r + h + w) mod 4``. Full rate is sustained by ops
with at most two register sources in different banks, with a writeback,
together with the loads and pops of the sustained mix below.

A park takes effect only before a row 0, so an instruction always issues
both rows. A parked warp keeps its buffered ops, and its outstanding
writebacks and loads complete normally. Unparking it resumes issue with its
next op.

Operands
~~~~~~~~

Each operand row is one transfer on ``opnd<p>``. The partition may present
rows back to back. When the lanes hold ``opnd<p>_ready`` low the partition
keeps the row and stops issuing compute rows until room frees up, so no row
is lost or repeated however long ready is held low.

Writeback
~~~~~~~~~

The lanes return each row of each op with ``dst_en`` exactly once, in any
order and at any time after they received the operand row with the same warp
and row, and with ``wb<p>_reg`` equal to the op's ``dst``. ``wb<p>_ready`` is
driven from a register and may fall at any time, but never in two cycles in a
row while the lanes present a row in both, because the port takes one row a
cycle and a full port always passes a row on to its bank. A written row is
visible to every op of the warp that issues after the write, and the pending
bit of that row is cleared when the row reaches its bank, so a later op that
reads the register waits for it. A writeback and an operand read of the same
bank in one cycle are both served: the read goes first, and the write waits in
the bank's two-row queue. A queued write takes its macro pair from reads when
it has waited 8 cycles, so a stream of reads cannot hold a write back for
longer, and a full queue whose two writes share a macro pair takes that pair
when the port would otherwise fill. A writeback for a register that has no
write pending is a protocol error, and the register's value is then
undefined.

Tokens and loads
~~~~~~~~~~~~~~~~

Each partition has four token queues of 8 tokens, each token two rows. A load
reserves the token at the tail of its queue when its row 0 issues, and its
two requests carry the token's slot in their tags. Each queue uses its slots
in order, from slot 0 after reset. A pop takes the token at the head of its
queue, reading row 0 with the op's row 0 and row 1 with its row 1, and frees
it. So tokens are popped in the order in which their loads issued, whichever
warps issue the pops. A token can be popped once both of its rows have
returned. Returns may arrive in any order, and a return never
meets a pop of its own token, since a token is popped only when it is full.

Loads need a credit for their queue. After reset the spine hands each queue
8 credits, one a cycle, and every pop hands one back. A pop makes its credit
usable by the issue select three cycles after the pop's row 1 issued. A load
whose queue has no credit waits.

Memory requests
~~~~~~~~~~~~~~~

Each row of a load or store is one request. The two requests of one op leave
their partition in row order, and requests of one partition leave the cluster
in the order in which they issued. The requests of the six partitions are
merged round robin, so under full load each partition gets one request in
six. ``mem_req_addr`` and ``mem_req_data`` hold rows of ``src0`` and ``src1``
exactly as the registers hold them. A store's tag is ``{partition, 5'b0,
row}``. The L1 may hold ``mem_req_ready`` low for any time.

Load returns
~~~~~~~~~~~~

Returns are credit-based. Once ``rst_n`` has been released the L1 holds 8
credits. It may send a return only while it holds a credit, and spends one on
each. The cluster pulses ``mem_ret_credit`` for one cycle for each return
buffer entry that it frees, at most one a cycle. A return must answer a load
request that has not yet been answered, and must carry its tag. Its row is
written into the token of that tag within 5 cycles.

Sustained workload
~~~~~~~~~~~~~~~~~~

The memory port carries one request a cycle for the whole cluster, so the
issue rate of one row per cycle in every partition is sustained by this mix.
In every 12 rows that a partition issues, 2 are load rows, at most 2 are pop
rows, and 8 are rows of compute ops with two register sources in different
banks and a destination. A pop row may also read up to two registers in
different banks and write one. With ``mem_req_ready`` always high, any lane
latency and no other stall, every partition then issues at least 0.99 rows
per cycle. If every compute op pops a token instead, each pop needs a load of two
requests, and the memory port gives each partition one request in six
cycles. A partition then issues one load and one pop every 12 cycles, which
is 4 rows in 12 cycles.

Registers
---------

The registers sit on ``clk_axi``. Every register is 32 bits and only aligned
word accesses are meaningful (``awaddr[1:0]`` and ``araddr[1:0]`` are
ignored). Bits that the table does not list read 0. A read of an address that
the table does not list returns 0 with SLVERR, a write there changes nothing
and returns SLVERR. Writes to read-only registers are ignored and return
OKAY. Byte strobes apply to the writable bits.

=============  =========  ====  ==========  =================================
Offset         Name       Type  Reset       Fields
=============  =========  ====  ==========  =================================
0x000          IDENT      RO    0x49535501  identification
0x004          SHAPE      RO    0x00080610  ``[7:0]`` LANES, ``[15:8]``
                                            partitions, ``[23:16]`` warps
0x010 + 4p     KIND<p>    RW    0x00        bit w = 1 makes warp w of
                                            partition p an access warp
0x030 + 4p     PARK<p>    RW    0xff        bit w = 1 parks warp w of
                                            partition p
0x050 + 4p     BUSY<p>    RO    0x200       ``[7:0]`` warp w has work
                                            outstanding, ``[8]`` a token
                                            queue is not empty, ``[9]``
                                            partition idle
0x070 + 4p     ISSUED<p>  RO    0           rows issued by partition p,
                                            counting every row, wrapping
0x100          BIST_CTRL  WO    0           write bit 0 = 1 to start BIST
0x104          BIST_STAT  RO    0           ``[0]`` running, ``[1]`` done,
                                            ``[2]`` fail, ``[3]`` refused,
                                            ``[4]`` dropped, ``[5]`` source
                                            of the last start (1 = TAP)
0x110 + 4i     BIST_FAIL  RO    0           bit j of word i is SRAM
               <i>                          ``32i + j`` (i = 0 to 4)
=============  =========  ====  ==========  =================================

A warp has work outstanding while it holds buffered ops, has a register write
pending, has a load whose token is not yet filled, or has a row in flight. A
partition is idle when all of its warps are parked, none has work
outstanding and every token queue is empty. KIND sets the warp's priority in
the issue select and does not change how an op executes.

The slave handles one write and one read at a time. It accepts a write when
both ``awvalid`` and ``wvalid`` are high, and answers with ``bvalid`` in a
later cycle. It accepts a read when ``arvalid`` is high and no read answer is
waiting. When a read and a write of one register are accepted in the same
cycle, the read returns the value from before the write. A write to PARK or
KIND takes effect at the partition within 8 ``clk`` cycles of the answer.

Memory BIST
-----------

BIST runs March C- on all 150 SRAMs at once, at the core clock. SRAM
``25p + k`` is SRAM k of partition p, where k from 0 to 15 are the register
file macros (bank ``k / 4``), 16 to 23 the token-queue macros and 24 the op
buffer. Every SRAM has 64 words, and the elements are: write 0 (any order);
ascending read 0, write 1; ascending read 1, write 0; descending read 0,
write 1; descending read 1, write 0; read 0 (any order). A read compares the
whole word with the expected background.

A start comes from BIST_CTRL or from the TAP. It is accepted only when every
partition has been idle for the last 16 ``clk`` cycles, or since the end of
a reset, and no BIST is running. So a warp that was just parked, or an op
still on its way to a partition, makes it refuse. An op accepted on the edge
at which the BIST_CTRL write transfers does not make that start refuse, and
it waits in its partition's intake until the run ends. A BIST_CTRL write
starts BIST when byte strobe 0 is set and data bit 0 is 1, and BIST_CTRL reads 0. An accepted start clears BIST_FAIL
and the fail, refused and dropped bits, sets running and clears done.
BIST_FAIL reads 0 while done is 0, and holds the last run's result while
done is 1. A
refused start sets refused and changes nothing else. The run takes at most
800 ``clk`` cycles, after which running clears, done sets, and fail is the OR
of the 150 fail bits. While BIST runs, ``op_ready`` is low from the run's
second cycle on, and no warp issues. BIST overwrites every SRAM, so after it the register and token
contents are undefined, and the partitions are idle as before.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``tck`` with a 4-bit instruction register,
which captures ``0001``. ``trst_n`` and five ``tck`` cycles with ``tms`` high
both reset it to Test-Logic-Reset, which selects IDCODE.

===========  ======  =====  =================================================
Instruction  Code    DR     Function
===========  ======  =====  =================================================
EXTEST       0000    1      decoded as BYPASS, since the boundary-scan
                            register belongs to the chip's pads
SAMPLE       0001    1      decoded as BYPASS
IDCODE       0010    32     captures 0x1A150001
BIST_START   1000    1      an Update-DR with 1 in the register starts BIST
BIST_STATUS  1001    156    captures ``{BIST_FAIL[149:0], status[5:0]}``,
                            status as in BIST_STAT
BYPASS       1111    1      bypass; every other code acts as BYPASS
===========  ======  =====  =================================================

Data shifts in at ``tdi`` and out of ``tdo`` least significant bit first. The
TAP passes a start to the core by a four-phase handshake: it raises a
request, the core answers with an acknowledge once it has accepted or refused
the start, the TAP drops the request and the core drops the acknowledge. An
Update-DR of BIST_START while a handshake is under way is ignored.

The status bits cross into ``tck`` through synchronizers. A capture whose done
bit is 1 carries the fail bit and the fail bits of the run that set it. Bits
that change together in BIST_STAT can reach the TAP one ``tck`` period apart,
so a capture taken while a start is taken can show running and done both set,
with the previous run's fail bits, or both clear, and refused, dropped and
source can still show their old values. Running and done can likewise both
read 1 or both read 0 in a capture taken as a run ends.

Resets
------

``rst_n`` resets the whole cluster except the TAP. It is asserted
asynchronously and released synchronously inside the cluster. It must be held
low for at least 16 ``clk`` cycles, with ``clk`` running and ``axi_phase``
toggling, which covers the two-flop synchronizer, the reset pipeline to the
partitions, the clock-gate latches and one ``clk_axi`` period. The L1 and the
lanes are reset with the cluster: before ``rst_n`` is released they must drop
every outstanding load return and writeback, and the L1 must reload its 8
return credits. The op source and the AXI master are reset with the cluster
too.

The reset reaches the logic through a synchronizer and a register
pipeline. From the eighth ``clk`` cycle after ``rst_n`` falls until the
cluster is ready, ``op_ready``, every ``wb<p>_ready``, every
``opnd<p>_valid``, ``mem_req_valid``, ``mem_ret_credit``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
are low, and no port accepts a transfer. What the ports do in the first seven
cycles is undefined, since the cluster's environment is being reset too. The
cluster is ready at most 12 ``clk`` cycles after ``rst_n`` rises, and a
transfer presented from the first cycle after the release is held until then
and accepted normally. A transfer that the op source or the AXI master
presents from the eighth cycle of the reset and holds is accepted once after
the release.

After ``rst_n`` every warp is parked and of the compute kind, every buffer
and token queue is empty, no write is pending, the spine hands out the token
credits again, ISSUED counts from 0 and BIST is idle with its status bits
clear. BIST_STAT.dropped is the exception. It is 1 after a reset during which
a TAP start was standing, which the core acknowledges when the reset ends
without running it, so that it cannot start BIST under live traffic. Every
start whose Update-DR falling edge comes while ``rst_n`` is low is one of
these, and so can be a start up to six ``clk`` cycles after ``rst_n`` rises.
A start that the core took before it saw ``rst_n`` low, which a start raised
up to about two cycles before ``rst_n`` falls may be, does not count. A BIST that was running
is abandoned. SRAM contents are not cleared.

``trst_n`` resets the TAP alone. It must be held low for at least one
``tck`` period (20 ns), and it must be asserted once after power-up, before
or together with the first ``rst_n``, because the TAP's flops start
undefined. Release it with ``tms`` high, so that the TAP stays in
Test-Logic-Reset whichever ``tck`` edge first sees the release. It withdraws
a start that the core has not yet acknowledged, which is then lost without
trace, and a start standing during a core reset is one of these. A start that
the core has already acknowledged runs, or is refused, exactly once, and its
handshake completes after ``trst_n`` is released. ``trst_n`` never stops a running BIST and never
touches the core's state.
