010 First full pass, both levels to GDS
=======================================

The partition of run 009 (memory request pins spread, flow of commit
82599d7) went on through detailed route, the ECO stage and the final stage,
and the cluster top was built on its final views. Both routes were cut off
by the router's time bound with violations left, as the flow now allows, so
that a whole sign-off run could be made on each level.

Partition
---------

::

   report: 8_global_route setup WNS -52.4 ps, TNS -8682.2 ps, hold WNS -4.0 ps
   [WARNING DRT-9910] 3365 violations are left after 5 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (3664 to 3113 in 16 passes).

The route fell from 22,902 violations to 3,365 in 45 minutes, against 13,752
for run 008, so spreading the memory request wires over the inner edge also
eased M6. The first attempt lost its route, because the row filler stopped
on SLVT rows (DPL-0050) before the database was saved. The route is now
saved before anything else, and fillers of every threshold voltage go in at
the ECO stage. Extraction refuses a layout with faults (RCX-0577, 1,424
faults), so the later stages extract with the faults allowed, and their
timing (ECO stage: setup +85.6 ps, hold -64.4 ps) leaves those nets out.
The ECO stage made no repair round.

Top
---

The first top runs on the partition's global-route views missed the lane
ready inputs by 80 to 108 ps. The tree builder meets a partition's latest
internal register (pin plus its maximum clock tree path), but the port
budgets count from the mean register arrival, 543 ps behind the partition's
clock pin, while the spine's mean lay near 985 ps and the pins near 350 to
420 ps. Buffers before the partition clock pins (three or four, 80 to 100
ps) turned this into 97 ps of hold miss at the ports, so they stay off. The
port budgets are now read again on each stage's wires, since the spine's
mean grew by 118 ps between the tree and global route.

::

   report: 6_detail_place setup WNS 58.5 ps, TNS 0.0 ps, hold WNS 8.7 ps
   report: 7_cts setup WNS -20.9 ps, TNS -37.7 ps, hold WNS -93.1 ps
   report: 8_global_route setup WNS 5.5 ps, TNS 0.0 ps, hold WNS -87.8 ps
   [WARNING DRT-9910] 1241 violations are left after 4 rounds; this layout does not close.
   report: 10_eco setup WNS -25.4 ps, TNS -117.0 ps, hold WNS -92.9 ps

On the final partition views the top met setup at global route. Hold
misses by 88 ps on the operand outputs, whose nets the flow keeps bare
(no repair may buffer them), because the partition's fastest
clock-to-output path reaches the port 104 ps before the spine's mean
arrival. The top's violations lie along the partitions' M6 pins, at the
outer edges and beside the spine (969 of 1,216 on M6).

============================ ============ ============
Figure                       Partition    Top
============================ ============ ============
Placed WNS                   +37.1 ps     +58.5 ps
Global-route WNS             -52.4 ps     +5.5 ps
Global-route hold            -4.0 ps      -87.8 ps
Router violations left       3,365        1,216
Cells at synthesis           57,661       33,973
============================ ============ ============

Sign-off, partition
-------------------

``signoff run signoff/issue_partition.toml`` ran whole on these files and
ended in SIGNOFF FAIL after 69 minutes: 16 checks passed (among them bench,
gatesim, coverage, mutants, equiv, rtl, crossings, grid, macros, power),
and these failed.

::

   FAIL  slack   setup/func/SS: -0.012846 ns, lret_data[22] to u_tokens.data_q[22]; 1 of 46289 endpoints miss
                 hold/func/FF: -0.024686 ns, 2715 of 46289 endpoints miss; hold/shift: -0.072 ns
   FAIL  electrical  slew/func/SS: 181 pins over; worst u_opnd_queue...u_slot_gate.u_icg/SE 1.719 ns (at most 0.32)
   FAIL  ir      drop/VDD: 1.2599 % (at most 0.5), 8.82 mV; drop/VSS: 1.063 %
   FAIL  routing, drc, lvs (540 shorts), from the unfinished route
   FAIL  structure  unread_input: test_mode
   ERROR sdc, exceptions, constrained, clocks: openroad had not finished after 60 minutes
   ERROR record: runs/signoff.csv has no row for issue_partition
   figures: power_mw=89.382 macro_power_mw=35.44 wire_length_um=1.8662e+06 cell_area_um2=13665

The slow ``scan_en`` comes from repair leaving nets under case analysis
alone; ``repair_design -case_ports`` is the fix for the next run. The timing
audit is signoff's own script; on the placed partition it took 290 s, and
the routed one with its 300 MB SPEF did not finish in the default time-out.

Sign-off, top
-------------

``signoff run signoff/angolar_isu.toml`` ran on the top after the partition's
run and was stopped after 56 minutes, before its timing audit, drc, lvs,
levels, goals and record had ended, to land within the working day. Passed:
lock, design, size, bench, placement, coverage, gatesim, power, grid,
parasitics, corners, macros, mutants. Failed: structure (AXI unread bits and
a constant response bit), crossings (the BIST-to-TAP entries were added
after this run; trst_n remains), equiv and rtl (96 partition scan inputs),
electrical (scan_en), slack (hold -83.0 ps), routing. drc and lvs stopped
because the top's GDS had been deleted by an interrupted make; it was merged
again afterwards. ir stopped on feed points that lie on no M9 wire.
