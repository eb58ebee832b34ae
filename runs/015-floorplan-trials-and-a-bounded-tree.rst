015 Floorplan trials and a bounded clock tree
=============================================

Run 014c left the partition with 2,948 router violations at the east
channel's west edge, a register tree that spread over 174 ps (port skew),
the worst drop at two memory clock buffers, and two ports without a buffer.
This run tried floorplans against the router's worst places at global
route, and changed the tree, the memory clock buffers, the port nets and the
ECO stage. Run 015d (commit ``8474b9f``, eight threads) took the kept
changes through to GDS and a whole recorded sign-off.

Where the router fails
----------------------

Of run 014c's 3,572 router markers, 2,479 lay in one 10 um strip, x 130 to
140 um, from the top SRAM row (y 190 um) to the die's north edge: the east
edge of the SRAM column west of the east channel (column 2, mirrored, pins at
x 135.6 um) and the channel beside it. A fakeram7_64x256 has its 256 read data
pins on every M4 track of the lowest 12.3 um of its pin edge and its 256
write data pins above them. The global routes of 015d give the window beside
the top SRAM's read data pins (x 134 to 140 um, y 192 to 205 um):

::

   256 nets   read data of the top SRAM of column 2
    99 nets   its write data
    54 nets   read data of the SRAM below it
   176 nets   with every pin in the window's row and channel
   123 nets   from the rows below
    28 nets   to or from the north band

So the strip fails on pin access beside a crowded channel, not on wires that
pass to the north band; above the array, 1,610 nets cross the 15 x 15 um
window at the channel's north-west corner (x 120 to 135 um, y 235 to
250 um), 436 of them with every pin inside its columns, most driven by
repair buffers.

Floorplan trials
----------------

All from 014c's synthesis, to global route (seven threads; 015d eight).
Overflow is the first global route's total; "over 115%" is the global
router's count of tracks over 115% after the repairs.

===== ============================================= ========== ========== =========== ========
Trial Change from 014c                              Overflow   Over 115%  Setup       Cells
===== ============================================= ========== ========== =========== ========
014c  none                                          16,981     11,214     -105.9 ps   102,553
015a  east column of each channel turned over (MX)  20,628     13,463     -220.6 ps   104,403
015b  015a, token queues at the die's edges         13,384     10,677     -124.1 ps   102,097
015c  token queues at the die's edges               54,463     38,342     -184.5 ps   102,254
015d  tree, memory clock, port nets (below)         16,379     11,119     -124.1 ps   100,520
015e  015d, less capacity beside column 2's pins    45,269     12,508     -338.8 ps   101,043
015f  015d, channels 28.944 and 35.856 um wide      24,422     20,018     -127.7 ps   104,459
===== ============================================= ========== ========== =========== ========

- 015a and 015b turned the SRAMs of columns 1 and 3 over (MX), so that facing
  columns no longer put their read data pins at the same height. The router
  of 015b stopped at once: the turned pins lie off the M4 tracks, and 2,916
  pins had no access point (``DRT-0073``). An orientation that mirrors the
  pins in y is not usable with these SRAMs at this row grid.
- 015c stood the token queue register files at the die's north and south
  edges, the southern ones turned over (MX, R180): their pins had the same
  trouble, and the south band overflowed around all four.
- 015e cut the global router's capacity in the strip beside column 2's pins
  (x 128 to 142 um, y 188 um to the edge, M2 to M6 by 35 to 45%). The wires
  did not find another way: overflow tripled, setup fell to -338.8 ps.
- 015f gave the east channel 3.456 um of the west channel's width. The east
  channel's worst place fell from 1,115 to 265 overflow in 10 um, but the
  west channel overflowed along both edges (up to 1,010 at its south mouth).
  Both channels are at their capacity: the partition's 57,211 cells, 17% over
  the 49,000 of the plan, do not route in this outline.
- Three placements alone, each taken to a first global route in 75 s:
  stock routability settings 3,046 tracks over; a congestion target of 0.8,
  HPWL +17% and 24,473 over 115%; a steeper cell swelling, 3,539. Not kept.
  After placement the overflow is a fifth of what it is after the tree and
  the repairs, which add about 13,000 cells (87,526 instances after placement,
  100,520 after global route in 015d), about 8,000 of them hold cells.

