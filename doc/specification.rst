Angolar-ISU specification
=========================

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, built
in ASAP7 and closed at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C) with
hold also met at the fast corner. A chip carries 96 clusters. The cluster
contains six placements of one hardened issue partition beside a spine of top
logic. What the ports and registers do is given in the interface document;
this document describes how the design is built so that you can work on it.

Levels
------

============  ===================  ==========================================
Level         Module               Placed
============  ===================  ==========================================
partition     ``issue_partition``  six times, ``u_partition0`` to
                                   ``u_partition5``
top           ``angolar_isu``      once
============  ===================  ==========================================

Partition p sits in row p/2 (row 0 is the north row) and column p%2 (column 0
is the west column). West copies are placed R0 and east copies MY, so every
copy has its outer edge on the cluster's outer edge. The partition is
instantiated with no parameter override and does not know its own number. The
spine adds the partition number to memory tags.

``LANES`` is 16. Only 8 and 16 are legal, because a 32-thread register is
``32/LANES`` rows and a row must map onto whole 256-bit macros, and
elaboration fails for any other value.

Clocks and modes
----------------

=========  ==========================================  =========  ==========
Clock      Source                                      func       shift
=========  ==========================================  =========  ==========
clk        port ``clk``                                0.909 ns   10 ns
clk_axi    clock gate ``u_axi_clock_gate`` on ``clk``  1.818 ns   10 ns
           in the spine, enabled by ``axi_phase``
tck        port ``tck``, asynchronous to ``clk``       20 ns      10 ns
=========  ==========================================  =========  ==========

In ``func`` mode ``scan_en`` and ``test_mode`` are 0, in ``shift`` mode both
are 1. Setup uncertainty is 27 ps and hold uncertainty 8 ps at every corner.
Sign-off derates every cell and net by 5% early and late, and the SRAMs by 10%
because they have only a typical view.

``clk_axi`` is a generated clock with edges 1, 2 and 5 of ``clk``. Its gate
latches ``axi_phase``, which the chip's divider drives in the ``clk`` cycle
before each rising edge of the chip's 550 MHz clock, so ``clk_axi`` has the
AXI master's phase at the boundary whatever cycle the reset is released in.
The gate's enable is ``axi_phase`` alone. The reset is kept out of it,
because an extra pulse during reset would move the AXI outputs half a period
away from the master's edge, where timing analysis never looks. Any window of
two ``clk`` cycles contains a ``clk_axi`` edge, so the reset length covers
one. In ``shift`` mode ``test_mode`` opens the gate for every pulse. Paths
between ``clk`` and ``clk_axi`` are timed as synchronous paths without
exceptions.

Signals between ``tck`` and ``clk`` cross only through two-flop synchronizers
(``isu_sync2``) in the TAP handshake, and through the status bits, which are
synchronized or qualified by a synchronized done bit.

Resets
------

``rst_n`` passes the two-flop synchronizer ``u_reset_sync`` at the north end
and then a register pipeline of three stages to every row slice and
partition, equal for all rows. The partition registers it once more and uses
it as a synchronous reset, because the ASAP7 scan flops have none. The local
reset is ORed into the enable of every clock gate in the partitions and the
spine, so gated state is reset however the gates stood. The reset reaches a
partition's logic 2 + 3 + 1 = 6 cycles after ``rst_n`` falls and leaves it 6
cycles after ``rst_n`` rises. The specified minimum of 16 cycles covers that,
the gate latch and a ``clk_axi`` period with margin.

The TAP resets on ``trst_n``, asynchronously, with flip-flops that have an
asynchronous reset. The core's request synchronizer is not reset by ``rst_n``,
and the core raises no acknowledge during the reset, so a start that stands
at a core reset is acknowledged without running when the reset ends.

Partition
---------

Each partition holds 8 warps. Its units are listed below in data-flow order.

=================  ========================================================  ==================
Unit               Function                                                  Memories
=================  ========================================================  ==================
op intake          writes each op into the buffer of every warp that its     1 fakeregfile_64x64
                   warp mask selects, one write a cycle, into 8 circular
                   buffers of 8 entries, and keeps each warp's next two ops
                   in registers
