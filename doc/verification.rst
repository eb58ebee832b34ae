Verification
============

The cluster is verified by one self-checking testbench at the top level,
``angolar_isu_tb``, written from the interface document alone. It drives
every port of ``angolar_isu`` through models of the parts around it, and a
reference model predicts every operand row and memory request. The bench
touches only the top ports of the design instance ``dut``, overrides no
parameter, uses no DPI and writes no files, so the same runs serve the
simulator on RTL and on netlists.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``tb/isu_model.sv``
     - Package ``isu_model``: op encoding, the lanes' result function, the
       reference model of the port traffic and the register model
   * - ``tb/angolar_isu_tb.sv``
     - Clock and reset, the op source, the port monitors and checks, and the
       runs
   * - ``tb/isu_lanes_model.sv``
     - The lanes of one partition (six instances)
   * - ``tb/isu_l1_model.sv``
     - The L1 side of the memory port
   * - ``tb/isu_axi_master.sv``
     - AXI4-Lite master on the cluster's AXI clock phase
   * - ``tb/isu_tap_driver.sv``
     - TAP driver with its own 20 ns ``tck``
   * - ``tb/bench.mk``
     - Build in Verilator and run every run (``make bench``)

The clock period comes from ``+period_ns`` (default 0.909). ``axi_phase`` is
high in every second cycle, and each reset is released with a chosen
``axi_phase`` value, so both alignments of the AXI clock against the release
occur. All inputs change on the falling edge of ``clk`` and every port is
sampled on the rising edge, which keeps the bench free of races with gated
clocks in netlists. The TAP runs on ``tck``, which starts 3.3 ns off the
``clk`` grid.

The models around the cluster behave as the interface document requires:

* The op source sends its queue in order and, in its normal mode, presents
  an op only when every selected warp had its ``op_space`` bit set in the
  previous cycle, which is the registered copy that the rule allows.
* The lanes accept rows with a ready pattern (a percentage), compute a result
  for every op with ``dst_en`` from the row they received, and return each
  row after a fixed or random latency, in order or in any order.
* The L1 accepts requests with a ready pattern, answers loads after a fixed
  or random latency in any order, sends a return only while it holds one of
  its 8 credits, and fails the run if ``mem_ret_credit`` would give it a
  ninth.
* In reset the lanes and the L1 drop everything outstanding, and the L1
  holds 8 credits again before the release.

Reference model
---------------

The model keeps the program of every warp in the order in which the op port
accepted its ops, split into compute ops (seen at ``opnd<p>``) and loads and
stores (seen at ``mem_req``). For every source register of an op it records
the op that last wrote that register earlier in the same warp, so the value
that a row must carry is known however the warps interleave. A compute op's
result is computed when its row is checked, and the lanes return the same
value. A register that no op of the current program has written is learned
from the first row that reads it and held to that value afterwards.

Tokens are kept per partition and queue in the order in which their loads'
row-0 requests left the cluster. The n-th pop of a queue must carry the rows
that the L1 returned for the n-th load, and both rows must have returned
before the pop issues. A request is matched to a warp by its partition, kind,
queue and the address and data rows of that warp's next load or store.

The bench checks:

* every operand row (op, warp, row, three operands), and that row 1 of an op
  follows its row 0 with no other row of the partition between them,
* every memory request (write bit, address and data rows, mask, tag, slot),
  and that the two requests of one op leave in row order,
* that a valid row or request holds while its ready is low,
* ``ISSUED<p>`` and ``BUSY<p>`` whenever the traffic has drained,
* every register's reset value and read and write behaviour, BIST results,
  IDCODE and the TAP's register lengths,
* that AXI outputs change only on ``clk_axi`` edges and that the listed
  outputs are low in every cycle of a reset after the first,
* ``op_ready`` within 12 cycles of every release.

Every run has a watchdog (200,000 cycles) and fails when work is outstanding
and no port moves for 3,000 cycles. A run ends with ``BENCH PASS``, or stops
at the first ``BENCH FAIL`` with the cycle and both values. With
``+keep_going`` it reports every failed check and still ends in ``BENCH
FAIL``, and ``+trace`` prints every transfer.

