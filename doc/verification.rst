Verification
============

The cluster is verified by one self-checking testbench at the top level,
``angolar_isu_tb``, written from the interface document alone. It drives
every port of ``angolar_isu`` through models of the parts around it, and a
reference model predicts every operand row and memory request. The bench
touches only the top ports of the design instance ``dut``, overrides no
parameter, uses no DPI and writes no files, so the same runs serve the
simulator on RTL and on netlists.

A second file, ``tb/isu_probes.sv``, adds probes inside the partitions for
what the specification states about their clock gates and SRAMs and what no
port shows. It binds them to the clock gate cell and the SRAM models, whose
instances keep their names when a partition is flattened, so the probes work
on the RTL and on the flattened partitions that sign-off mutates. They
cannot follow the cells into a gate netlist, and the bench of
``design.json`` does not include them.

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
   * - ``tb/isu_probes.sv``
     - Probes bound to the clock gate cells and SRAM models of the
       partitions, and the SRAM upsets of ``bist_upset``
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
  cycle just before, which is the registered copy that the rule allows.
  Because the rule holds in every cycle in which an op is presented, an op
  that is still waiting for ``op_ready`` is withdrawn when one of its bits
  falls and presented again once the bits are back. The bench fails with a
  bench error if the source ever presents an op against the rule.
* Where a run watches ``op_ready`` for a fall, the source also keeps the
  intake rate of every partition that an op selects. It presents an op only
  if at most three ops for that partition were accepted in the six cycles
  before, and only once the intake has had one cycle for each warp that the
  previous op for that partition selected. The bench fails with a bench
  error if an op is accepted faster than that.
* The lanes accept rows with a ready pattern (a percentage), compute a result
  for every op with ``dst_en`` from the row they received, and return each
  row after a fixed or random latency, in order or in any order.
* The L1 accepts requests with a ready pattern, answers loads after a fixed
  or random latency in any order, sends a return only while it holds one of
  its 8 credits, and fails the run if ``mem_ret_credit`` would give it a
  ninth.
* In reset the lanes, the L1 and the AXI master drop everything
  outstanding, together with any transfer that the cluster makes in the
  first seven cycles of a reset, and the L1 holds 8 credits again before
  the release.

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
* that any six requests in a row come from six partitions while the memory
  port is fully loaded, with ``mem_req_ready`` always high and with the L1
  ready in 60% of cycles at random (``pop_every``),
* that no warp issues while it is parked, and that a field which an op does
  not use (a disabled source, ``src2_sel`` 3, ``dst`` without ``dst_en``)
  never makes it wait for a write,
* that a valid row or request holds while its ready is low,
* that ``wb<p>_ready`` is never low in two cycles in a row while the lanes
  present a row in both, from 12 cycles after each release, and never low
  while they present one and no op reads a bank,
* ``ISSUED<p>`` and ``BUSY<p>`` whenever the traffic has drained, and
  ``BUSY<p>`` while a load waits for its return,
* every register's reset value and read and write behaviour, BIST results,
  IDCODE and the TAP's register lengths,
* that AXI outputs change only on ``clk_axi`` edges,
* that ``awready`` and ``wready`` are equal, high only in the AXI cycle after
  an edge that saw ``awvalid`` and ``wvalid`` high with the readies low and
  no write answer waiting, and high after every such edge from 24 cycles
  after a release, as "Registers, memory BIST and TAP", AXI handshake,
  states; and that the address and the data of a write transfer on one edge,
* that the outputs listed in the interface document under Resets are low,
  and that no transfer is accepted, from the eighth rising edge of ``clk``
  at which ``rst_n`` is low until the release (edges 0 to 6 are not
  checked),
* ``op_ready`` within 12 cycles of every release, except where a BIST start
  written at the release holds it low,
* that ``op_ready`` never falls for a source that keeps both the
  ``op_space`` rule and the intake rate (``park``),
* that ``op_ready`` is never low for more than 34 cycles in a row while an
  op is presented and every warp that it or the last six accepted ops
  select has its ``op_space`` bit set,
* that a BIST start is accepted in the first cycles after a release and 24
  cycles after the PARK answer that made a partition idle, and refused
  within 16 cycles of that park,
* BIST_FAIL reading 0 while a run is under way, and holding exactly the
  SRAMs that failed once it is done.

The probes check the following in every run that includes them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Probe
     - Check
   * - Root and warp clock gates
     - Every root gate and warp gate enable is low throughout the idle
       window of ``idle``, where every warp is parked and idle.
   * - SRAM enables
     - The enables of all 25 SRAMs of every partition are low throughout
       the same window.
   * - Clock gates in reset
     - Every clock gate inside a partition is enabled from the eighth cycle
       after ``rst_n`` falls until its release. The local reset is ORed
       into every enable and reaches a partition's logic 6 cycles after
       ``rst_n`` falls, which leaves two cycles of margin.
   * - March C- at the SRAM pins
     - While the bench expects a BIST run (from its BIST_CTRL write in
       ``bist`` and ``bist_upset`` until it reads done), each of the 150
       SRAMs sees exactly the 640 accesses of March C- on 64 words, in the
       order of the elements that the interface document lists. Every write
       covers the whole word with the stated background. A read or a write
       in any other cycle fails.
   * - Bank write queues
     - Each writeback that enters a bank's write queue (its entry gate
       opens) is written into the bank's macros at the latest in its eighth
       cycle in the queue, and a queue never holds more than two rows. Each
       entry carries the bank row of the row that the writeback port took,
       in the port's order, and a write at the macros removes the entry with
       its row; a write of a row that no entry holds, while the queue holds
       one, fails. A write into an empty queue's bank is taken as BIST's and
       not checked. The queues are not watched from the fall of ``rst_n``
       until 12 cycles after its release.
   * - SRAM upsets
     - In ``bist_upset`` the SRAMs that the run selects lose bit 0 of word
       0 after every write of ones there, so BIST must report exactly them.