scoreboard and     picks one eligible warp a cycle, access warps first and   none
issue select       then least recently issued, with an 8 x 8 age matrix
register file      4 single-port banks, each 128 rows of 512 bits made of    16 fakeram7_64x256
                   2 x 2 macros, each with a two-row write queue
bank scheduler,    reads the operand rows, resolves bank conflicts and       none
crossbar and       assembles 3 operands of 512 bits
collectors
token queues       4 queues of 8 tokens of two rows, in one array with a     8 fakeregfile_64x64
                   write port for load returns and a read port for pops
writeback port     writes one 512-bit row a cycle from the lanes into the    none
                   banks
load-return port   writes one 512-bit row a cycle from the spine into a      none
                   token
memory request     sends load and store requests built from operand rows     none
port               to the spine
SRAM test collar   the BIST pattern and compare logic inside every SRAM      none
                   wrapper
=================  ========================================================  ==================

Issue select
~~~~~~~~~~~~

The select is a one-cycle loop. Every input comes from a register: the
scoreboard, the head op of each warp, queue readiness (the head token has both
rows filled), the queue credits, the free entries of the memory request path
and of the operand output buffer, and the park bits. It picks one warp with
the age matrix and updates the scoreboard and the age matrix in the same
cycle. The effect of the grant just made is bypassed into the next cycle's
readiness, so a warp that has issued a load cannot use the same credit again,
and a warp cannot read a register that its own previous op is about to write.

Row 1 of an instruction is granted in the slot after its row 0, and no other
warp is granted in between. A row-0 grant sets the destination's two pending
bits, reserves a token for a load, and claims a token for a pop. The
pipeline after the select is bank schedule, SRAM read with the crossbar into
the collector registers, and the output register. The 218 ps read (240 ps
with the derate) starts on the early SRAM clock and leaves about 600 ps for
the depth select, the crossbar and the channel wire in the same cycle.

Register file
~~~~~~~~~~~~~

