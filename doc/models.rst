Protocol models
===============

Two Murphi models check the token protocol before its RTL is written. The
token-credit model (``model/token_credit.m``) follows the messages between
one queue of a partition and its credit counter in the row slice. The
issue-select model (``model/issue_select.m``) follows the partition's select
loop cycle by cycle, with its scoreboard, age matrix, queue readiness and
request-path occupancy. Both are written as one rule per clock cycle, in
which every register takes its next value from the values at the start of
the cycle, and every choice of the environment (returns, writebacks, parks,
back-pressure) is a parameter of that rule.

Running the models
------------------

You run the models from the top of the repository with rumur (the Debian
``rumur`` package, version 2025.02.02):

.. code-block:: sh

   make -f model/model.mk model
   make -f model/model.mk model-faults

A makefile that includes ``model/model.mk`` gets the same two targets
(``make model`` and ``make model-faults``). Each run writes the variant of the model,
the generated C, the verifier and its log to ``build/model/NAME*``. The C is
compiled with ``cc -O2 -mcx16``, and the verifier runs 4 threads (one for
the bounded run). A run fails
when the verifier reports an error, when rumur or the compiler fails, or when
the run takes more than 300 s. ``model`` runs outside CI. The verifier's
trace of a failure is in ``build/model/NAME.log``.

Token-credit model
------------------

The router keeps a ``free`` count for the queue, equal to the queue depth
(``TOKENS``, 8 in the design) after reset. In every
cycle in which ``free`` is above 0 or ``qpop`` arrives, it sets its
``qcredit`` pulse register, and ``free`` becomes ``free + qpop - pulse``.
The partition registers ``qcredit`` at its input and adds it to its own
``credits`` count. The select may grant a load when ``credits`` plus the
input register is at least 1, and the grant is subtracted in the same cycle.
The row-0 grant of a load reserves the token at the tail and requests row 0,
and its row-1 grant requests row 1. Returns arrive one row per cycle, in any
order and after any delay. A pop may start only when the head token has both
rows, reads row 0 and row 1 at its two grants, and frees the token at the
row-1 grant into the ``qpop`` register. No other warp is granted between the
two rows of an instruction, so the model holds at most one load or pop
between its rows. A cluster reset may fall in any cycle, once in each trace.
It resets the router and the partition together, and the memory side drops
every outstanding return.

The model checks the following in every state:

* ownership: a load never reserves a slot that is still reserved, a row is
  never requested twice, and a return only goes to a reserved slot whose row
  is still empty,
* data: each popped row holds the sequence number of the load that reserved
  its slot (the sequence number is counted modulo ``TOKENS + 1``, so the
  numbers of live tokens are distinct),
* order: tokens pop in reservation order, and the reserved slots always run
  from the head to the tail,
* conservation: ``free`` + pulses in flight + ``credits`` + reserved tokens +
  ``qpop`` in flight = ``TOKENS``, and neither count overflows or underflows,
* latency: a pop granted in cycle c has a ``qcredit`` pulse in the
  partition's input register in cycle c+3,
* every reserved row is filled, on its way back, or about to be requested,
* loads and pops are never both blocked while a credit is anywhere in the
  loop or the head token can still fill,
* from every reachable state a pop and a load grant can still be reached.

The model has one queue of 3 tokens, the smallest depth at which a load
can reserve a token while two older tokens are filled or waiting on
returns. It leaves out the other three queues, which share no state with
this one, the memory request path and its arbitration (requests go straight
to the memory side), the row data itself and the ``mem_ret`` flow control.
A second run uses the full depth of 8 tokens, bounded to the first 18 cycles
after reset and without the liveness checks. That run covers the start-up
window in which the router still offers its initial credits.

The rules as written hold. A pop can reach the router while it is still
offering its initial credits (see the first table below). The pop's credit
then stays in ``free`` for another cycle, but a pulse leaves in every one of
those cycles, so the select still sees a credit in c+3. The latency check
therefore asks for a pulse in the input register in c+3, not for the pop's
own credit.

The following had to be decided for the RTL:

* ``qpop`` goes straight into the router's counter and pulse logic. The
  pulse register is the spine-side register of that interface. A further
  input register in the router moves the credit to c+4 (see the broken
  rules below).
* The partition never checks that the tail slot is free. The credit count
  alone guarantees it, and the model shows that it does.
* The partition's ``credits`` count needs the range 0 to 8 (4 bits), and
  ``free`` reaches 0 within 8 cycles of reset and stays there.
* The memory side must drop every outstanding return before the reset ends.
  A return that survives the reset lands in a slot that is not reserved.

Issue-select model
------------------

Each cycle the select grants one row. A warp between its two rows gets row 1
in the next cycle, unless the operand path is full or, for a load, the
request path is full, and no other warp is granted in between. Otherwise the
select grants row 0 to the oldest eligible warp by the age matrix, and the
granted warp becomes the youngest. A warp is eligible when it is not parked,
none of its op's source and destination registers has a scoreboard bit set,
a pop op finds the head token full, and a load op finds a credit and a free
request-path entry. The row-0 grant of an op with a destination sets both
scoreboard bits of that register, and each writeback row clears its own bit.
The grant's effect (scoreboard, credits, token state, path occupancy) is
visible to the next cycle's select.

The model has 3 warps, 2 registers, one queue of 2 tokens and a request path
of 2 entries:

============  ===================================================
Warp          Program (repeated)
============  ===================================================
0 (access)    load to queue 0
1 (compute)   r0 = pop, r1 = f(r0), r0 = g(r1, pop)
2 (compute)   the same as warp 1
============  ===================================================