The gate and enable checks follow the Clock gating section of the issue
partition document, which gives each gate's enable and states that with
every warp parked and idle the root gate closes and the SRAM enables are
low. The queue check follows its Write queues section, and the reset check
the Resets section of the specification.

Every run has a watchdog (200,000 cycles) and fails when work is outstanding
and no port moves for 3,000 cycles. A run ends with ``BENCH PASS``, or stops
at the first ``BENCH FAIL`` with the cycle and both values. With
``+keep_going`` it reports every failed check and still ends in ``BENCH
FAIL``, and ``+trace`` prints every transfer.

Running
-------

``make bench`` builds the bench with the probes in ``build/bench/`` and
prints one line for each run and a final count. You can run one case by hand:

.. code-block:: sh

   make -f tb/bench.mk build/bench/angolar_isu_tb
   build/bench/angolar_isu_tb +test=hazards +period_ns=0.909

The build and all 28 runs take about two minutes together on four threads
(``BENCH_THREADS``, 4 unless set) on RTL.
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
     - The same with a pop in every compute op. After the measured window,
       1,200 more cycles of the same load with the L1 ready in 60% of
       cycles at random.
     - Rate at most 4 rows in 12 cycles and at least 80% of it. Any six
       requests in a row in both windows come from six partitions.
     - R4
   * - ``idle``
     - Traffic, then every warp parked for 1,000 cycles, then one warp of
       partition 2 woken.
     - No output moves while idle. The woken warp issues within 24 cycles
       of the PARK answer.
     - Idle power window, R5
   * - ``reset``
     - ``rst_n`` for exactly 16 cycles in mid-traffic with loads and
       writebacks outstanding and requests held back by the L1 for 30
       cycles, an op and an AXI write and read from the
       first cycle after the release, traffic again, then ``rst_n`` and
       ``trst_n`` together.
     - Outputs low in reset, the transfers accepted within 12 cycles and
       correct, the reset state of every register, traffic after reset.
     - Resets, R5
   * - ``tap_reset``
     - ``rst_n`` in each cycle of a BIST_START handshake, from 8 cycles
       before its Update-DR falling edge (48-cycle resets) to after it,
       ``trst_n`` alone at 8 points, both resets at 3 points. Run also with
       every flop from a random value (``+verilator+rand+reset+2``, seed 1).
     - No BIST starts after a core reset, ``dropped`` set when ``rst_n``
       fell a cycle or more before the falling edge and clear when it fell
       6 cycles or more after it, once the core had taken the start, a start cut by ``trst_n`` runs at most once
       (exactly once when cut 20 or more cycles after Update-DR), and a later
       start works.
     - R8
   * - ``axi``
     - Register accesses after releases at both ``axi_phase`` alignments.
     - Reset values, read and write, byte offsets, strobes, read-only
       registers, SLVERR, a read and a write of one register accepted in one
       cycle, writes whose address and data valids rise 1 to 3 AXI cycles
       apart (either first), a write while a read answer waits for
       ``rready``, ``bready`` and ``rready`` back-pressure.
     - Registers, R7
   * - ``bist``
     - BIST through AXI (with a second start while it runs), through the
       TAP, with a partition not idle, from idle partitions after traffic,
       24 cycles after a park that made partition 0 idle, right behind such
       a park, and from a write posted in the first cycle after a release.
     - Pass on all 150 SRAMs, status bits, ``op_ready`` low for 640 to 800
       cycles, refusal, the 16-cycle idle window on both sides,
       BIST_STATUS through the TAP, IDCODE.
     - Memory BIST, R5
   * - ``park``
     - An op for all 48 warps while every warp is parked. A park written at
       28 successive offsets against a compute op, a load, a popping compute
       op and a store of one warp. Then a parked warp filled by a source
       that keeps the ``op_space`` rule and the intake rate (four ops in
       seven cycles), and by one that ignores ``op_space``.
     - Nothing issues while parked. No half-issued instruction, no new op
       after the park has landed, all ops complete after unpark with the
       right data. ``op_ready`` never falls for the compliant source and an
       op for another warp still issues. ``op_ready`` falls for the other
       source.
     - R6, R2
   * - ``backpressure``
     - Random programs on all partitions with random ready patterns on the
       lanes, the L1 and AXI, random lane and L1 latencies, returns out of
       order.
     - Every row and request, no row lost or repeated, counters.
     - Operands, memory requests
   * - ``hazards``
     - Random programs over four registers with three-source ops,
       same-bank sources, stores, pops and loads on all queues. All 32
       registers of every warp written and read. An op whose unused fields
       name a register with a write pending, with a lane latency of 150.
       A load from warp 7 alone in each of the 32 token slots, with an L1
       latency of 300. Then a write to
       bank 0 behind two warps that read it every cycle, and a load that
       waits for the credit of a pop. Last, on every partition, the
       writebacks of 16 ops of warps 6 and 7, alternating between banks 0
       and 1, return with a lane latency of 100 while warps 4 and 5 read
       bank 0 in every row with three-source ops. The same follows into
       banks 1 and 2 and into banks 3 and 0, with both banks of the pair
       read in every row. Then, with lane latencies of 1 to 12 out of
       order, warps 2, 3, 5, 6 and 7 write one row each into bank 0, macro
       pair 1, while warp 4 reads that pair for three cycles a row
       (registers 0, 4 and 8), and then warps 2, 5, 6 and 7 write it while
       warps 3 and 4 both read it for up to six cycles a row. Then every warp
       writes all 32 registers with ops that have no sources, and the lanes
       return the rows in issue order after 40 cycles, so every bank takes
       two rows in a row while no op reads it.
     - Read-after-write and write-after-write order, the op with unused
       fields issues before the writebacks return, ``BUSY<p>`` reads 0x180
       while each load waits, the write issues within 24 cycles of its
       writeback, a ninth load waits, and the freed credit arrives at most
       3 cycles after the pop. ``wb<p>_ready`` never low in two cycles in a
       row with a row presented during the burst, and high in every cycle
       of the stream into unread banks. With the probes, every queued write reaches
       its bank by its eighth cycle in the queue in all four banks.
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
     - TAP instructions and resets without BIST. IR and DR scans that stop
       in Pause-IR and Pause-DR halfway, and scans that go from Capture
       straight to Exit1.
     - IR capture 0001, IDCODE and its length, bypass for every other code,
       Test-Logic-Reset by ``tms``, BIST_STATUS length 156. A paused scan
       keeps its bits, and an IR updated straight from Capture-IR holds
       0001 and acts as bypass.
     - Test access port
   * - ``bist_upset``
     - Three BIST runs through AXI with no reset between them. The first
       upsets the 75 even SRAMs, the second the 75 odd ones and the third
       none. Needs the probes.
     - BIST_STAT fail and BIST_FAIL with exactly the upset SRAMs after each
       run, so the fail bits of the run before must clear. BIST_FAIL reads
       0 while each run is under way. BIST_STATUS through the TAP after the
       second and third runs.
     - Memory BIST failures
   * - ``tap_update_edge``
     - A BIST_START scan after which tck stops low right after its falling
       edge in Update-DR while clk runs 1,500 cycles. The same scan with
       that edge 1 to 9, 12 and 20 cycles before ``rst_n`` rises from a
       reset of ``rst_n`` alone. The same scan with ``trst_n`` 5 ns after
       that edge. Then IR updates of BYPASS and IDCODE.
     - BIST starts within 12 cycles of the falling edge with tck stopped.
       A start standing at the release runs no BIST and leaves BIST_STAT
       0x10. The start cut by ``trst_n`` runs once and leaves 0x22. With
       the probes, the instruction register changes on no rising tck edge
       outside Test-Logic-Reset.
     - Test access port, Resets
   * - ``powerup``
     - Every flop from a random value (``+verilator+rand+reset+2``, one
       seed), ``rst_n`` and ``trst_n`` falling together before the first
       clk edge, ``rst_n`` low 16 cycles, ``trst_n`` 24, no TAP scan.
       ``make bench-powerup`` runs seeds 1 to 1,500 with resets of 16, 24
       and 32 cycles and tck running or stopped.
     - BIST_STAT reads 0x00 once ``op_ready`` is high.
     - Resets
   * - ``workload_pop_rows``
     - The sustained mix with KIND 0x0f. In each period k of 12 rows, a
       load of queue k mod 4 from access warp k mod 4, four periods ahead
       of its pop, a pop of that queue from compute warp 4 + (k mod 4) that
       reads two registers in different banks among 0 to 15 and writes one
       among 16 to 31, and four compute ops in warps 4 to 7 with two sources
       in different banks among 0 to 15 and destinations that rotate over
       16 to 31. Lanes return each row 30 cycles after its operand row
       (``+lanes=random``: 1 to 64 cycles), the L1 answers in 6 to 12.
       ``+pop_sources=1`` and ``+pop_writes=0`` change the pop rows.
       ``+regs=pair`` gives each warp only the registers whose bit 2 is 1
       XOR the warp's parity (sources below 16, destinations from 16);
       ``+regs=bank`` takes the first source so that its row 0, and the
       second so that its row 1, lies in bank 0, and destinations with a
       row there, so every row reads bank 0. ``+regs=onepair`` gives each
       compute warp one first source and destinations of its residue mod 4
       (warp 4: source 0, destinations 4 to 28 in steps of 4; warp 5: 2 and
       6 to 30; warps 6 and 7: 1 and 5 to 29) and second sources of the
       other residues, never written, so every op reads bank 0 pair 1 in
       one row and every write puts a row there; access warps 0 and 1 load
       with register 3, warp 2 with 2 and warp 3 with 0. ``+lane_max=N``
       bounds the random lane latency, and ``+reorder=1`` presents the due
       rows in random order. Every register is written once before the run
       with any of these. ``+lanes=stretches`` runs 1,900 periods through
       three stretches of lane latency in one run: 1 cycle, then 30 cycles,
       then 1 to 64 cycles drawn per row, with the due rows presented in
       random order in all three. ``make bench`` runs it with one-source
       pops that write no register.
     - Rows per cycle of each partition over 6,000 cycles after a
       3,000-cycle warm-up, at least 0.99. With ``+lanes=stretches``, over
       4,000 cycles in each stretch, after a warm-up of 3,000 cycles in the
       first and 1,000 cycles after each change of latency.
     - Sustained workload
   * - ``bist_status_coherent``
     - A BIST run that fails on SRAM 0, with the fail bit's status
       synchronizer held one tck edge behind done's at the end of the run,
       and done's behind running's at a new start. The start is swept over
       14 offsets against back-to-back BIST_STATUS captures. Needs the
       probes.
     - Every capture with done set shows fail and SRAM 0's fail bit.
     - Test access port