A bounded tree
--------------

Run 014c's port skew came from one net of the operand queue's output gate
(``clknet_2_1_0__025356_``): 363 um of M5 and M6 from (65, 220) um to five
buffers, the farthest at (138, 216) um across the bank array. Its far end had
347 ps of slew and came 100 ps later than the tree stage had estimated. The
tree now has ``-distance_between_buffers 70``.

::

   registers' clock arrival at global route, slow corner, estimated wires
   014c: mean 571.5 ps, latest 761.0 ps, 99% by 642.2 ps
   015d: mean 537.9 ps, latest 608.0 ps, 99% by 586.0 ps

The router's own tree repair on 014c's routed partition (``-max_skew 40``,
two rounds) took 2,085 s and moved the latest register from 138.7 to
136.2 ps after the mean; not kept.

The memory clock pins get BUFx4 in place of BUFx12f. Each port net is kept
to its port buffer (3,881 nets), so that hold cells no longer stand ahead
of a port buffer and repairs no longer remove one. The ECO stage ends with
the router's finish step, which left 3,131 markers of the route's 3,862 in
015d (``report: finish_route left 3131 markers``).

Recorded run 015d
-----------------

015d was signed off whole with ``--record`` (``-j 8``, 66 minutes), and its
figures replace run 014c's partition row in ``runs/signoff.csv``. It ended
``SIGNOFF FAIL``: 20 checks pass, ``ir`` fails only because its pending row
no longer has anything under it (the drop passes, and the row is gone), and
``routing``, ``drc``, ``lvs``, ``slack``, ``clocks`` and ``electrical`` are
open.

