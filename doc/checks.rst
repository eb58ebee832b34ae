Own checks
==========

The sign-off command covers most of what Angolar-ISU must meet. The checks
described here cover the rest: scan shift through every chain, a four-state
reset, BIST and the TAP on the netlist, idle power, the design figures that
the sign-off command does not measure, flat timing across the hierarchy, and
the equivalence proof of the last netlist of the flow. Each check reads its
inputs from ``build/``, writes into ``build/checks/`` and fails when an input
is missing. A check that cannot run therefore fails, and never passes.

Running the checks
------------------

The targets are defined in ``scripts/checks.mk``, which the top Makefile
includes after ``tools/tools.mk`` and ``flow/flow.mk``.

========================== ===================================================
Target                     Check
========================== ===================================================
``check-scan``             scan shift through every chain of both levels
``check-reset-x``          control outputs after reset from an unknown state
``check-bist-netlist``     BIST and TAP on the cluster netlist, good and faulty
``check-idle-power``       idle against full-load standard-cell power
``check-figures``          SLVT share, utilization, channels and clock
``check-flat-timing``      setup and hold across the hierarchy
``equivalence-LEVEL``      last netlist of ``LEVEL`` against the RTL
``own-checks``             all of the above
``own-checks-bad-inputs``  each check on a bad input, which it must fail
========================== ===================================================

Every simulation and layout session runs on ``THREADS`` threads (4 unless
you set it). The netlist of a level comes from its latest layout, found by
``scripts/latest_database.sh``. It walks the stages in order and stops at the
first one that is older than the stage before it, so a database left over
from an earlier run of the flow is never taken. The netlist is written by
``scripts/write_netlist.tcl`` into the check's folder, with a note of the
database that it came from beside it. Where a check needs the netlist at the
latest stage from synthesis on, ``1_synth.v`` stands in until a floorplan
exists.

Netlist simulations use the four-state simulator through
``tools/simulate.sh``. It starts every register from X and turns the cells'
timing blocks off. The cell models are the PDK's RVT Verilog models,
copied at run time by ``scripts/cell_models.sh`` once for each threshold,
since the PDK models RVT alone and the LVT and SLVT cells have the same
functions. The SRAMs use the behavioural models in ``models/``.

Scan shift
----------

``scripts/scan_shift.sh`` holds ``scan_en`` and ``test_mode`` at 1, releases
both resets, and shifts a random pattern into every chain at the 10 ns shift
period, with ``clk`` and ``tck`` pulsing together. The testbench
(``tests/scan_shift_tb.sv``) records every ``scan_out`` bit and finds, for
each chain, the length at which the output repeats the input, inverted when
the length is odd because every SDFH flop inverts. A falling-edge flop,
such as the TAP's ``tdo`` flop in chain 16, shifts without a cycle of its
own, so a chain whose polarity does not follow its length is counted with one
flop more. The check passes when
every chain repeats its input with no unknown bit, and the lengths add up to
the number of scan flops in the netlists, each partition counted once for
every placement.

=========== ======== =========================== =============================
Level       Chains   Netlists                    Chain length looked for
=========== ======== =========================== =============================
partition   16       partition                   up to twice an even share
top         17       top and partition, linked   up to twice an even share
=========== ======== =========================== =============================

The check needs layouts from global placement on, where the chains are
stitched. Its limit is the chain length it looks for (an eighth of all scan
flops, plus 64). It does not check the capture cycle or the order of flops
within a chain.

Reset from an unknown state
---------------------------

``scripts/reset_x.sh`` starts a level from X, holds ``rst_n`` low for
exactly its minimum of 16 ``clk`` cycles with ``axi_phase`` toggling and, at
the top, ``trst_n`` low for one ``tck`` period. Every other input is held at
its idle value. The testbench (``tests/reset_x_tb.sv``) samples the control
outputs at the end of the reset and in each of the 64 cycles after it, and
fails on any unknown bit.

=========== ==================================================================
Level       Control outputs
=========== ==================================================================
partition   ``op_credit``, ``op_free``, ``opnd_valid``, ``wb_ready``,
            ``mreq_valid``, ``qpop``, ``stat_issue``, ``stat_busy``,
            ``stat_queued``, ``bist_fail``
top         ``op_ready``, ``op_space``, every ``opnd<p>_valid`` and
            ``wb<p>_ready``, ``mem_req_valid``, ``mem_ret_credit``, the AXI
            ready, valid and response outputs, and ``tdo`` once ``trst_n``
            has acted
=========== ==================================================================

