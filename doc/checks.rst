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
``check-ir-margin``        static drop of both levels at 1.25 times the power
``equivalence-LEVEL``      last netlist of ``LEVEL`` against the RTL
``own-checks``             all of the above
``own-checks-bad-inputs``  each check on a bad input, which it must fail
``power-liberty``          SRAM Liberty without power, for the power runs
========================== ===================================================

Every simulation and layout session runs on ``THREADS`` threads (4 unless
you set it). The netlist of a level comes from its latest layout, found by
``scripts/latest_database.sh``. It walks the stages in order and stops at the
first one that is older than the stage before it, so a database left over
from an earlier run of the flow is never taken. Once a level is through the
final stage, the check takes the final netlist ``build/LEVEL/final/LEVEL.v``
as the flow wrote it. Before that, the netlist is written by
``scripts/write_netlist.tcl`` into the check's folder, with a note of the
database that it came from beside it. Where a check needs the netlist at the
latest stage from synthesis on, ``1_synth.v`` stands in until a floorplan
exists.

Set ``FINAL=1`` to insist on the final layouts, as ``make signoff`` does. A
check then fails when a level has no final database, or when its final
netlist is missing or older than that database, and it never falls back to an
earlier stage. The power and figure checks read the final SPEF beside a final
database, and fail without it. They estimate the wires from the placement
only before routing.

Netlist simulations use the four-state simulator through
``tools/simulate.sh``. It starts every register from X and turns the cells'
timing blocks off. The cell models are the PDK's RVT Verilog models,
copied at run time by ``scripts/cell_models.sh`` once for each threshold,
since the PDK models RVT alone and the LVT and SLVT cells have the same
functions. The SRAMs use the behavioural models in ``models/``.

Sign-off chain
--------------

``make signoff`` takes a clean checkout to a verdict. It runs the steps below
in order, and stops only where a layout or an input of the power runs cannot
be built.

=== ================================================ ===========================================
#   Step                                             Output
=== ================================================ ===========================================
1   ``make issue_partition-final``, with the         ``build/issue_partition/final/``,
    partition's views written one corner a session   ``build/issue_partition/views/``
2   ``make angolar_isu-final``                       ``build/angolar_isu/final/``
3   SRAM Liberty without power, and the bump pads    ``build/power/liberty/``,
                                                     ``build/power/bump_pads.toml``
4   ``signoff run signoff/issue_partition.toml``     ``build/signoff-runs/issue_partition/``
5   ``signoff run signoff/angolar_isu.toml``         ``build/signoff-runs/angolar_isu/``
6   every target of ``own-checks`` with ``FINAL=1``  ``build/signoff-runs/own/TARGET.log``,
                                                     reports under ``build/checks/``
=== ================================================ ===========================================

Each sign-off run is whole and has its own output folder, with
``report.json`` in it and the printed run in ``build/signoff-runs/LEVEL.log``.
The top's configuration takes the partition's power and verdict from
``build/signoff-runs/issue_partition/report.json``, so the partition always
runs first. ``scripts/signoff_verdict.sh`` then reads both verdicts, runs each
own check and prints one line for each, followed by the chain's verdict.

======== ===================================================================
Verdict  When
======== ===================================================================
PASS     both runs say SIGNOFF PASS and every own check passes
OPEN     the runs say PASS or OPEN, and every own check that fails has a
         row ``own:TARGET`` in ``signoff/pending``
FAIL     anything else, including a missing report (exit 1)
======== ===================================================================

Only PASS is signed off. An open own check must be mended and its row
removed, just as for the sign-off command's own items.

Power and drop
--------------

The sign-off command measures power on the final netlist over the window of
the testbench's ``+test=workload`` run between its ``workload_start_ns`` and
``workload_end_ns`` figures, which begins after reset. Each SRAM counts
exactly its specified power (1.6 mW for a 64x256 and 0.9 mW for a 64x64),
which the locked limits add as ``macro_mw``.

