Issue partition
===============

The issue partition (``issue_partition``) holds 8 warps and issues one operand
row a cycle. Each cycle the issue select grants one row of one warp. The row
then reads its source rows from four register banks, or its memory address and
store data, and its popped token from the token array, and the crossbar
assembles the three operands. Compute rows leave on ``opnd_`` to the lanes,
and load and store rows leave on ``mreq_`` to the spine. Writebacks from the
lanes enter through ``wb_`` into the bank write queues, and load returns from
the spine enter through ``lret_`` into the token array. The op intake, which
buffers the ops of every warp, is described in its own document.

The partition is built from these modules.

=========================  ====================================================
Module                     Contents
=========================  ====================================================
``issue_partition``        input registers, root clock gate, status registers
``isu_intake``             op intake and warp op buffers
``isu_select``             scoreboard, age matrix, issue select, token queue
                           pointers and filled bits, credit and room counters
``isu_operand``            row queue, bank scheduler, crossbar
``isu_regfile``            four ``isu_bank``, writeback steering
``isu_bank``               2 x 2 macros of one bank and its write queue
``isu_tokens``             load-return register and the token array
``isu_wb_port``            writeback input skid
``isu_port_queue``         output queue and output register, used twice for
                           ``opnd_`` and ``mreq_``
=========================  ====================================================

Pipeline
--------

A row moves through the partition as the table shows. Cycle c is the cycle in
which the select grants it.

=======  ================  ===================================================
Cycle    Stage             Work
=======  ================  ===================================================
c        select            grant one row, update the scoreboard, age matrix,
                           tokens, credits and room counters
c+1      bank schedule     map the row's sources to banks, resolve conflicts,
                           drive the SRAM and token addresses
c+2      read and cross    select the macro pair, cross the bank and token
                           outputs into an entry of the operand or request
                           queue
c+3      output queue      the oldest complete row moves into the output
                           register
c+4      pins              the row is presented on ``opnd_`` or ``mreq_``
=======  ================  ===================================================

A row that needs two read cycles stays in bank schedule for a second cycle and
writes its operands into the same queue entry in two pieces. Absent operands
are written as zeros in the row's first read cycle.

Issue select
------------

The select picks among the warps whose head op may issue a row 0. Access warps
(``cfg_kind`` bit set) come first, and within each kind the warp granted least
recently wins. Recency is kept in an age matrix with one bit for each pair of
warps, updated at every row-0 grant. Row 1 of the instruction is granted in the
next slot in which the row queue has room, and no other warp is granted before
it.

A warp may issue a row 0 when every term below holds.

============================  ===============================================
Term                          Source
============================  ===============================================
eligible                      registered a cycle ahead: the warp has a head
                              op, no pending bit of its sources or
                              destination is set, and it was not granted a
                              row 0 in that cycle
not parked                    ``cfg_park`` input register
no BIST                       ``bist_active`` input register
for a load, a credit          credit counter of the queue, or the credit
                              pulse in the input register
for a load or store, room     registered flag, room for two rows in the
                              request queue
for a compute op, room        registered flag, room for two rows in the
                              operand queue
for a pop, a full token       registered flag, both rows of the head token
                              of the queue are filled
============================  ===============================================

Eligibility is computed a cycle ahead because a warp granted a row 0 spends the
next slot on its row 1 and cannot issue a row 0 there. The head op is popped
from the intake at the row-0 grant, so the warp's next op is already in the
head register during the row-1 slot and its eligibility is ready for the slot
after. A warp can therefore issue instructions back to back.

The scoreboard holds two pending bits for each register of each warp, one for
each row. A row-0 grant of a compute op with ``dst_en`` sets both bits of the
destination. A bit clears in the cycle in which its row is written into its
bank. The select checks both bits of every register that the op reads or
writes. A clear reaches the registered eligibility one cycle late, which only
delays the waiting op.

The effects of a grant are in the select's registers by the next cycle, so no
further bypass is needed. The row-0 grant of a load takes a credit, reserves
the token at the tail of its queue, records the granting warp as the token's
owner and reserves two rows of the request queue. A store reserves two rows of
the request queue. A compute op reserves two rows of the operand queue and,
for a pop, reads the head token of its queue. The pop's row-1 grant frees that
token, advances the head and loads ``qpop[q]``, which is high in the next
cycle.

Select state
~~~~~~~~~~~~

=====================  ===========  ============================================
State                  Bits         Function
=====================  ===========  ============================================
pending                8 x 64       scoreboard, behind the warp clock gates
eligible               8            registered eligibility
age matrix             28           one bit for each pair of warps
second row             74           row-1 flag, warp, pop flag, queue, op, slot
queue head and tail    4 x 2 x 3    token pointers
reserved               32           one bit for each token
filled                 64           one bit for each token row
owner                  96           warp of the load that reserved each token
token ready            4            head token full, registered
credits                4 x 4        0 to 8, on the ungated clock
room                   3 + 2 + 2    free rows of both queues and the room flags
qpop, issue            5            output pulses
=====================  ===========  ============================================