``make bench`` runs all these runs with the probes, 28 with the variants of
``workload_pop_rows`` and the random-state ``tap_reset``, and ``make ci`` runs ``make bench`` and
``make bench-powerup``. The bench of ``design.json`` holds the first twelve,
which is sign-off's limit, and runs
them on the RTL and on both netlists without the probes. The sign-off
configurations of both levels add ``idle``, ``hazards`` and ``bist_upset``
with the probes as an extra bench. It counts for coverage and mutants, but
not at a release.

Readings of the interface document
----------------------------------

Two points of the interface document are read as follows, and one rule of it
needs a note.

The eighth cycle after ``rst_n`` falls is taken as the eighth rising edge of
``clk`` at which ``rst_n`` is low, so the first seven edges are left
unchecked.

``op_ready`` is held to stay high for a source that keeps both the
``op_space`` rule and the intake rate of the Op port section. The source
reads the rate as a limit in every window, not only on average, so it never
sends more than the document allows: at most four ops for one partition in
any seven cycles, and an op for a partition only once the intake has had
one cycle for each warp that the previous op for it selected. A source that
keeps only the ``op_space`` rule may see ``op_ready`` fall, and the bench
bounds how long. When
``op_ready`` is low the input buffer is full and the intake of some
partition holds four ops. That intake frees an entry at the latest when it
has written all four, which takes at most 4 x 8 = 32 cycles while every
selected warp has room. One cycle to deliver the oldest op of the input
buffer and one for the register that drives ``op_ready`` give a bound of 34
cycles. The undelivered ops are among the last six accepted (two in the
input buffer and four in an intake), so the bound is applied only while
their warps and those of the presented op all have their ``op_space`` bit
set.