The kit's SRAM Liberty files carry placeholder clock energy (1.345 pJ an
edge) and leakage, which would count on top of that. ``make power-liberty``
runs ``scripts/sram_power_liberty.sh``, which writes copies of both files
into ``build/power/liberty/`` with every ``internal_power`` group removed and
the leakage set to 0. It then times both SRAMs in OpenSTA at full input
activity, once with the kit's files and once with the copies, and fails
unless the kit's files show power and the copies none. The copies keep every
pin and timing table. Both configurations name them as the SRAMs' ``lib`` for
every corner, since the sign-off command has no key for a Liberty file that
only its power runs read. Timing is therefore read from the copies too, which
changes no delay.

The top is fed at its bumps rather than over all its top straps.
``scripts/bump_pads.py`` reads the feed points that the top's power grid
stage writes into ``build/angolar_isu/bumps.toml`` and spreads them over a
16 um pad on each bump, one point a micron along both M9 straps of the
bump's own rail. The top's configuration includes the result,
``build/power/bump_pads.toml``, so every sign-off run of the top needs it.
``make function-angolar_isu`` and ``make early-angolar_isu`` build it first,
which takes the top's flow up to its power grid.
The partition is fed over its M6 supply pins, as the sign-off command does
by default.

The sign-off command runs the workload on the final netlist in its own
simulator, which is slow at this size. On the global-routed partition it had
reached 140 ns of the run's 3 us after seven minutes, and neither level gave
a verdict within the 40 minute limit. Both configurations therefore set
``patience = 4``, which raises every limit of the sign-off command fourfold.

The sign-off command judges the drop of each level against its limit
(``ir_drop_pct``, 0.5% for the partition and 1.9% for the top). The two add,
because the top's run ends at the partition's supply pins. The total must
stay within 3% at 1.25 times the workload's power. The sign-off command
cannot scale the power, so ``check-ir-margin`` (``scripts/ir_margin.py``)
adds the worst ``ir_drop_pct`` figure of both reports and multiplies it by
1.25. A static drop is linear in the load currents, which makes the scaled
figure exact for the same activity. The check fails above 3%, and when
either report or its figure is missing.

Scan shift
----------

``scripts/scan_shift.sh`` holds ``scan_en`` and ``test_mode`` at 1, releases
both resets, and shifts a random pattern into every chain at the 10 ns shift
period, with ``clk`` and ``tck`` pulsing together. The testbench
(``tests/scan_shift_tb.sv``) records every ``scan_out`` bit and finds, for
each chain, the length at which the output repeats the input, inverted when
the length is odd because every SDFH flop inverts. The stitch places a
chain's falling-edge flops at its end, which in chain 16 are the TAP's
instruction register, request and ``tdo`` flops. The first of them shifts
without a cycle of its own, so a chain whose polarity does not follow its
length is counted with one flop more. The check passes when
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
no other. The netlists are the final ones once both levels are through the
final stage, and ``1_synth.v`` stands in for a level before its floorplan.

Idle power
----------

``scripts/idle_power.sh`` runs the testbench's ``+test=workload`` and
``+test=idle`` runs on the netlists, with ``tests/power_dump.sv`` as a
second top that dumps the nets of the top module and of ``u_partition0``.
``scripts/idle_power.tcl`` then reads each level's database at the typical
corner (at the slow corner for both levels while the partition has no
typical view), reads the final SPEF or, before routing, estimates the wires
from the placement, and takes the activity of the window between the ``FIGURE`` lines that each run prints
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
arrival at each flop and macro clock pin, with the final SPEF on a final
database and wires estimated from the placement before that, and skew is the
spread of those arrivals. The planned row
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
which the chain links through the partitions stay as the RTL stitches them.
The proof holds ``scan_en`` and ``test_mode`` at 0. Only a proof passes: a
difference or an unfinished search fails. CI routes both levels, each route
bounded to eight of the router's iterations (the partition's flow stops its
own route there too), and proves both routed netlists.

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
SRAM Liberty             the kit's own files, which still hold power
bump pads                ``tests/cases/bumps_unpaired.toml``, a VDD strap with
                         no second strap beside it
drop at 1.25 times       ``tests/cases/ir_*_report.json``, drops of 0.6% and
                         1.9% that add up to 3.1% at the raised power
final layouts            ``FINAL=1`` on a build folder that holds only a
                         synthesized top
======================== =====================================================