Tokens and credits
------------------

Each queue is a ring of 8 tokens, and the token array row of row h of slot s
of queue q is ``16q + 2s + h``, which is the load tag ``{q, s, h}``. A load
return is registered at the partition input and written into the array in the
next cycle, and the filled bit of its row is set at the same edge. A pop reads
its token rows in the bank schedule stage, in the same cycles as the bank
reads.

The credit counter of a queue starts at 0 after reset and counts the pulses on
``qcredit``, which are registered at the input. A load grant takes one credit.
The select sees a credit in the cycle in which its pulse is in the input
register, so a pop granted in cycle c makes its credit usable in c+3.

Register banks
--------------

Row h of register r of warp w is in bank ``(r + h + w) mod 4``, at row
``16(w mod 4) + 2(r/4) + h`` of macro pair ``(w0 + w1 + w2 + h) mod 2``,
where w0 to w2 are the bits of w. An op's row 0 and row 1 are granted back to
back and read their sources in opposite pairs, whichever registers the op
names, so each pair of a bank is free in at least one of an op's read
cycles. The low macro of each
pair holds bits 0 to 255 of the row and the high macro bits 256 to 511. A bank
reads at most one row a cycle and its two pairs are separate macros.

The bank scheduler gives each bank to the lowest operand that needs it. An
operand that finds its bank taken by a lower operand, or its macro pair taken
by an urgent write (below), waits for the next cycle. A
row whose sources lie in three different banks reads in one cycle. Two sources
in one bank take two cycles.

Write queues
~~~~~~~~~~~~

Each bank has a write queue of two rows. Each entry stores the macro pair of
its row when it enters. Each pair's next write is the oldest entry in that
pair, and its row and data are chosen from the entries' registers alone, so
the bank's read only gates the macro enables. One write a cycle drains: the
oldest when its pair is not read, which includes every cycle in which the bank
is not read, and else the other pair's write if that pair is not read. A bank
reads one pair at most in a cycle, so a full queue whose writes lie in both
pairs always drains one. The scoreboard keeps the two entries on different
rows, so they may drain in either order.

A queue is urgent, and holds back reads of its oldest write's pair, in two
cases. The oldest entry is in its eighth cycle in the queue, so a queued write
is written at the latest in its eighth cycle. Or the queue is full with both
writes in one pair while the writeback skid wants the bank.

Writeback skid
~~~~~~~~~~~~~~

The skid holds four rows. Each entry stores the bank (one-hot) and the macro
pair of its row, decoded from the pins as the row arrives, and an age matrix
orders the entries. Each cycle the oldest row whose bank queue has room moves
into that queue, so rows for other banks pass a row whose queue is full. The
skid counts the rows of each bank queue itself, from the rows it passes on and
the writes that each bank drains, so the pick waits on no wire from the
banks.

At each root clock edge ``wb_ready`` for the next cycle is set high when the
rows that stay after this cycle's move are at most two, or three while
``wb_ready`` is low now. It falls for a second cycle only if a full skid moves
no row, and a full skid always moves one. The skid registers ``bank_wanted``,
the bank of its oldest row, a cycle ahead whenever it will hold three rows or
more and none of them is sure of room. A bank is sure of room when it will
hold at most one row even if it writes none. In the next cycle the wanted
bank's queue, full because its row could not move, drains a write: an urgent
one if both writes share a pair, and else the one whose pair is not read. The
oldest row then moves in the cycle after, which is the first in which a fourth
row can be in the skid. So ``wb_ready`` is never low in two cycles in a row
while the lanes present a row.

Back-pressure and buffer depths
-------------------------------

The select counts the free rows of every buffer behind it, so nothing in the
pipeline stalls on a full buffer.

==================  =======  =================================================
Buffer              Rows     Derivation
==================  =======  =================================================
row queue           2        The select sees the room a cycle late. One entry
                             holds the row being scheduled, the other takes
                             the grant made in a cycle in which that row needs
                             a second read cycle.
operand queue       5 + 1    A row granted in cycle c reaches the pins in c+4,
                             and its transfer reaches the registered room flag
                             in c+5. Four rows are in flight when the select
                             checks room for the next op, and the op needs two,
                             so 6 rows (5 entries and the output register)
                             sustain one row a cycle.
request queue       1 + 1    One load or store at a time. With ready high the
                             next memory op may issue 6 cycles after the
                             previous one, and the sustained mix has one load
                             in 12 rows.