The Writeback section of the interface document allows ``wb<p>_ready`` to
fall at any time, but never in two cycles in a row while the lanes present a
row in both. The bench fails a run on the second such cycle, from 12 cycles
after each release, and prints the longest run of low cycles that it sees.
It does not bound how often ``wb<p>_ready`` falls while banks are read. A bank that is not read drains a
write in every cycle, and the port moves at most one row a cycle into the
banks, so no queue fills and ``wb<p>_ready`` must stay high. The stream into
unread banks at the end of ``hazards`` checks this with ops that read no
register.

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

``workload_pop_rows`` counts in the same way and prints one line for each
partition and one for the lowest. With ``+lanes=stretches`` it measures each
stretch in its own window, and the label names the stretch. A window of
4,000 cycles resolves a rate to 0.00025, and the run fails if the program
runs dry inside any window or if any partition falls below 0.99 in any
stretch. On the RTL of ``8df34f5``:

.. code-block:: text

   FIGURE pop_rows_1r0w_fixed1_reorder_lowest 0.9998
   FIGURE pop_rows_1r0w_fixed30_reorder_lowest 0.9998
   FIGURE pop_rows_1r0w_random64_reorder_lowest 1.0000

A rate can read slightly above 1 because a window counts rows at the ports,
which lag issue by a varying number of cycles.

Results
-------

The run results below come from ``make bench`` on the RTL of commit
``8df34f5`` with the bench that this document describes, with
``+period_ns=0.909`` and the probes built in. All 28 runs pass, in 1 minute
57 seconds with the build on four threads.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Result
     - Figure
   * - ``workload``
     - pass
     - 0.9995 rows a cycle in the lowest partition, longest ``op_ready``
       stall with room 9 cycles
   * - ``pop_every``
     - pass
     - 0.3333 rows a cycle, requests in strict round robin, also with the
       L1 stalling
   * - ``idle``
     - pass
     -
   * - ``reset``
     - pass
     -
   * - ``tap_reset``
     - pass
     - ``dropped`` set for ``rst_n`` falling 0.4 to 6.9 cycles before the
       falling edge, from zero and from random flop values
   * - ``axi``
     - pass
     -
   * - ``bist``
     - pass
     - 664 cycles for March C- on all 150 SRAMs, start accepted 10 cycles
       after a release and 24 cycles after a park, refused 8 cycles after
       a park
   * - ``park``
     - pass
     - 10 ops taken by the parked warp before ``op_space`` fell,
       ``op_ready`` fell after 12 ops for the source that ignores
       ``op_space``
   * - ``backpressure``
     - pass
     -
   * - ``hazards``
     - pass
     - ``wb<p>_ready`` stayed high for all 3,072 rows of the stream into
       unread banks and never fell with a row presented. A queued bank write
       waited at most 7 cycles, in the writes into one macro pair (the limit
       is 8)
   * - ``credits``
     - pass
     -
   * - ``tap``
     - pass
     -
   * - ``bist_upset``
     - pass
     - BIST_FAIL held exactly the 75 upset SRAMs after each upset run, and
       every bit cleared with the next start
   * - ``tap_update_edge``
     - pass
     - BIST started 3.3 cycles after the falling edge with tck stopped,
       BIST_STAT 0x10 and no BIST for every lead, one run and 0x22 with
       ``trst_n``
   * - ``powerup``
     - pass
     - BIST_STAT 0x00; ``make bench-powerup``: 0 of 1,500 power-up states
       fail
   * - ``workload_pop_rows``
     - pass
     - Lowest partition 1.0000 with 30-cycle lanes, and with random lanes,
       one-source pops and pops that write no register. ``+regs=pair``
       0.9993 with random lanes. ``+regs=bank`` 1.0000 with 30-cycle lanes
       and 0.9993 with random lanes. ``+regs=onepair`` 0.9997, 0.9985 and
       0.9967 with lanes of 1 to 16, 1 to 24 and 1 to 40 cycles out of
       order (0.9828, 0.9748 and 0.9763 on the RTL of ``c5d0d1e``, which
       failed). ``+lanes=stretches`` 0.9998, 0.9998 and 1.0000 in its three
       stretches. ``wb<p>_ready`` was low with a row presented for single
       cycles only in the random-lane runs of ``+regs=bank`` and
       ``+regs=onepair``, and never in the other runs
   * - ``bist_status_coherent``
     - pass
     - no capture with done set lacked the fail bit, at the end of the run
       or at a new start