::

   OPEN  slack        fail setup/func/SS: -0.026461 ns (at least 0), bist_data to bist_data_q$_DFF_P_/D; 486 of 46289 endpoints miss, by 3.294 ns in all
                      fail hold/func/FF: -0.007233 ns (at least 0), u_wb_port.g_entry[1].data[3]$_DFF_P_/QN to u_opnd_queue.g_entry[4].g_slot[2].value[49]$_DFF_P_/SI; 10 of 46305 endpoints miss
   OPEN  clocks       fail port_skew/func/SS/clk: 0.066636 ns (at most 0.04545), u_opnd_queue.out_data[1347]$_DFFE_PP_/CLK at 0.5084, mean 0.4418; 13 of 4394 port registers over
                      fail port_skew/func/TT/clk: 0.050319 ns (at most 0.04545), u_opnd_queue.out_data[1347]$_DFFE_PP_/CLK at 0.3811, mean 0.3307; 9 of 4394 port registers over
   OPEN  electrical   fail slew/func/SS: 25 pins over; worst u_mreq_queue.g_entry[0].g_slot[1].value[199]$_DFF_P_/D 0.5746 ns (at most 0.32), hold51287/A 0.455 ns (at most 0.32)
                      pass port_buffers: 0 ports meet logic with no buffer or pad between
   FAIL  ir           pass drop/VDD: 0.38086 % (at most 0.5), 2.67 mV at input33272 (0.243, 39.15)
                      pass drop/VSS: 0.435 % (at most 0.5), 3.04 mV at memory_clock_buf_29 (165.591, 267.84)
                      fail pending/*: nothing fails under the pending row issue_partition:ir: remove the row
   OPEN  lvs          fail shorts: 341 shorts: VDD to lret_data[112] to lret_data[116] to lret_data[119], VSS to lret_data[115] ...
   PASS  mutants      2 of 2 items passed (29 of 30, control 20 of 20)
   SIGNOFF FAIL issue_partition (not signed off): 20 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical

=================================== ============== ==============
Partition, whole sign-off           014c           015d
=================================== ============== ==============
Setup at SS                         -43.6 ps       -26.5 ps
Endpoints missing setup             621            486
Hold at FF                          -11.6 ps       -7.2 ps
Endpoints missing hold              9              10
Port registers over the skew limit  126 (133 ps)   13 (67 ps)
Register clock spread (own script)  174.1 ps       102.7 ps
Slew, pins over at SS               8              25
Ports without a buffer              2              0
Drop, worst rail                    0.529% VSS     0.435% VSS
Routing rule items, open nets       3,303, 0       3,575, 0
DRC markers                         416            409
LVS shorts                          299            341
Power                               87.8 mW        86.9 mW
Cell area                           13,577 um2     13,463 um2
=================================== ============== ==============

The tree bound and the smaller memory clock buffers did what they were for:
the drop passes, port skew is down to 13 registers, and both ports have their
buffers. Of the 486 setup misses, 469 are ``mreq_ready`` into the memory
request queue's output registers (down to -22.0 ps), whose select it is; the
worst single ones are ``bist_data`` and ``cfg_kind[7]`` into their registers
at the pins (-26.5 and -23.5 ps), and 6 remain at the token queue's data
register. Slew got worse at SS: 25 pins, the
worst a memory request queue register's data input behind a long wire
(0.575 ns), and hold cells driving long wires. Routing, drc and lvs stand
where 014c left them: the same strip at the east channel's west edge.

Own checks on 015d
------------------

Scan shift, reset from X, BIST and TAP (with the stuck SRAM model too), the
design figures, idle power and the own equivalence check pass on 015d's
partition and the top rebuilt on it (015dt, below); flat timing fails at both
corners (``make -k check-scan check-reset-x check-bist-netlist check-figures
check-flat-timing check-idle-power FINAL=1``; the fast corner run by hand,
since the check stops at the first failing corner).

::

   figures: SLVT share of logic cells               22.40 %  (partition), 17.39 % (top)
   figures: utilization of the core                 69.53 %
   figures: clk insertion at flops, mean           477.78 ps
   figures: clk insertion at flops, latest         538.54 ps
   figures: clk skew across flops                  102.74 ps
   figures: clk insertion at macros, mean          355.48 ps
   power: idle is 3.2% of full load, limit 15%, PASS
   flat: slow setup WNS -86.3 ps, hold WNS -6.7 ps   (u_partition4/u_opnd_queue.out_data[831] to opnd4_data[831]; wb4_data[214] into u_partition4's writeback register)
   flat: fast setup WNS 145.3 ps, hold WNS -35.4 ps  (wb4_data[183] into u_partition4/u_wb_port.g_entry[0].data[183])
   equivalence: issue_partition PASS
   equivalence: angolar_isu PASS

The own idle power check also ran on run 014c's layouts, which the last
record had left out: 3.2% of the workload (PASS).

Flat timing now fails worst on the cluster's writeback inputs into a
partition at the fast corner (run 014c: ``mem_ret_tag`` into the top's return
router, -27.2 ps). The cause was not traced in this run.

The top on 015d
---------------

The top was rebuilt on 015d's views (six threads) and checked by sign-off
(``--only power,ir,slack,electrical,clocks``, run 015dt). Its router left
1,615 violations and its finish step 1,491. Slew now passes at the top, and
only the bare port wires into the partitions remain under ``electrical``, as
the floorplan intends. Setup into the partitions misses by less than on
014c's views; the writeback hold misses of run 013a are back.

::

   top  fail setup/func/SS: -0.060557 ns, opnd2_ready to u_partition2/opnd_ready; 19 of 39432 endpoints miss, by 0.5874 ns in all
   top  fail min_period/func/SS: -0.027178 ns, u_partition0/clk; 6 of 6 endpoints miss
   top  fail hold/func/TT: -0.015535 ns, wb5_data[214] to u_partition5/wb_data[214]; 163 of 39536 endpoints miss
   top  fail hold/func/FF: -0.024679 ns, wb4_data[183] to u_partition4/wb_data[183]; 620 of 39536 endpoints miss, by 6.31 ns in all
   top  pass power (each issue_partition counts with the 86.87 mW of its own run)
   top  pass ir: VDD 1.80 %, VSS 1.70 % at the 2890 bump points

The run's ``clocks`` group did not finish: its two slow-corner audits (func
and shift) had run single-threaded for 1 h 52 min, writing their tables ever
more slowly (14.0 MB, 80 kB in the last 13 minutes), when the run was stopped
to land. So the top's clock checks were not measured on 015dt, and, since
the stopped run wrote no report, the own check of both levels' drop margin
did not run on 015d and 015dt. From the two drop logs by hand (not the
check): (0.435% + 1.80%) x 1.25 = 2.79% against 3%.
