Constraints
===========

Angolar-ISU has two levels of constraints. ``constraints/issue_partition.sdc``
times the issue partition, which is hardened once and placed six times, and
``constraints/angolar_isu.sdc`` times the cluster top with the partitions as
blocks. Both files are in picoseconds and femtofarads, the units of the ASAP7
Liberty files, and both cover the two modes of the design. You choose the mode
with the Tcl or environment variable ``SIGNOFF_MODE`` (``func`` by default, or
``shift``).

Each file is arranged by clock and then by interface. Every exception has its
reason in a comment directly above it.

Clocks
------

The core clock runs at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C). One
period of 1/1.1 GHz is 909.09 ps, which the constraints round to 909 ps.

``clk_axi`` is made by the clock gate inside ``u_axi_clock_gate`` in the
spine. The gate's enable comes from ``axi_phase``, so the gate passes every
second pulse of ``clk``. It is declared as a generated clock on the gate's
output with the edges 1, 2 and 5 of ``clk``. It rises with ``clk``, falls half
a ``clk`` period later, and rises again two ``clk`` periods later, so its
period is 1818 ps (550 MHz). The SDC finds the gate by a query on the clock
gate cells under ``u_axi_clock_gate``, so no instance path is typed in. Paths
between ``clk`` and ``clk_axi`` are timed as ordinary synchronous paths.

``tck`` runs at 50 MHz (20 ns) and is asynchronous to ``clk``.

In scan shift every clock runs at 100 MHz. ``clk`` and ``tck`` get a 10 ns
period. The scan enable holds the ``clk_axi`` gate open, so ``clk_axi`` then
follows ``clk`` edge for edge and is declared with the edges 1, 2 and 3.

=========== ============ ============ ===============================
Clock       ``func``     ``shift``    Source
=========== ============ ============ ===============================
``clk``     909 ps       10 ns        port ``clk``
``clk_axi`` 1818 ps      10 ns        output of the gate in ``u_axi_clock_gate``
``tck``     20 ns        10 ns        port ``tck``
=========== ============ ============ ===============================

Every clock carries 27 ps of setup uncertainty and 8 ps of hold uncertainty.

Modes
-----

``scan_en`` and ``test_mode`` are held by case analysis at 0 in ``func`` and
at 1 in ``shift``. This is how each mode times only its own paths.

Variation
---------

Cells and nets are derated by 5% in both directions (0.95 early, 1.05 late).
The SRAM views (``fakeram7_64x256`` and ``fakeregfile_64x64``) have a typical
corner only, so their arcs are derated by 10% in both directions. The
partition constraints apply that derate to the two memory library cells. The
top has no SRAMs of its own.

Drivers and loads
-----------------

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``. At the
partition this is the spine's buffer at the near end of the channel wire. At
the top it is the chip's buffer in the channel beside the cluster. Its drive
of 4 lies within the limit of 8 that sign-off sets for drivers.

The output loads come from the wire to the next register and that register's
input. M4 and M5 carry about 0.19 fF per micron, and a flip-flop's D input is
about 0.6 fF.

=========== ============================================ =======
Level       Wire to the next register                     Load
=========== ============================================ =======
partition   about 30 um to the spine slice or the lanes   6 fF
top         about 50 um of channel wire in the chip       10 fF
=========== ============================================ =======

The partition's timing views are written from a copy of its SDC without the
``set_driving_cell`` lines, because the top's own cells drive the partition
pins and a driver in the view would be counted twice.

Port budgets
------------

A budget is the time that the outside of the block takes, counted from the
mean clock arrival at the block's registers. The SDC sources
``/opt/signoff/sdc.tcl`` and sets every delay with ``at_mean_arrival``, so the
delays follow the clock tree once it is built.

Top
~~~

========================================= ============= ======== ============================
Ports                                     Clock         Budget   Origin
========================================= ============= ======== ============================
``op_*``                                  ``clk``       360 ps   decoded ops
``opnd<p>_*``, ``wb<p>_*``                ``clk``       320 ps   operands and writeback
``mem_*``                                 ``clk``       455 ps   memory port
``axi_phase``                             ``clk``       360 ps   the chip's divider register
``s_axi_*``                               ``clk_axi``   820 ps   AXI4-Lite
``scan_in[15:0]``, ``scan_out[15:0]``     ``clk``       364 ps   tester, 40% of the period
``tms``, ``tdi``, ``tdo``, chain 16       ``tck``       8 ns     board, 40% of the period
========================================= ============= ======== ============================