Running
-------

``make bench`` builds the bench in ``build/bench/`` and prints one line for
each run and a final count. You can run one case by hand:

.. code-block:: sh

   make -f tb/bench.mk build/bench/angolar_isu_tb
   build/bench/angolar_isu_tb +test=hazards +period_ns=0.909

The build takes about 40 seconds and all twelve runs about 6 seconds on RTL.
``+step=N`` thins the reset sweep of ``tap_reset``, and
``+verilator+seed+N`` changes the random programs and ready patterns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 30 32 25

   * - Run
     - What it does
     - What it checks
     - Covers
   * - ``workload``
     - Broadcast ops to all partitions: per 12 rows 2 load rows from access
       warps 0 and 1, 2 pop rows and 8 rows of two-source compute ops.
       Lane latency 9 on partitions 0 to 2 and 10 on 3 to 5, L1 latency 30,
       ``mem_req_ready`` high.
     - Every row and request. Rows per cycle of each partition over 2,000
       cycles, at least 0.99.
     - Sustained workload, R1, R3
   * - ``pop_every``
     - The same with a pop in every compute op.
     - Rate at most 4 rows in 12 cycles and at least 80% of it.
     - R4
   * - ``idle``
     - Traffic, then every warp parked for 1,000 cycles, then one warp of
       partition 2 woken.
     - No output moves while idle. The woken warp issues within 24 cycles
       of the PARK answer.
     - Idle power window, R5
   * - ``reset``
     - ``rst_n`` for exactly 16 cycles in mid-traffic with loads and
       writebacks outstanding, an op and an AXI write and read from the
       first cycle after the release, traffic again, then ``rst_n`` and
       ``trst_n`` together.
     - Outputs low in reset, the transfers accepted within 12 cycles and
       correct, the reset state of every register, traffic after reset.
     - Resets, R5
   * - ``tap_reset``
     - ``rst_n`` in each cycle of a BIST_START handshake and before and
       after it, ``trst_n`` alone at 8 points, both resets at 3 points.
     - No BIST starts after a core reset, ``dropped`` set when a start
       stood through the reset, a start cut by ``trst_n`` runs at most once
       (exactly once when cut 20 or more cycles after Update-DR), and a later
       start works.
     - R8
   * - ``axi``
     - Register accesses after releases at both ``axi_phase`` alignments.
     - Reset values, read and write, byte offsets, strobes, read-only
       registers, SLVERR, a read and a write of one register accepted in one
       cycle, ``bready`` and ``rready`` back-pressure.
     - Registers, R7
   * - ``bist``
     - BIST through AXI (with a second start while it runs), through the
       TAP, with a partition not idle, and from idle partitions after
       traffic.
     - Pass on all 150 SRAMs, status bits, ``op_ready`` low for 640 to 800
       cycles, refusal, BIST_STATUS through the TAP, IDCODE.
     - Memory BIST, R5
   * - ``park``
     - A park written at 28 successive offsets against a compute op, a load,
       a popping compute op and a store of one warp. Then a parked warp
       filled by a source that follows the ``op_space`` rule, and one that
       does not.
     - No half-issued instruction, no new op after the park has landed, all
       ops complete after unpark with the right data. ``op_ready`` stays
       high for the compliant source and an op for another warp still
       issues. ``op_ready`` falls for the other source.
     - R6, R2
   * - ``backpressure``
     - Random programs on all partitions with random ready patterns on the
       lanes, the L1 and AXI, random lane and L1 latencies, returns out of
       order.
     - Every row and request, no row lost or repeated, counters.
     - Operands, memory requests
   * - ``hazards``
     - Random programs over four registers with three-source ops,
       same-bank sources, stores, pops and loads on all queues. Then a write
       to bank 0 behind two warps that read it every cycle, and a load that
       waits for the credit of a pop.
     - Read-after-write and write-after-write order, the write issues
       within 24 cycles of its writeback, a ninth load waits, and the freed
       credit arrives at most 3 cycles after the pop.
     - Issue, writeback age limit, credits
   * - ``credits``
     - Loads and pops of one queue from the release on with one-cycle
       returns, a queue wrapped three times, 8 loads to every queue, a
       reset with loads in flight.
     - No load is held back while its queue has room, pops return their own
       loads' rows after the wrap, exactly 8 credits a queue after each
       reset.
     - Protocol model counterexamples 1 and 2
   * - ``tap``
     - TAP instructions and resets without BIST.
     - IR capture 0001, IDCODE and its length, bypass for every other code,
       Test-Logic-Reset by ``tms``, BIST_STATUS length 156.
     - Test access port