Row h of register r of warp w is in bank ``(r + h + w) mod 4``, so the two
rows of a register lie in different banks. Within the bank it is at row
``16(w mod 4) + 2(r/4) + h`` of macro pair ``(w0 + w1 + w2 + h) mod 2``
(the parity of the warp's bits and the row), and no two rows of a bank
collide.
Each bank is 128 rows of 512 bits made of two macros deep and two wide. The
four banks allow four accesses a cycle. Each bank has a write queue of two
rows, which drains one write in any cycle in which the bank is not read or
reads the other macro pair. The writeback port holds four rows and passes on
the oldest row whose bank queue has room, so a burst of writes into one macro
pair waits in the port while rows for other banks go on. A read yields to a
write when the queue's oldest entry has waited 8 cycles, and when the queue
is full with both writes in one macro pair and the port would otherwise fill.
So ``wb_ready`` never falls in two cycles in a row while the lanes present a
row. The bench measures the sustained mix at 0.996 rows a cycle or more under
four register allocations, one of which puts every write's row in bank 0 into
one macro pair. The pending bit of a row clears when the row is written into
its bank.

Tokens and credits
~~~~~~~~~~~~~~~~~~

The token array is 64 rows of 512 bits, eight fakeregfile_64x64 side by side,
with row ``16q + 2s + h`` for row h of slot s of queue q. Load returns use
the write port and pops the read port. The partition keeps a credit counter
for each queue. The spine's router sends a one-cycle credit pulse for each
token that it hands over, and each pop is reported back by a one-cycle pulse
on ``qpop``. A pop in cycle c is in the ``qpop`` register in c+1, in the
router's counter and credit register in c+2 and in the partition's input
register in c+3, where the select counts it. The partition needs no window in
which it ignores credits.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered inside the partition. The interfaces to
the spine are registered on both sides.

=============  ==========================================================
Interface      Protocol
=============  ==========================================================
``op_``        one op a cycle from the spine, sent only when the spine
               holds an intake credit for this partition and a buffer
               credit for every warp that the op selects. ``op_credit``
               pulses when an intake entry frees (4 entries after reset)
               and ``op_free[w]`` when an entry of warp w's buffer frees
               (8 entries after reset), which happens when the op moves
               from the buffer into the warp's registers.
``opnd_``      valid/ready to the lanes through the top's ports
``wb_``        valid/ready from the lanes through the top's ports
``mreq_``      valid/ready to the spine; ``mreq_tag`` is
               ``{queue, slot, row}`` and the spine adds the partition
``lret_``      no ready; the row is written into its token in the cycle
               after the input register
``qcredit``    one-cycle credit pulses, one for each token handed over
``qpop``       one-cycle pulse for each token freed by a pop
``cfg_``       warp kind and park levels from the registers
``stat_``      ``stat_issue`` pulses for each row issued; ``stat_busy`` and
               ``stat_queued`` are levels
``bist_``      broadcast command bus in, sticky fail bits out
=============  ==========================================================

Spine
-----

The spine is about 100 um wide and runs the full height between the two
columns. It has a slice beside each row of partitions, and its north and
south ends hold the cluster's ports.

=================  ==================  ======================================
Unit               Place               Function
=================  ==================  ======================================
op distributor     north end and row   two-entry input buffer, a buffer
                   slices              credit counter for each of the 48
                                       warps and an intake credit counter for
                                       each partition, and one register stage
                                       in each slice
memory-request     row slices and      a round-robin 2:1 merge in each slice,
arbiter            south end           two-entry relay stations on the
                                       southward runs, and a round-robin 3:1
                                       stage at the south end
load-return        south end and row   capture register at the south end,
router             slices              at most two stages north, and the 24
                                       token credit counters, eight in each
                                       slice
AXI4-Lite          north end           the registers of the interface
registers                              document, on ``clk_axi``
memory BIST and    north end           the TAP on ``tck`` and a March C-
TAP                                    sequencer on ``clk`` that drives the
                                       collars of all 150 SRAMs over a
                                       narrow broadcast bus
clock and reset    north end           ``u_axi_clock_gate``, the reset
                                       synchronizer and the reset pipeline
=================  ==================  ======================================

A load return is captured at the south edge, crosses at most two spine stages
to the north row, is registered at the partition input and is written in the
fifth cycle. Nothing north of the capture register can stall, so the return
buffer that the 8 credits stand for needs no storage of its own: a held
return would miss the five-cycle limit, and each credit goes back two cycles
after its return was captured. Every spine stage is clock-gated on its valid
bits.

Test
----

Every flop is a scan flop. Flops are swapped after the floorplan and chains
are stitched by location after the first global placement, by scripts on the
database. The scan ports are declared in the RTL of both levels, with outputs
tied low until the chains are stitched. The partition has 16 chains. Top
chain k, for k from 0 to 15, passes through chain k of every partition, and
chain 16 holds the ``tck`` flops. Chains stay within one clock. The ASAP7 scan
flop has only an inverted output and no reset, so the chains invert, and the
TAP's flops with an asynchronous reset get a scan multiplexer. The clock gates
take ``scan_en`` on their test input.

Power
-----

A parked warp is never selected, and its state is clock-gated once its
scoreboard is clear and its loads are back. With all warps parked the
partition's root gate closes. Only the intake, the credit interface, the
``cfg_`` and ``bist_`` input registers, the root-enable logic and the reset
pipeline stay on the ungated branch. The root enable also opens on a change of
``cfg_`` and while BIST runs, so a partition can be woken and tested from
idle. SRAM enables are low when idle.

RTL freeze
----------

The RTL of both levels was frozen at commit ``0fb0d99``. From then on an RTL
change must name its reason in the commit message: a sign-off report line, a
review finding or a failing test. The changes since, each for a failing test,
are commits ``f602201`` (the macro pair of a bank row), ``6408974`` (the TAP's
update edge, dropped after power-up, the BIST_STATUS capture),
``1baaf3d`` (the TAP handshake at the start of a reset), ``c5d0d1e`` (the
macro pair from the row bit and the write queue's drain order) and
``ec7861e`` and ``55e8671`` (each macro pair's row from registers, and no
read held back for a waiting writeback) and ``f96948e`` (a writeback port of
four rows passed on out of order, and a full one-pair queue that yields to a
wanted writeback), and ``8df34f5``, for a path of the detailed route (the
writeback port counts each bank queue's rows itself, so that its choice of
row waits on no wire from the banks). That RTL is the one in the tree and
laid out.
The freeze also fixes the partition's outline at 205.632 x 285.120 um
(58,630 um2), which the floorplan sizes from the synthesized cells and macros
at a starting utilization of 62%, on the 1.728 um and 8.64 um grid.