The environment chooses in every cycle whether the operand path is full,
which warp's park bit changes, which row in the lanes is written back (one a
cycle, any latency), and whether the request path passes its oldest entry to
memory or memory returns one row. The credit loop is the one of the
token-credit model.

The model checks scoreboard soundness (no row of a source is read, and no
row of a destination is issued, while an earlier write to that row is still
in the lanes), that the scoreboard covers every row in the lanes, that row 1
follows row 0 in the next free cycle with no other grant in between, that a
parked warp never gets a row 0, that every granted load finds a free token
and every reserved row fills, credit conservation, that an eligible warp is
passed over by at most 2 row-0 grants of other warps, and that every warp can
still issue from every reachable state. Three runs share the checks because
the liveness pass of rumur is slow:

==============================  =======  =======  =========
Run                             Warps    Parks    Liveness
==============================  =======  =======  =========
``issue_select``                3        yes      no
``issue_select_progress``       3        no       yes
``issue_select_park_progress``  2        yes      yes
==============================  =======  =======  =========

The model leaves out the op intake (every warp always has its next op), the
register banks with their write queues and the bank scheduler (their stalls
show only as a full operand path), stores, ``op_space``, and 5 of the 8 warps
with the rest of the age matrix. The liveness check with parks covers only
one compute warp.

The rules as written hold. The following had to be decided for the RTL:

* The scoreboard is checked only before row 0. Row 1 reads the second half
  of the same registers, and no write to them can start between the rows.
* A row 1 that waits for the request path stalls the whole select. It does
  not deadlock, because the path drains without the select.
* The park bit is read only with row 0. A row 1 held by the park bit never
  comes while the warp stays parked.
* The age matrix is updated on row-0 grants only.
* The head-token readiness, like the credits and the scoreboard, must
  include the grant of the cycle before. A registered readiness without it
  lets a second warp pop a token that the first has just freed.

Results
-------

The runs below were taken with 4 threads on a shared machine, except the
bounded run, which uses one thread. With several threads rumur's search is
not strictly breadth-first, so a state can first be reached by a longer path
and the bound then cuts off its successors. The bounded run found 106,803 and
165,054 states in two runs with 4 threads and 192,735 with one.

==============================  ==========  ============  =========
Run                             States      Rules fired   Time (s)
==============================  ==========  ============  =========
``token_credit``                5,804       32,070        1
``token_credit_depth_8``        192,735     1,560,911     44
``issue_select``                451,774     22,864,256    87
``issue_select_progress``       51,321      673,926       26
``issue_select_park_progress``  5,177       150,372       2
==============================  ==========  ============  =========

A first version of the issue-select model checked liveness at 3 warps with
parks in one run. It explored the same 451,774 states and passed, but took
482 s, so it was split into the three runs above.

Counterexamples
---------------

Neither model found a fault in the rules as written. Two counterexamples came
up while the models were written, and each is kept as a testbench case.

=====  ===============================  ======================================
Case   Counterexample                   Testbench case
=====  ===============================  ======================================
1      The first order check of the     Fill queue 0 with 8 tokens, pop them
       token-credit model subtracted    all and fill it again, so the head and
       the head from the slot number    tail wrap. Every pop must return the
       and overflowed once the head     rows of its own load, in load order.
       passed slot 0. The check was
       wrong, not the rules.
2      At 8 tokens, a load granted in   Release ``rst_n``, issue a load and a
       cycle 2 after reset with         pop of queue 0 as early as they can
       returns one cycle after each     go, with returns at the shortest
       request lets its pop reach the   latency, and keep loading. No load may
       router in cycle 7, while         wait for a credit while the queue
       ``free`` is still 1. The claim   holds fewer than 8 tokens.
       that ``free`` is 0 whenever a
       pop arrives was dropped.
=====  ===============================  ======================================

Broken rules
------------

``make model-faults`` runs each model with one rule broken, and passes only
if every variant fails with the expected message. The variants are selected
by the ``FAULT`` constant of each model.

===========================  ===========================  ==================================================
Target                       Broken rule                  Verifier message
===========================  ===========================  ==================================================
fault-pulse-without-free     router pulses every cycle    Assertion failed: router free count underflow
fault-pop-half-filled        pop needs only row 0 filled  Assertion failed: pop reads row 1 before its
                                                          return
fault-reset-keeps-returns    memory keeps returns over    invariant "returns only for reserved slots"
                             reset                        failed
fault-router-input-register  router registers ``qpop``    invariant "pop credit reaches the select in 3
                             before the counter           cycles" failed
fault-pop-needs-credit       a pop also needs a credit    liveness property "a pop completes" violated
fault-no-scoreboard          select ignores the           Assertion failed: source read while its write is
                             scoreboard                   pending
fault-park-holds-row-1       park also holds row 1        Assertion failed: row 1 not granted in the cycle
                                                          after row 0
fault-fixed-priority         age matrix never updated     Assertion failed: eligible warp passed over more
                                                          than WARPS-1 times
fault-stale-readiness        readiness without the grant  Assertion failed: pop of a token that is not full
                             of the cycle before
fault-lost-writeback         row-1 writeback leaves its   liveness property "warp issues" violated
                             scoreboard bit set
===========================  ===========================  ==================================================

Limits of the checks
--------------------

A liveness property of rumur holds when, from every reachable state, some
path reaches it. The environment may take the most helpful path, so the
property shows that no state is stuck, not that every schedule makes
progress. In the token-credit model the reset may happen only once in each
trace, because a free reset would satisfy the liveness checks on its own.
After that reset the model is back in its start state, so every state can
still be reached without one. The issue-select model with parks checks
liveness only at 2 warps, and its age check counts row-0 grants, not cycles.