Given no netlist, the script simulates the RTL in the order of
``design.json``. Data outputs are not judged, and inputs are never X, so an
X that only an unknown input would carry goes unseen.

BIST and TAP on the netlist
---------------------------

``scripts/bist_netlist.sh`` runs ``tests/bist_netlist_tb.sv`` on the top
netlist with the partition netlist linked into all six placements. The
testbench resets both domains, reads IDENT, starts BIST by a BIST_CTRL write
and polls BIST_STAT, then reads BIST_FAIL0 to BIST_FAIL4. It then reads the
IDCODE through the TAP, starts BIST with BIST_START and shifts BIST_STATUS
until its done bit is 1 and its source bit shows the TAP. Both runs must
finish without a refusal, with the fail bit and every one of the 150 SRAM
fail bits as expected.

The check runs twice. The first run uses the good SRAM models and expects
no fail. The second uses ``tests/cases/fakeram7_64x256_stuck.sv``, a model
of the same name whose read bit 0 is stuck at 1 in every 64x256 SRAM of the
partition named by ``+stuck_partition`` (2 in ``check-bist-netlist``). BIST
must then flag exactly SRAMs ``25p`` to ``25p + 15`` of that partition and
no other. Until the top is placed, the top netlist is ``1_synth.v``.

Idle power
----------

``scripts/idle_power.sh`` runs the testbench's ``+test=workload`` and
``+test=idle`` runs on the netlists, with ``tests/power_dump.sv`` as a
second top that dumps the nets of the top module and of ``u_partition0``.
``scripts/idle_power.tcl`` then reads each level's database at the typical
corner (at the slow corner for both levels while the partition has no
typical view), estimates its wires from the placement and takes the activity of the
window between the ``FIGURE`` lines that each run prints
(``workload_start_ns`` to ``workload_end_ns``, ``idle_start_ns`` to
``idle_end_ns``). Standard-cell power is the sum of the sequential,
combinational and clock groups, without the SRAMs. The cluster's figure is
the top's power plus six times that of ``u_partition0``.

The check fails when idle power is over 15% of full-load power. Both levels
must be placed. Only the first partition's activity is dumped, to keep the
dump and the run short, and the testbench loads all partitions alike in both
runs. Glitches are not counted.

Design figures
--------------

``scripts/design_figures.tcl`` reads one database at the slow corner and
reports the figures below. ``check-figures`` runs it on the partition's
floorplan and on the latest database of each level.

=============================== ============================ ===============
Figure                          Database                     Target
=============================== ============================ ===============
SLVT share of logic cells       any                          at most 35%
outline                         any                          reported
starting utilization            partition floorplan          61% to 63%
utilization of the core         any later                    reported
channel between rows            top                          at most 12 um
clock insertion, mean, latest   with a clock tree            reported
skew across flops and macros    with a clock tree            reported
=============================== ============================ ===============

Logic cells leave out taps, fillers and decaps, and utilization counts
cells, taps and macros over the core. Clock insertion is the latest
arrival at each flop and macro clock pin with the wires estimated from the
placement, and skew is the spread of those arrivals. The planned row
channel is 8.64 um.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's final netlist with the
partition's final netlist in every placement, reads the functional
constraints with the built tree, derates cells and nets by 5% and the SRAMs
by 10%, and reads the top's SPEF and the partition's SPEF once for each
placement with ``read_spef -path``. It runs once for each corner (slow and
fast) and fails on a negative setup or hold WNS. The reports go to
``build/checks/flat_timing/``. The check needs both levels routed with their
final views, and fails with a list of the missing files before then.

Equivalence
-----------

``equivalence-LEVEL`` proves the level's last netlist equal to the RTL. Its
recipe and files are in ``tools/``, since they hold the checker's own
options. Synthesis is run once more with its inner stages, which guide the
proof and give the flow's own netlist when the RTL is unchanged. The
reference leaves out the scan outputs, and so does a copy of the netlist, in
which the partitions' scan pins at the top are tied as the RTL ties them.
The proof holds ``scan_en`` and ``test_mode`` at 0. Only a proof passes: a
difference or an unfinished search fails.

Bad inputs
----------

``own-checks-bad-inputs`` gives each check a bad input and passes only when
every check fails on it.

======================== =====================================================
Check                    Bad input
======================== =====================================================
scan shift               the chain input of the thousandth scan flop tied to 0
reset from X             the reset of ``held`` removed from ``isu_wb_port.sv``
BIST and TAP             a stuck bit in partition 2 that the bench does not
                         expect
equivalence              the first ``AND2x2`` of the partition turned into an
                         ``OR2x2``
======================== =====================================================
