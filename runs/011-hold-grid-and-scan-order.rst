011 Fast-corner hold, denser partition grid and scan order
==========================================================

Run 010 left the partition with hold misses at the fast corner (2,715
endpoints, nearly all chain inputs), an IR drop of 1.26% against 0.5%, and
``scan_en`` without a buffer tree. This run attacked all three in the
partition and carried the top's configuration fixes along. Flow of commit
``c29c291``.

Hold at the fast corner
-----------------------

The flow had repaired hold at the slow corner alone. Loading the fast corner
into the tree and global-route stages found 11,124 endpoints short after the
tree and took 17,501 hold cells (+3.7% area); the run reached 134,878
instances and global route missed setup by 138 ps, so it was stopped there.
Nearly all misses were chain links (``SI`` pins) between registers of
different clock gates. The partition's tree is 425 to 462 ps deep, so the 5%
on-chip variation on the unshared branches of two gates costs more than a
link's own delay at the fast corner.

The stitch now orders links by clock gate inside windows 20 um high, so that
most links stay within one gate's branch. After the tree that left 3,211
endpoints short. Hold cells (``HB*``), which setup repair may not use, are
freed for hold repair alone, which took 5,279 cells in place of 10,005.
Global route at both corners still added some 6,000 cells and broke setup on
the BIST paths into the SRAM data inputs (-207 ps), so global route repairs
at the slow corner again and only the tree stage sees both.

::

   report: 7_cts setup WNS 5.3 ps, TNS 0.0 ps, hold WNS 7.0 ps
   report: 8_global_route setup WNS -84.7 ps, TNS -29172.1 ps, hold WNS 25.4 ps

Denser grid
-----------

The drop of run 010 sat at clusters of leaf clock buffers and input buffers,
where the rails and the M2-to-M5 via stacks carry the current (average drop
0.13%, worst 1.26%). M5 straps now come every 2.7 um and M6 straps, 0.16 um
wide, every 5.4 um. The price is routing: every extra M5 strap adds a via
stack through M3 and M4 in each row.

========================== ============ ============= ============
Global route               Run 010      This flow,    This flow,
                                        run 010 grid  denser grid
========================== ============ ============= ============
Overflow (track edges)     31,244       35,770        65,447
Die over capacity          33%          36%           42%
M3 overflow                10,898       11,751        27,423
M5 overflow                5,582        6,608         14,678
Setup WNS                  -52.4 ps     -88.9 ps      -84.7 ps
========================== ============ ============= ============

The middle column is a side run of this flow with run 010's grid, stopped at
global route. Detailed routing of the denser grid ended at the time bound
with 11,998 violations, against 3,365 in run 010.

::

   report: 9_detail_route setup WNS 66.3 ps, TNS 0.0 ps, hold WNS -53.6 ps

That report was timed without wires, as run 012 found; sign-off's figures
below are the measured ones.

Top clock experiments
---------------------

On the placed top of run 010, the partitions' clock pins were taken off the
clock before the tree and joined afterwards, first to the tree buffer whose
arrival best matched the pin target (spine mean less the partition's mean
register delay), then to a branch of their own fed from such a buffer. Both
failed. Hanging the pins on early tree nets with 150 to 320 um of bare wire
slowed the spine's mean from 559 ps to 760 ps, and the branch of its own,
with 0.2 ps skew across the six pins, took 293 ps from its feed, so the pins
could not reach the 264 ps that the target asked. Since the partition's own
tree is about 440 ps deep, the target lies near the clock root. Both trials
were taken back, and the top's hold stays open: the partition's tree needs to
be shallower first.

Other changes
-------------

- ``repair_design -case_ports`` buffers ``scan_en``.
- ``scan_in`` keeps its hold check in ``func``, so that repair pads the chain inputs.
- The top's chains 0 to 15 pass the six partitions in the RTL, so that the
  synthesized and final netlists agree on the partitions' scan pins.
- The top's M8 and M9 pairs start with VDD, where the bump feed points lie.
- The AXI port's unread bits and constant response bit are allowed, and
  ``trst_n`` is listed as scheme ``other``; both pass on the top of run 010.
- ``patience = 2`` for the timing audit of a routed level.

Sign-off, partition
-------------------

``signoff run signoff/issue_partition.toml --record`` ran whole on the final
layout. With ``patience = 2`` the timing audit finished (sdc, exceptions,
constrained and clocks pass, 106 minutes in).

::

   PASS  ir   drop/VDD 0.45 %, drop/VSS 0.39 % (at most 0.5), 90.9 mW
   FAIL  slack  setup/func/SS: -0.018309 ns, mreq_ready to u_mreq_queue.out_data[176]; 426 of 46289 endpoints miss
                hold/func/FF: -0.024838 ns, ...data[130] to ...u_sram.u_ram/wd_in[130]; 471 of 46305 endpoints miss
   FAIL  electrical  slew/func/SS: 295 pins over; worst ...u_slot_gate.u_icg/SE 1.855 ns (at most 0.32)
   FAIL  lvs  1167 shorts
   FAIL  drc  M4.S.2 187, M5.S.2 245, V5.S.1-2-3 207, M6.S.2 100 and more, at the unfinished route