``park`` used to fail with ``op_ready fell for a source that follows the
op_space rule``. Its compliant source sent the ops for warp 3 of partition 1
one a cycle, which the intake rate of the Op port section does not allow for
long (four ops in seven cycles for ops that select one warp). The input
buffer filled after six ops and ``op_ready`` was low for two cycles, as the
document says it may be. The source now keeps the rate as well, and the
strict check that ``op_ready`` never falls for it stays. The ops are now
accepted four in a row with three-cycle gaps:

.. code-block:: text

   before: ops accepted in cycles 4674 to 4679, op_ready low in 4680 and 4681
   after:  ops accepted in cycles 4914-4917, 4921-4924, 4928-4929, op_ready high

Coverage and mutants are measured with the sign-off command at both levels,
for example:

.. code-block:: sh

   signoff run signoff/angolar_isu.toml --only design,bench,coverage --out build/verif2/cov_top
   signoff run signoff/angolar_isu.toml --only design,bench,mutants --out build/mutants3/m3

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``angolar_isu``
     - 99.6% (912 of 916)
     - 99.6% (445 of 447)
     - 28 of 30
     - 20 of 20
   * - ``issue_partition``
     - 99.1% (459 of 463)
     - 99.0% (197 of 199)
     - 29 of 30
     - 20 of 20

The bars are 90% of lines and branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic. No line or branch is excluded, and every bar
is met. The mutants include the extra bench with the probes. The top
level's mutants check took 1,089 seconds with it, the partition's 435
seconds, and each coverage check about 140 seconds. Coverage was measured
before the probes and the bursts into banks 1 to 3 were added, and at the
top level also before the stalled window of ``pop_every`` and the first
writeback burst. These only add stimulus.

At a release only the bench of ``design.json`` counts. Alone it catches 26
of 30 and 16 of 20 at the partition and 26 of 30 and 19 of 20 at the top,
which still meet the bars.

