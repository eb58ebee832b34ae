Design review
=============

The plan was broken against concrete cases before design work started, and
again after a second reading of the plan. Each row gives the failing case,
its severity, the fix now in the specification, and the testbench run or flow
check that covers it. Runs are named by their ``+test=`` argument and are
described in the verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Six partitions at full rate need three ops a cycle, but one 64-bit op
       port gives one. The buffered ops drain in 240 cycles and the issue
       rate then falls to one row in three cycles.
     - high
     - An op carries a partition mask and a warp mask and is written into
       every warp that they select.
     - ``workload``: rows per cycle of every partition over at least 2,000
       cycles (goal 0.99)
   * - R2
     - The source registers ``op_space`` and sees it a cycle late. It
       presents a second op for a warp whose last entry was just taken, the
       op waits, and every warp behind it stops.
     - high
     - A space bit is 1 only while two entries are free, counting accepted
       ops that are not yet delivered.
     - ``park``: back-to-back ops to one parked warp down to its last entry
   * - R3
     - With a lane latency that puts every writeback into the bank of the
       next read, a write that always wins the bank makes the read slip, and
       the rate is never recovered.
     - high
     - Each bank has a two-row write queue that drains when the bank is not
       read or reads the write's other macro pair. The four-row writeback
       port passes on the oldest row whose queue has room. A read yields only
       to a write that has waited 8 cycles, or to a full queue with both
       writes in one macro pair whose bank the port wants, so ``wb_ready``
       never falls in two cycles in a row.
     - ``workload`` with lane latencies of 9 and 10 cycles at once, and
       ``workload_pop_rows`` with every write's row of bank 0 in one macro
       pair at lane latencies of 1 to 16, 24 and 40 cycles out of order
   * - R4
     - If every compute op pops a token, the single memory port refills each
       partition's queues at one sixth of the rate needed.
     - medium
     - The specification states the sustained mix and the lower rate of an
       all-pop mix.
     - ``workload`` (mix), ``pop_every`` (lower rate)
   * - R5
     - The park mask resets to all parked, so the gates are closed from the
       first reset edge. Gated state keeps random values through reset, and
       an unpark or a BIST start never reaches an idle partition.
     - high
     - The local reset is ORed into every gate enable. The ``cfg_`` and
       ``bist_`` input registers and the root-enable logic are ungated, and
       the root enable opens on a ``cfg_`` change and while BIST runs.
     - ``idle`` (unpark from idle), ``bist`` (start from idle), ``reset``,
       random and all-ones starts of the netlist simulation
   * - R6
     - A warp parked between the two rows of a load never fills its token,
       and a warp parked with a writeback in flight loses its scoreboard
       clear.
     - high
     - A park takes effect only before a row 0, and a warp's gate stays open
       while it has writes or loads outstanding.
     - ``park``: a park in each cycle of a load and of a compute op
   * - R7
     - An AXI clock started from the reset release rises on even or odd
       ``clk`` edges at random, so half of all resets leave 62 ps of the
       820 ps budget.
     - high
     - ``axi_phase`` from the chip's divider enables the ``clk_axi`` gate.
     - ``axi`` with both alignments of ``axi_phase`` at the reset release
   * - R8
     - A core reset clears the BIST acknowledge while the TAP still holds its
       request, and the core starts BIST again after the reset under live
       traffic.
     - high
     - A four-phase level handshake whose core-side synchronizer is not
       reset. The core raises no acknowledge during reset and acknowledges
       a request still standing at its end without a start, and the status
       reports the dropped start.
     - ``tap_reset``: ``rst_n`` in each cycle of the handshake, ``trst_n``
       alone
   * - R9
     - The SRAM Liberty carries placeholder clock energy, which with the
       specified macro power counts SRAM power about four times in the IR
       run.
     - high
     - Power and IR read run-time copies of the SRAM Liberty without that
       power, and the limits add the specified figures. The IR limit is
       split 0.5% for the partition and 1.9% for the top.
     - the power and IR runs at both levels (not yet run)
   * - R10
     - Two-entry relays on every request hop give about 41,000 cells and
       25 mW of ungated spine power with all warps parked.
     - medium
     - Relays only on the long southward runs, every spine stage gated on
       its valid bits, and the top's cell count checked at the first
       synthesis.
     - cell count at the first synthesis, the idle power measurement
   * - R11
     - With 12 lanes a register is 2.67 rows and a row is 1.5 macros.
     - medium
     - Only 8 and 16 lanes are legal, and elaboration rejects any other
       value.
     - ``tests/check_lanes.sh``
   * - R12
     - With 12 um row channels the middle row sits off the M6 grid under
       about 3,900 pins.
     - medium
     - 8.64 um channels and a row pitch on the track grid.
     - the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A load is outstanding in the L1 when ``rst_n`` is pulsed for its
       minimum length. After the reset a new load reserves the same token
       with the same tag, the old return fills it, and a compute warp pops
       stale data. Return buffer entries cleared by the reset never give
       their credits back.
     - high
     - The L1 and the lanes are reset with the cluster. They drop every
       outstanding return and writeback, and the L1 reloads its credits,
       before ``rst_n`` is released.
     - ``reset`` with loads and writebacks outstanding
   * - S2
     - A stream of reads from one warp keeps a bank busy every cycle while
       its write queue holds one row, so the queue never fills and another
       warp's write, and every op that waits for it, waits as long as the
       stream lasts.
     - high
     - A queued write takes the bank from reads once it has waited 8
       cycles.
     - ``hazards``: the write-starvation case
   * - S3
     - With the reset ORed into the ``clk_axi`` gate enable, the AXI clock
       runs at 1.1 GHz during reset, and in half of all resets an extra
       edge moves a standing AXI response half a period off the master's
       edge, where timing analysis never looks.
     - high
     - The gate is enabled by ``axi_phase`` alone. Any two ``clk`` cycles
       hold a ``clk_axi`` edge, so the reset length still covers one.
     - ``axi`` and ``reset``
   * - S4
     - With a single credit offered at a time and an ignore window after
       each take, a pop that frees a second token while the first credit is
       being spent becomes usable only five cycles later, past the
       three-cycle limit.
     - medium
     - The router sends each credit as a one-cycle pulse into a counter at
       the partition input, several credits may be outstanding, and there
       is no ignore window. The protocol is model-checked.
     - the token-credit model, ``hazards``: pop-to-credit timing