The ir check's items passed; the check itself failed only on the pending row
that the run was told to expect, which is now removed. Hold at the slow
corner is met and shift hold is that of func, so the chain inputs are
padded; the fast-corner misses (471 endpoints, 24.8 ps) are at the SRAM data
inputs, whose views are typical only. ``scan_en`` is buffered now, but the
tree stage's copied clock gates stand far from its tree, behind INVxp33
repeaters; the flow repairs again after the tree since commit ``3e0b3f9``.

Own checks on the final layouts
-------------------------------

Scan shift (16 partition chains, 17 top chains through all six partitions),
reset from X, BIST and TAP (good and with a stuck SRAM bit), idle power and
the design figures passed with ``FINAL=1``. Idle power is 2.8% of the
workload (10.8 mW against 377.9 mW for the cluster).

::

   figures: clk insertion at flops, mean           467.03 ps   (partition)
   figures: clk insertion at flops, mean           616.57 ps   (top)
   figures: clk insertion at macros, mean          338.03 ps   (top, the partitions' pins)
   flat: slow setup WNS -147.3 ps, hold WNS -71.6 ps

Flat timing fails. Its first run also linked the chain links between
partitions without the partitions' own func exceptions on their scan pins
(-1169 ps on SI pins); the script now keeps them. What remains comes from
the partitions' registers, which sit 338 + 467 = 805 ps behind the root
against the spine's 617 ps: hold misses on the feeds into the partitions,
and setup misses on the top's input ports, whose budgets the flat mean of all
registers moves later. The top's tck figure mixes the falling-edge ``tdo``
flop with the rising ones (latest 10,162 ps), so its skew figure is not
meaningful.

Sign-off, top
-------------

The top had three partial runs on its final layout, to land within the day:
``--only`` lock, design, size, structure, crossings, equiv, rtl, electrical,
slack, power, ir, grid, placement, parasitics, corners, macros and routing;
then equiv, rtl and crossings again after a configuration fault (the
partitions' scan pins named as inserted ports, and the chain inputs not yet
listed as a crossing); then power and ir once the partition's report existed.
drc, lvs, the timing audit, bench, coverage, gatesim and mutants did not run.

::

   PASS  ir     drop/VDD 1.89 %, drop/VSS 1.77 % (at most 1.9), 582.9 mW
   PASS  equiv, rtl, crossings, structure, power, grid, placement, macros
   FAIL  slack  hold/func/SS: -0.07785 ns, wb0_data[258] to u_partition0/wb_data[258]; 1345 of 39536 endpoints miss
   FAIL  electrical  slew/func/SS: 155 pins over (0.85 ns at spine SE pins); port_buffers: 12776 ports
   FAIL  routing  4 of 24 items passed, at the 1,582 router violations

The M8 and M9 pairs starting with VDD put the 2,890 feed points of each rail
on their own straps. The partitions' clock pins arrive at 338 ps and their
registers about 467 ps later, against the spine's mean of 617 ps, which
leaves the hold misses at the partitions' outer inputs.

Not run or not met
------------------

- The flow change that repairs slew after the tree (commit ``3e0b3f9``) has
  not run.
- The IR margin script did not run, since the top's run was partial.
- The top's drc and lvs did not run; its route has 1,582 violations.
- The partition's 7_cts database of this run was made by a tree stage that
  also held the first top clock trial, which does nothing at the partition
  level; the committed tree stage differs from it only in that trial.

Whole sign-off run, top
-----------------------

``signoff run signoff/angolar_isu.toml -j 12`` ran whole on run 011's top in
the next session, with the configuration of commit ``5122601`` (about three
hours; drc alone checked 900 windows of 10 um). It was run without
``--record``, so ``runs/signoff.csv`` has no top row and the record check
fails.

::

   PASS lock, design, size, structure, bench (16 items), coverage, placement, crossings, equiv, rtl,
        parasitics, corners, gatesim, grid, power (582.85 mW), macros, mutants (26 of 30, 19 of 20), ir, goals
   OPEN electrical  155 pins over the slew limit at SS (0.85 ns at SE pins); port_buffers 12,776 ports
   OPEN slack       hold -77.9 ps at SS, wb0_data[258] to u_partition0/wb_data[258]; 1345 of 39536 endpoints
   OPEN routing     4 of 24 items passed
   OPEN lvs         gds/cells: 6 cells differ between the GDS and the database: u_partition1 ... is not at its place
   OPEN drc         gds/cells, and front-end rules such as LIG.LISD.S.9A (985,641) where copies overlap
   ERROR sdc, exceptions, clocks, constrained  openroad had not finished after 120 minutes
   FAIL levels      build/signoff-runs/issue_partition/report.json says FAIL
   ERROR record     runs/signoff.csv has no row for angolar_isu
   SIGNOFF FAIL angolar_isu (not signed off): 19 passed

lvs and drc found that the cluster's GDS holds the three mirrored partitions
one partition width off, over the west column: the GDS merge had read the
partition's abstract by a relative path, which KLayout resolves from the DEF's
folder, and placed empty cells. The drc markers are therefore mostly those of
overlapping copies, and neither figure says anything about the intended
layout. The merge is fixed and checked in run 012. The timing audit timed out,
so the top's patience is 4 since. The own IR-margin check then ran on the two
whole runs: 0.450% + 1.886% = 2.336%, 2.920% at 1.25 times the power, against
3%.
