Integration notes
=================

This document is for the chip's integrators. It gives what you must provide
around an Angolar-ISU cluster and what the hand-off contains. The ports,
registers and resets are specified in the interface document.

Hand-off
--------

=====================  ======================================================
View                   Content
=====================  ======================================================
GDS                    ``angolar_isu.gds`` with the six partitions merged,
                       and ``issue_partition.gds``
LEF                    the partition abstract, pins on M4 and M6, supply
                       pins on M6
Liberty                the partition's timing model at the slow, typical and
                       fast corners, each written with one corner loaded
netlist                the final netlist of each level
SPEF                   the parasitics of each level at each corner
SDC                    the constraints of each level, in ps and fF, with the
                       ``func`` and ``shift`` modes
=====================  ======================================================

``make angolar_isu-final`` builds them under ``build/``. The Liberty views
leave out the clock port's driving cell, because the timing model would
otherwise count it into every arc and hide hold misses at the top. They are
timed on the partition's extracted wires. The views step also writes
``issue_partition_clock.tcl``, the mean clock tree delay of the partition's
registers at the slow corner, and the top's clock tree stage delays the
spine's registers until their mean arrival meets that of the partitions'
registers. The partitions' port budgets also count from that mean, so a
partition whose clock pin comes early loses the difference on its input
paths. The top's ECO stage therefore gives the leaf clock buffer of each
partition pin more than 2 ps ahead of the six pins' mean the threshold
voltage that brings the pin nearest the mean. Each views step writes one
corner in a session of its own, because a session with several corners
would give the fast view the slow delays.

Placement
---------

The cluster is a portrait rectangle about 500 um wide and 827 um tall. The
north edge carries the decoded-op port, the AXI4-Lite slave, the TAP, the
clock, the resets, ``axi_phase`` and the scan pins. The south edge carries the
memory port, and each long edge carries the operand and writeback ports of
its three partitions. The lanes must abut the long edges, and the L1 lies
across a channel from the south edge.

The cluster uses M1 to M7 for signals. M8 and M9 carry power only, under a
50 um bump array in which VDD and VSS alternate in a checkerboard. Each bump
must land on the M9 strap of its own rail above the cluster.

Clocks and resets
-----------------

You must provide ``clk`` at 1.1 GHz at the middle of the north edge, and
``axi_phase`` from the divider that makes the chip's 550 MHz AXI clock,
high in the ``clk`` cycle before each rising edge of that clock. The AXI
master must run on that clock. ``tck`` is asynchronous to ``clk``.

``rst_n`` must be held low for at least 16 ``clk`` cycles with ``clk``
running. The L1 and the lanes must be reset with the cluster, drop every
outstanding return and writeback, and reload the 8 return credits before
``rst_n`` rises. The op source and the AXI master are reset with the cluster
too. A transfer that one of them presents from the eighth cycle of the reset
and holds is accepted once after the release.

Port budgets
------------

Budgets count from the mean clock arrival at the cluster's registers.

==============  ==========  ================================================
Interface       Budget      Reason
==============  ==========  ================================================
``op_``         360 ps      the decoder lies near the north edge
``opnd<p>_``    320 ps      the lanes abut the long edges
``wb<p>_``      320 ps      the lanes abut the long edges
``mem_``        455 ps      the L1 lies across a channel
``s_axi_``      820 ps      on the 1.818 ns AXI clock
==============  ==========  ================================================

Power
-----

The cluster's static IR drop is limited to 1.9% of the supply at the top and
0.5% in a partition at the sustained workload's power. The bump array must be
at the 50 um pitch assumed here, since the top's M8 and M9 straps are sized
for one bump of each rail per 5,000 um2.