``axi_phase`` comes from a register of the chip's clock divider next to the
clock entry at the north edge, as the decoded ops do, so it gets the same
360 ps. Scan and TAP pins get 40% of their clock period, which leaves the
tester and the board 60% for their own path and strobe. Chain 16 is
``scan_in[16]`` and ``scan_out[16]``. Every ``-min`` delay is 0, so hold at
the ports is timed against a launch at the clock edge.

In ``func`` the scan ports carry nothing that a register captures, since no
flop reads its scan input while ``scan_en`` is low and the tester reads
``scan_out`` in shift alone. Paths from ``scan_in`` and to ``scan_out`` are
therefore false in ``func``, at both levels, and timed in ``shift``. At the
top, the same holds for the chain links that leave a partition's
``scan_out`` pins, whose setup is false in ``func``. The proof is the
equivalence check of each level's netlist against the RTL with ``scan_en``
and ``test_mode`` held low, since the RTL has no scan path: no register's next
state depends on a scan input in ``func``.

In ``shift`` the same budgets are scaled as shares of the 10 ns period, so
for example ``mem_*`` gets 455/909 of 10 ns.

Partition
~~~~~~~~~

Every partition port is registered inside the partition. Between a partition
register and a spine register, the partition takes 40% of the period from
its register to its pin, and the spine's wire and register take the rest.
The outside delay of an inner-edge port is therefore 0.6 x 909 ps = 545.4 ps.

The operand and writeback ports (``opnd_*`` and ``wb_*``) sit on the outer
edge, which is the cluster's own outer edge. They abut the lanes directly, so
they carry the cluster's 320 ps outside budget. The partition keeps another
40 ps in hand at both ends of it: a maximum delay of 360 ps and a minimum of
-40 ps. At the cluster these ports are timed from a spine register on another
branch of the clock tree than the partition's registers, and the 5% derates
on the two branches cost about 40 ps each way. On run 016p's views the cluster
missed writeback hold by 25 ps, operand output setup by 40 ps and
``opnd_ready`` setup by 53 ps, where the partition met each of them.

============================================== ========== ===================
Ports                                          Budget     Edge
============================================== ========== ===================
``op_*``, ``mreq_*``, ``lret_*``, ``qcredit``,
``qpop``, ``cfg_*``, ``stat_*``, ``bist_*``    545.4 ps   inner (east)
``rst_n``, ``scan_en``, ``test_mode``,
``scan_in``, ``scan_out``                      545.4 ps   inner (east)
``opnd_*``, ``wb_*``                           320 ps     outer (west), 40 ps in hand
============================================== ========== ===================

The partition's ``rst_n`` comes from the top's reset pipeline, so inside the
partition it is a synchronous input with the inner-edge budget.

Asynchronous inputs and crossings
---------------------------------

``rst_n`` and ``trst_n`` are asynchronous at the top. Each has an input delay
of 0 against its clock so that its path is timed, and a
``set_max_delay 909 -ignore_clock_latency`` from the port with a hold false
path. The bound of one ``clk`` period lets the release of ``rst_n`` reach both
stages of its synchronizer in one cycle, and holds ``trst_n`` to the TAP
flops near the north edge.

From ``tck`` to ``clk`` only the start request crosses, held until it is
acknowledged. From ``clk`` to ``tck`` cross the acknowledge and the six BIST
status bits, each into a two-flop synchronizer, and the held fail bits, which
do not change while the synchronized done bit lets the capture take them. No
crossing therefore has a hold relation. Both directions are bounded to one
``clk`` period (909 ps) with ``-ignore_clock_latency``, which counts from the
launching flop's clock pin, so the bound also holds for the request flop on
the falling edge of ``tck``. Hold is cut with ``set_false_path -hold``. No
clock groups are declared, so every crossing keeps a bound.

======================= ======================= ======== =======================
From                    To                      Bound    Hold
======================= ======================= ======== =======================
``rst_n``               its synchronizer        909 ps   not checked
``trst_n``              TAP reset pins          909 ps   not checked
``tck``                 ``clk``                 909 ps   not checked
``clk``                 ``tck``                 909 ps   not checked
======================= ======================= ======== =======================