Readings of the interface document
----------------------------------

Two points of the interface document are read as follows. ``BUSY<p>`` is
expected to read 0x200 after reset, because the idle definition holds then,
although the register table gives 0x000. ``op_ready`` is held to stay high
for a source that follows the ``op_space`` rule only where ops select a
single warp, since the document does not give the rate at which a partition
takes an op that selects many warps.

Measuring the issue rate
------------------------

The ``workload`` run counts, for each partition, the operand rows on
``opnd<p>`` and the memory requests whose tag names that partition. It starts
counting 400 cycles after the program is queued, when every warp is issuing,
and counts for 2,000 cycles, far longer than the 240 cycles in which the
buffered ops of finding R1 would drain. The program is long enough to keep
every partition busy past the end of the window, and the run fails if it runs
dry. Port transfers lag issue by the pipeline, which shifts both ends of the
window equally. The run prints the rate of each partition and then:

.. code-block:: text

   FIGURE workload_start_ns 491.9
   FIGURE workload_end_ns 2311.9
   FIGURE issue_rows_per_cycle 0.9995

The last line is the lowest of the six rates. The window's start and end
times bound the activity for the power analysis. The ``idle`` run prints
``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns`` around its parked window
in the same way.

Results
-------

On the RTL in the tree when this plan was written:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Result
     - Figure or first failure
   * - ``workload``
     - pass
     - 0.9995 rows a cycle in the lowest partition
   * - ``pop_every``
     - pass
     - 0.3333 rows a cycle
   * - ``idle``
     - pass
     -
   * - ``reset``
     - fail
     - ``op_ready``, ``wb<p>_ready``, ``opnd<p>_valid`` and ``mem_req_valid``
       stay active for two cycles after ``rst_n`` falls, and
       ``s_axi_arready`` for up to four
   * - ``tap_reset``
     - fail
     - the same outputs active at the start of reset
   * - ``axi``
     - fail
     - the same outputs active at the start of reset
   * - ``bist``
     - pass
     - 664 cycles for March C- on all 150 SRAMs
   * - ``park``
     - fail
     - a compliant source gets 11 ops into one parked warp, ``op_ready``
       falls and an op for another warp never issues (finding R2)
   * - ``backpressure``
     - pass
     -
   * - ``hazards``
     - pass
     -
   * - ``credits``
     - fail
     - the same outputs active at the start of reset
   * - ``tap``
     - pass
     -

Not tested
----------

* The scan chains and ``scan_en``, ``test_mode`` and ``scan_out``, which
  are held at 0 and not read. The scan shift simulation covers them.
* Writeback rows for a register with no write pending, loads or stores with
  ``src2_sel`` set, and other protocol errors of the lanes, the L1 or the op
  source, whose outcome the interface document leaves undefined.
* A writeback in the first cycle after a reset, since no write can be
  pending then.
* The exact cycle in which a load return is written into its token (within
  5 cycles). Only its effect on pops is seen at the ports.
* The exact number of ops that one warp holds, beyond the lower bound of 7
  that the ``op_space`` rule gives, and the op intake's own rate for
  broadcast ops. ``op_ready`` is watched only where ops go to one warp,
  because the interface document does not state how fast a partition takes
  an op that selects many warps.
* BIST failures. The SRAM models never fail, so only a passing BIST and the
  fail bits at 0 are checked.
* The TAP's ``tdo`` timing within a ``tck`` period. ``tdo`` is sampled on
  the rising edge of ``tck`` only.
* ``BUSY<p>`` while traffic is moving. It is checked only when the traffic
  has drained.