The probes and ``bist_upset`` caught these mutants of the same draws, as
the sign-off runs of ``signoff run signoff/NAME.toml --only mutants -j 3``
report them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutants
     - Before the probes
     - After
   * - ``issue_partition``, all modules
     - 26 of 30
     - 29 of 30
   * - ``issue_partition``, control logic
     - 16 of 20
     - 20 of 20
   * - ``angolar_isu``, all modules
     - 26 of 30
     - 28 of 30
   * - ``angolar_isu``, control logic
     - 19 of 20
     - 20 of 20

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Number
     - Mutant (partition)
     - Caught by
   * - 5
     - ``isu_sram_64x256.sv:84``: ``bist_active`` inverted in
       ``bist_active && cmd_q == BIST_CLEAR`` (bank 3, pair 1, half 0)
     - ``bist_upset``
   * - 22
     - ``isu_regfile_64x64.sv:35``: ``data_q`` stuck at 0 in token macro 0
     - ``bist_upset``, March C- probe
   * - 27
     - ``isu_sram_64x256.sv:49``: ``ram_ce`` stuck at 1 at pin ``ce_in``
       (bank 2, pair 0, half 0)
     - ``idle``, SRAM enable probe
   * - 92
     - ``isu_port_queue.sv:83``: ``held != '0`` stuck at 1 in
       ``valid_q | (held != '0)``, in ``u_opnd_queue.pending``
     - ``idle``, root gate probe
   * - 93
     - ``isu_sram_64x256.sv:44``: ``cmd_q == BIST_WRITE`` stuck at 1 in
       ``ram_ce`` (bank 2, pair 1, half 1)
     - ``bist_upset``, March C- probe
   * - 107
     - ``isu_bank.sv:96``: ``waited != AGE_LIMIT`` inverted (bank 0,
       entry 1)
     - ``hazards``, queue age probe
   * - 108
     - ``isu_select.sv:404``: ``u_select.g_warp[0].u_warp_gate.enable``
       stuck at 1
     - ``idle``, warp gate probe

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Number
     - Mutant (top)
     - Caught by
   * - 5
     - ``isu_regfile_64x64.sv:35``: ``data_q`` inverted in token macro 6 of
       partition 4
     - ``bist_upset``, March C- probe
   * - 11
     - ``isu_operand.sv:115``: ``rst`` stuck at 0 in
       ``rst | (grant & write_ptr[i])`` (partition 5, entry 0)
     - ``idle``, reset gate probe
   * - 92 (control)
     - ``isu_bank.sv:96``: ``held[0]`` stuck at 0 in
       ``held[i] && waited != AGE_LIMIT`` (partition 1, bank 1), so entry 0
       never ages
     - ``hazards``, queue age probe, after the bursts into banks 1 to 3

At the top level the same draw of mutants was caught as follows before and
after the stalled window of ``pop_every``, the writeback burst in
``hazards`` and the ``wb<p>_ready`` check were added:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutants at ``angolar_isu``
     - Before
     - After
   * - All modules (bar 26 of 30)
     - 24 of 30
     - 26 of 30
   * - Control logic (bar 14 of 20)
     - 18 of 20
     - 19 of 20

The three that are now caught are the round-robin pointer of the row 2
request merge (``pop_every``), the ``remain != 2'b11`` term of the writeback
input's ready in partition 5 and the bank block ignored for the third source
in partition 0 (both ``hazards``). The sign-off run reports the mutants check
as failed until the pending row for the top level's mutants is removed,
because nothing fails under it any more.

The lines and branches left uncovered are the BIST mismatch branches of the
SRAM wrappers (``isu_sram_64x256``, ``isu_regfile_64x64``), which only a
failing SRAM reaches. The SRAM models never fail by themselves. The upsets of
``bist_upset`` reach these branches from the extra bench, but coverage has
not been measured again since it was added.

The surviving mutants are listed below with the reason that no run catches
them. Those marked "by hand" were also put into a copy of the RTL outside
the tree, where every run still passed.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Level
     - Mutant
     - Why no run catches it
   * - partition
     - ``isu_regfile``: bank 1 left out of ``pending`` (by hand)
     - The term only keeps the partition's root clock gate open, and the
       registered busy bits always hold it open as well. A row enters a bank
       queue only for a register whose write is pending, so its warp has
       been busy since the cycle before and stays busy until the row is
       written. The root enable is therefore the same with and without the
       term for every legal input.
   * - top
     - ``isu_op_distributor``: bit 1 of ``space`` stuck at 0 in ``space != 8``
     - The counter never exceeds 8, and clearing bit 1 of any value up to 8
       never gives 8, so ``pending`` cannot change. The proof from zeros did
       not finish.
   * - top
     - ``isu_req_relay``: reset of the relay's count lost
     - The south arbiter keeps granting during reset, row 0 first, so the
       relay hands its entries on and the count is back at 0 within three
       cycles. A reset of the minimum 16 cycles therefore always ends with
       the relay empty, and its pointers are reset. By hand, ``reset``,
       ``credits`` and ``tap_reset`` passed, with stores held back at the
       L1 when ``rst_n`` fell. Only a reset shorter than the interface
       document allows could show it.

Run 020p drew a new set on the RTL of ``55e8671`` (the write queue that
holds the next writeback in the port) with the bench of ``de67d2c``. Its
recorded check caught 28 of 30 (93.3%) and 17 of 20 in control with the
extra bench, and 25 of 30 (83.3%) and 15 of 20 by the bench of
``design.json`` alone, one short of the bar over all modules at a release.
Run 020t's check caught 27 of 30 (90%) and 17 of 20 with the extra bench
(one more proved equivalent, one set aside), and 25 of 30 (83.3%) and 17 of
20 by the bench of ``design.json`` alone, one short of the bar over all
modules. Runs 021p and 021t, on the same RTL and bench, caught the same
counts at both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Level
     - Mutant
     - Why no run catches it
   * - partition
     - ``isu_regfile``: bank 1 left out of ``pending`` (survivor 10)
     - The same term as the first survivor above: the root enable is the
       same with and without it for every legal input.
   * - partition
     - ``isu_pkg``: ``^warp`` inverted in the bank row of operand 0 in
       ``u_operand`` (survivor 12)
     - That row bit only picks the pair that an urgent write blocks, and no
       bench run makes a write urgent (below).
   * - partition
     - ``isu_operand``: ``write_urgent[bank[k]]`` stuck at 0 in
       ``blocked`` (survivor 92, control)
     - No better test. Since an op's two rows read opposite pairs of a
       bank, a pair is read for at most six cycles in a row (two rows of
       three reads), and since a full queue no longer turns urgent for a
       waiting writeback, the age limit is the only urgency left; no bench
       run reaches it. By hand, with every urgent write ignored, with the
       age limit never reached in any entry, or with ``blocked`` ignored for
       the third source, ``hazards`` passes at both seeds, and no queued
       write waits past its seventh cycle. The age limit is reached only
       when an older write of the other pair takes the pair's free cycles
       first, which no run arranges; the mutant is not proved equivalent.
   * - partition
     - ``isu_bank``: ``waited != AGE_LIMIT`` inverted for entry 1 of bank 0
       (survivor 108, control)
     - As survivor 92: the entry then never ages, and no run needs its
       age limit.
   * - partition
     - ``isu_bank``: ``enqueue`` stuck at 1 in ``remain == 2'b00 &&
       enqueue`` of bank 0's oldest-entry pointer (survivor 109, control)
     - The pointer then moves to the next write's entry in every cycle in
       which the queue ends empty. It is read only while the queue holds a
       write, and the first write into an empty queue sets it to that same
       entry, so the queue behaves the same for every input; reasoned, not
       proved.
   * - top
     - ``isu_op_distributor``: bit 1 of ``space`` stuck at 0 in
       ``space != 8`` (survivor 0)
     - As the second survivor above.
   * - top
     - ``isu_req_relay``: reset of the relay's count lost (survivor 11)
     - As the third survivor above.
   * - top
     - ``isu_pkg``: bit 6 of operand 2's bank row inverted in partition 0
       (survivor 14)
     - As survivor 12 of the partition: that bit only picks the pair that an
       urgent write blocks.
   * - top
     - ``isu_bank``: ``held[0]`` stuck at 0 in ``held[i] && waited !=
       AGE_LIMIT`` in partition 1, bank 1 (survivor 92, control)
     - As survivor 108 of the partition: entry 0 never ages.
   * - top
     - ``isu_operand``: bit 1 of operand 2's bank stuck at 1 in the index of
       ``write_urgent`` in partition 1 (survivor 108, control)
     - Operand 2 then takes its block from bank 2 or 3 while it reads bank 0
       or 1. That matters only while another bank holds an urgent write
       (below).

Top-level survivor 107 of the same draw (control), the condition of
``write_ptr <= ~next_held`` inverted in bank 0 of partition 0, is now caught.
With it the queue loads both entries with each write and takes the next one
only once it is empty, so it is one row deep. The stream into unread banks at
the end of ``hazards`` then sees ``wb0_ready`` fall, which the other runs,
where the banks are read or the writebacks spread over the banks, did not.

The urgent write of the Write queues section never meets a read that it must
hold back, so no input that the interface document allows can show the
survivors that only change that block (92, 108 and 12 of the partition, 14,
92 and 108 of the top). The reason is as follows:

* A row reads the same macro pair in every bank, and the two rows of an op
  read opposite pairs. A pair of one bank is therefore read in consecutive
  cycles by at most two rows, row 1 of one op and row 0 of the next, for at
  most 3 + 3 cycles.
* Row 1 of an op reads its registers one bank above row 0. If row 0 read the
  bank k times, row 1 takes at least k cycles without reading that pair.
* A queued write waits only while its pair is read or while the one older
  entry of its queue drains. The writeback port moves at most one row a
  cycle, so the younger entry is at least one cycle behind the older one.
* The older entry can take a gap of one cycle only, since the younger drains
  in the second. That needs k = 1, so the reads around the gap last at most
  3 + 1 and 3 cycles, and the younger entry, which arrived in the second cycle
  at the earliest, waits at most 3 + 1 + 3 = 7 cycles. An entry that arrives
  in the cycle that the older one takes waits for that cycle and a run of six
  reads, 7 cycles again.

Every queued write is thus written by its eighth cycle without the block. A
write reaches its eighth cycle only after a row 0 that read all three of its
sources in the write's bank, so the row that the scheduler holds in that
cycle is the matching row 1, which reads none of them there, and no other
bank is urgent. The probes agree: no queued write waited more than 7 cycles
in any run. By hand, with the pair bit of operand 0 inverted in partition 0
(survivor 12), the twelve runs of the partition's bench and ``bist_upset``
all passed with the probes.

Each of these checks was seen to fail once on a design or bench changed
outside the tree:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Failure
   * - ``rst_n`` reaching the design 6 cycles late (``reset``)
     - transfer accepted in reset cycle 7
   * - An op presented while BIST runs (``bist``)
     - ``op_ready`` low for more than 34 cycles while every selected warp
       has room
   * - The BIST start 48 cycles after the park (``bist``)
     - BIST_STAT reads 0x01 where 0x0a (refused) is expected
   * - The BIST sequencer from before the idle window starts full after a
       reset (``bist``)
     - start 10 cycles after the release refused, BIST_STAT 0x08
   * - The op source deciding on ``op_space`` of the same edge but holding
       a waiting op after its bit fell (``workload``)
     - bench error, op presented with ``op_space`` 1f1f1f1f1f1f in both
       cycles
   * - The compliant source without its rate limit (``park``)
     - bench error, op for partitions 02 warps 08 accepted faster than the
       intake rate allows
   * - The two-partition request merge with a fixed priority instead of
       round robin (``pop_every``)
     - partition 1 got two of six requests in a row under full load
   * - A load of warp 7 left out of the busy bits (``hazards``)
     - BUSY0 reads 0x100 where 0x180 is expected
   * - Mutant: park bit of warp 1 stuck at 0 (``park``)
     - caught in the partition's mutants check
   * - Mutant: register 30 of warp 1 always pending (``hazards``)
     - caught in the partition's mutants check
   * - Mutant: ``src2_sel`` 3 taken as a register source in the hazard
       check (``hazards``)
     - caught in the partition's mutants check
   * - Mutant by hand: the round-robin pointer of the row 2 request merge
       updated on stall cycles instead of drains (``pop_every``, stalled
       window)
     - partition 4 got two of six requests in a row under full load (last
       six 1 3 4 0 2 4)
   * - Mutant by hand: ``remain != 2'b11`` inverted in the writeback
       input's ready (``hazards``)
     - bank 1 of partition 5 queued a write that the writeback port did not
       take
   * - Mutant by hand: the writeback port's head held back in 10 cycles of
       every 64 (``workload``)
     - ``wb1_ready`` low in two cycles in a row with a row presented in
       both (warp 2 r0 row 0), in cycle 168
   * - Mutant by hand: ``opnd_room`` of the issue select cleared in 2
       cycles of every 64, so compute ops stall (``workload_pop_rows`` with
       ``+lanes=stretches``)
     - lowest partition issued 0.9762 rows a cycle (pops: sources 1,
       writes 0; lanes 1 to 1 cycles), the sustained mix needs 0.99 (0.9750
       and 0.9765 in the other two stretches), on the RTL of ``8df34f5``
   * - Mutant by hand: ``bist_active`` inverted in the clear of
       ``bist_fail`` in ``isu_sram_64x256`` (``bist_upset``)
     - BIST_FAIL word 0 reads feaaffff after the second upset run, where
       aaaaaaaa is expected
   * - Mutant by hand: SRAM chip enable stuck at 1 (``idle``, ``bist``,
       ``bist_upset``)
     - SRAM 0 enabled with every warp parked and idle, and in BIST a read
       of word 0 as access 1, where a write of 0 is expected
   * - Mutant by hand: SRAM chip enable stuck at 1 during BIST (``bist``,
       ``bist_upset``)
     - SRAM 0 in BIST, access 1 is a read of word 0, expected a write with
       data 0
   * - Mutant by hand: ``held != '0`` stuck at 1 in the port queue's
       ``pending`` (``idle``)
     - root clock gate of partition 0 open with every warp parked and idle
   * - Mutant by hand: warp 0 clock gate enable stuck at 1 (``idle``)
     - clock gate of warp 0 of partition 0 open with the warp parked and
       idle
   * - Mutant by hand: an SRAM pair written only when its bank is not read
       at all (``workload_pop_rows`` with ``+regs=bank``)
     - bank 0 of partition 0 has not written a queued write by its eighth
       cycle in the queue (entered in cycle 682)
   * - Mutant by hand: BIST data register of ``isu_regfile_64x64`` stuck at
       0 (``bist``, ``bist_upset``)
     - SRAM 16 in BIST, access 66 is a write of word 0 with data 0, element
       1 expects data 1
   * - Mutant by hand: the same register inverted (``bist``,
       ``bist_upset``)
     - SRAM 16 in BIST, access 1 is a write of word 0 with data 1, expected
       data 0
   * - Mutant by hand: the condition of ``write_ptr <= ~next_held`` inverted
       in bank 0 of partition 0 (``hazards``, stream into unread banks)
     - ``wb0_ready`` low with a row presented (warp 3 r0 row 0, bank 3)
       while no op reads a bank
   * - Mutant by hand: ``s_axi_awvalid && s_axi_wvalid`` made
       ``s_axi_awvalid || s_axi_wvalid`` in the write ready of
       ``isu_axi_regs`` (``axi``, and every run that writes a register)
     - write readies high after an AXI edge that did not see ``awvalid`` and
       ``wvalid`` high (``axi`` cycle 240, the readies' second cycle after a
       write); with ``+keep_going``, the first write whose data leads its
       address by 3 AXI cycles: the address (``awvalid`` 0 ``awready`` 1) and
       the data (``wvalid`` 1 ``wready`` 1) of a write transferred on
       different edges
   * - Mutant by hand: ``&& !s_axi_arvalid`` added to the write ready of
       ``isu_axi_regs`` (``axi``)
     - write readies low after an AXI edge that saw ``awvalid`` and
       ``wvalid`` high with the readies low and no write answer waiting
       (cycle 448, a write posted with a read)
   * - Mutant by hand: ``&& !s_axi_rvalid`` added to the write ready of
       ``isu_axi_regs`` (``axi``, the write while a read answer waits)
     - the same failure in cycle 984; without that step every run passes
   * - The bench's AXI master holding the data valid one AXI cycle longer
       than the skew asks for (``axi``)
     - bench error, ``wvalid`` rose 4 cycles after ``awvalid``, not 2
   * - Mutant by hand: reset term of an ``isu_operand`` entry gate's enable
       stuck at 0 (every run)
     - clock gate ``u_partition0.u_operand.g_entry[0].u_entry_gate.u_icg``
       closed while its partition is in reset, in cycle 10 of the first
       reset

The RTL of commit ``8e94ab5`` holds ``wb<p>_ready`` low for two cycles in a
row while rows wait. Built with the bench of this tree, it fails these runs
on the writeback check, each at its first failure:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - First failure
   * - ``workload_pop_rows`` ``+lanes=random``
     - cycle 781: ``wb3_ready`` low in two cycles in a row with a row
       presented in both (warp 4 r27 row 1)
   * - ``workload_pop_rows`` ``+regs=pair +lanes=random``
     - cycle 907: ``wb1_ready``, warp 4 r25 row 1
   * - ``workload_pop_rows`` ``+regs=bank +lanes=random``
     - cycle 831: ``wb0_ready``, warp 5 r26 row 1
   * - ``workload_pop_rows`` ``+regs=onepair +lanes=random +reorder=1
       +lane_max=16``
     - cycle 715: ``wb3_ready``, warp 5 r14 row 1
   * - The same with ``+lane_max=24``
     - cycle 713: ``wb4_ready``, warp 4 r16 row 1
   * - The same with ``+lane_max=40``
     - cycle 727: ``wb0_ready``, warp 5 r22 row 0
   * - ``hazards``
     - cycle 16791: ``wb5_ready``, warp 5 r22 row 0
   * - ``workload_pop_rows`` ``+pop_sources=1 +pop_writes=0
       +lanes=stretches``
     - cycle 12689, in the stretch of 1 to 64 cycles: ``wb5_ready``, warp 6
       r26 row 0

With the writeback check allowed seven low cycles instead, the same RTL
passes ``+lanes=stretches`` at 0.9998, 0.9998 and 1.0000 rows a cycle with a
longest low run of 2 cycles, so the rate check alone does not catch it.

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
  that the ``op_space`` rule gives. ``op_ready`` is held high only for a
  source that keeps the intake rate with single-warp ops. For faster
  sources only the 34-cycle bound is checked.
* The ports in the first seven cycles of a reset, which the interface
  document leaves undefined.
* That the write readies rise after an edge that saw both write valids, in
  the first 24 cycles after a release, while the spine's AXI registers may
  still be in reset. That they rise only after such an edge is checked from
  the release on.
* The exact cycle in which BIST evaluates a start. The idle window is
  checked at 8 cycles after the park write (refused) and 24 cycles after
  its answer (accepted), not at the 16-cycle edge itself.
* Clock gate enables outside the idle window and reset. The warp gates of
  parked warps while other warps work, and the stage gates of the Clock
  gating table, are not probed.
* The probes on netlists, where the cells they bind to are renamed or
  merged.
* BIST failures other than the upsets of ``bist_upset``, which are single
  bits in word 0 and need the probes. The bench of ``design.json`` sees only
  passing runs.
* The TAP's ``tdo`` timing within a ``tck`` period. ``tdo`` is sampled on
  the rising edge of ``tck`` only.
* ``BUSY<p>`` while traffic is moving, apart from the one load that waits
  for its return in ``hazards``. Otherwise it is checked only when the
  traffic has drained.
* ``wb<p>_ready`` in the ``+lanes=stretches`` run, which never sees it fall
  with a row presented on this RTL: that run checks the rate, and the
  random-lane runs check the writeback rule. The rate check alone does not
  catch the defect of ``8e94ab5`` (see above).
* More than one seed of the sustained runs. Each ``workload_pop_rows`` run
  of ``make bench`` uses the default seed.
* The one-pair allocation with lanes of up to 64 cycles out of order. Run by
  hand (``+regs=onepair +lanes=random +lane_max=64 +reorder=1``), the lowest
  partition issues 0.95 to 0.96 rows a cycle on this RTL and on that of
  ``8e94ab5``, under the 0.99 that the sustained workload needs, so the run
  is not in ``make bench`` and the requirement is not shown for it. By
  reasoning, not by a probe: that allocation rotates seven destination
  registers in each warp, which come round again after about 84 cycles, so
  with lanes this long an op can find its destination still pending and
  wait for the earlier write. Whether a program with more destinations
  reaches 0.99 there is not measured.