writeback skid      4        ``wb_ready`` is decided a cycle ahead without the
                             pin, so two rows are the least that take one row
                             a cycle. Four rows let rows for other banks pass
                             a full queue and let a burst into one macro pair
                             wait without taking reads. With ``DEPTH`` at 3
                             the bench's one-pair mix (``workload_pop_rows
                             +regs=onepair +lanes=random +lane_max=40
                             +reorder=1``, seed 3) issues 0.9888 rows a
                             cycle, under the 0.99 that the sustained
                             workload needs.
bank write queue    2        as specified, drained as described above
==================  =======  =================================================

The skid runs on the root clock. ``wb_ready`` keeps its value while the root
gate is closed, so it is 0 from reset until the gate first opens.

``opnd_ready`` and ``mreq_ready`` reach only the gate enable of the output
register, its valid flop, the queue pointers and the room counter, so every
output pin is driven straight from a flop. The output register loads the oldest
complete row when it is empty or its row is taken in the same cycle. A row is
never dropped or repeated, however long ready stays low, and one row a cycle
leaves while ready stays high.

Clock gating
------------

The partition has a root gate on ``clk``, warp gates and stage gates below it.
The local reset is ORed into every enable.

=====================  ========================================================
Gate                   Enable
=====================  ========================================================
root                   any warp unparked, any warp busy (registered), BIST
                       active, a change on ``cfg_``, an issue or pop pulse, a
                       load return in the input register, a row in the
                       writeback skid, a bank write queue or an output queue
warp w                 warp w unparked or busy (registered)
row queue entry        grant into that entry
read stage fields      a row in the bank schedule stage
queue entry slot       that operand or request field written into the entry
queue entry fields     the row's last piece written into the entry
output register        the output register loads
second row op          a row-0 grant
bank write entry       a writeback enters that entry
skid entry             a writeback arrives into that entry
load-return data       ``lret_valid`` at the pin
=====================  ========================================================

The intake, the ``cfg_``, ``bist_`` and ``qcredit`` input registers, the
credit counters, the reset register, the registered busy flags and the status
registers stay on the ungated clock. A parked warp that only holds buffered ops
does not keep the root gate open, because it cannot issue. Work only starts
with a grant, and a grant raises the issue pulse in the next cycle, so the busy
flags may come from a register. With every warp parked and idle the root gate
closes, and the SRAM enables are low.

Status
------

``stat_issue`` is high for one cycle for every granted row. ``stat_busy[w]`` is
set while warp w holds buffered ops, has a pending scoreboard bit, owns a
reserved token that is not yet filled, or has a row anywhere between the select
and the pins. ``stat_queued`` is set while any token is reserved or filled.
The busy and queued outputs are registered, so they follow the state by one
cycle.

BIST
----

``bist_active``, ``bist_cmd``, ``bist_addr`` and ``bist_data`` are registered at
the input and fanned out to all 25 SRAM wrappers, and the fail bits are
registered on the way out. While ``bist_active`` is high the select grants no
row 0. BIST starts only when the partition is idle, so no instruction is
between its rows.

=============  ===============================================================
SRAM index     Macro
=============  ===============================================================
0 to 15        register file, ``4 * bank + macro`` with macro
               ``2 * (row bit 6) + half``
16 to 23       token array, in bit order (macro k holds bits ``64k`` to
               ``64k+63``)
24             op buffer in the intake
=============  ===============================================================

Reset
-----

``rst_n`` is registered once and becomes the synchronous local reset. Every
output valid and ready, ``qpop``, ``stat_issue`` and the status outputs are
flops that are cleared at the first clock edge of the local reset and stay low
until it ends. ``opnd_valid`` and ``wb_ready`` are also ANDed at the pins with
a second register of ``rst_n``. The reset empties every queue, clears the
scoreboard, the token queues and the credit counters, and resets the room
counters to the queue sizes. After reset, warp 0 counts as the least recently
granted, then warp 1, up to warp 7. SRAM contents are kept.

Settled behaviour
-----------------

The interface document leaves these points open. The partition behaves as
follows.

* The intake's head op is popped at the row-0 grant, not at row 1. The row-1
  grant uses a copy of the op held in the select.
* The outputs go low at the first edge of the local reset, which is one cycle
  after the partition's reset register rises. ``opnd_valid`` and ``wb_ready``
  go low a cycle earlier, with that register.
* Three register sources in three different banks are read in one cycle. The
  rate limit of three-source ops comes from the bank time that their writes
  need.
* A queued write also drains in a cycle in which the bank reads its other macro
  pair, the younger ahead of the older when only its pair is free. A full
  queue takes a pair from reads only while another writeback waits for the
  bank and both its writes are in that pair.
* The scoreboard blocks an op while either row of any register that it reads
  or writes is pending.
* A row 1 never waits for queue room, because row 0 reserves room for both
  rows.
* ``LANES`` = 8 elaborates with 256-bit rows, banks one macro wide and four
  token macros, and the fail bits of the absent macros read 0. A register is
  still two rows, so a 32-thread register, which needs four rows at 8 lanes, is
  not supported. This is a known limit.
