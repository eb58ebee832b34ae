014 Early memory clock and a longer route
=========================================

Run 013 left the partition with 4,485 to 7,430 router violations on the
present floorplan, setup at -123 ps and hold at -22 to -25 ps on the SRAM
write data inputs at the fast corner. This run gave the memories an early
clock branch, as the plan asks, and let the router run until it closes or
9,000 s have passed. Trial 014a took 013d's placement (commit ``99288f2``,
whose stages up to detailed placement are unchanged at commit ``8b33390``)
from the tree stage on, with twelve threads.

Early memory clock
------------------

At the fast corner the tree builder had balanced the 34 memory clock pins to
the registers (285 to 311 ps against a mean of 302 ps in 013e), while the
write queue registers that launch the SRAM write data came as early as 250 ps.
Each of the 4,096 write data pins then needed a delay cell, and trial 013e
carried 7,608 hold cells, 1,858 of them right at SRAM write data pins, in the
two channels.

::

   013e  hold/FF: u_regfile.g_bank[0].u_bank.g_entry[0].data[189] (clock 250.1 ps) to ...u_sram.u_ram/wd_in[189] (clock 307.0 ps): -17.0 ps, behind hold49728 (BUFx3)

``flow/memory_clock.tcl`` now moves every memory clock pin onto a buffer of
its own after the tree is built (see the floorplan document, section
"Partition clock tree"). A first version fed that buffer from the pin's own
branch, at the nearest ancestor early enough. It left leads of -34 to +72 ps,
because the builder's macro branch runs 100 um and more from the pins, and a
buffer there with the wire to the pin cost up to 96 ps. The kept version looks
for the tree net whose driver stands within 25 um of the pin.

::

   report: registers' mean early clock arrival 269.5 ps, memory clock pins wanted by 209.5 ps
   report: memory clock round 2 moved 14 pins to earlier nets
   report: 34 memory clock pins on branches of their own, 37 tree buffers taken out, least lead 53.4 ps against 60.0 wanted

After the tree stage's repair no hold cell drove a memory input (3,018 hold
cells in all, 1,482 at register D pins and 1,055 at scan inputs).

=========================== ============== ==============
From 013d's placement       013d           014a
=========================== ============== ==============
Cells after the tree        100,141        97,500
Hold cells after the tree   5,273          3,018
Setup at global route       -326.3 ps      -182.9 ps
TNS at global route         -57,071 ps     -19,638 ps
Congestion, first route     18,660         25,447
Cells after global route    104,215        104,235
=========================== ============== ==============

The early clock costs setup at the memory inputs, since the address paths
(from the operand read pointers through the bank schedule, 13 cells) had the
least slack there (-32 ps in 013e), and the tree stage's setup repair added
3,907 buffers where 013d's added 2,447. That is where the first global route
found more congestion. The global-route stage still inserts 5,437 hold cells,
most at the memory request queue's output register, whose select
(``mreq_ready``) is also its worst setup path.

014a went through the router (below) and sign-off's timing, slew, power,
drop and routing checks (``--only``, stopped before ``clocks`` finished). The
SRAM write data inputs no longer miss hold, and setup is half of 013d's.

::

   014a  FAIL  parasitics   fail pending/*: nothing fails under the pending row issue_partition:parasitics: remove the row
   014a  OPEN  slack        fail setup/func/SS: -0.061485 ns, lret_data[77] to u_tokens.data_q[77]$_DFF_P_/D; 551 of 46289 endpoints miss, by 4.576 ns in all
                            fail output_setup/func/SS: -0.052885 ns, u_mreq_queue.out_data[599]$_DFFE_PP_/QN to mreq_data[87]; 10 of 2702 endpoints miss
                            fail hold/func/FF: -0.022563 ns, u_opnd_queue.g_entry[0].g_slot[2].value[69]$_DFF_P_/QN to u_opnd_queue.out_data[1093]$_DFFE_PP_/D; 78 of 46305 endpoints miss
   014a  OPEN  electrical   fail slew/func/SS: 21 pins over; worst _066782_/Y 0.4307 ns (at most 0.32)
   014a  FAIL  ir           fail pending/*: nothing fails under the pending row issue_partition:ir: remove the row (VDD 0.39%, VSS 0.50%)

=================================== ============== ==============
Sign-off, same placement            013d           014a
=================================== ============== ==============
Setup at SS                         -123.4 ps      -61.5 ps
Endpoints missing setup             1,104          551
Hold at FF                          -24.9 ps       -22.6 ps
Endpoints missing hold at FF        360            78
Where hold misses                   SRAM wd_in     queue outputs
Slew, pins over at SS               39             21
Router violations                   7,430          4,651
=================================== ============== ==============

Cell padding, trial 014b
------------------------

Both the global router and the router ask for more room at the crowded
places. Trial 014b padded every cell by one site on either side in global
placement, from 013d's floorplan with the early memory clock. Setup at global
route improved to -117.7 ps, but the padded cells left the channels for the
south band, where the first global route found the demand at 198% near
(36.5, 36.5) um, and congestion rose to 41,286. Not kept.

::

   014b  [WARNING GRT-9012] 36% of the die asks for more than detailed routing can fill, up to 198% near (36.5, 36.5) um

A longer route
--------------

The router of 013e stopped at its 2,700 s bound, not of its own accord, and
asked for 8,755 s more:

::

   [INFO DRT-9984] Why: the count falls too slowly to reach 0 in the time that is left (7108, 6060 and 4469 after the last starts; at this pace 8755 s more are wanted).

The partition's bound is now 9,000 s. The router of 014a rested on its own
after 2,398 s all the same, since at its pace it would have needed over
14,000 s, and left 4,651 violations. Its worst places lay at the north mouth
of the east channel, between the top SRAM of column 2 and the token queue
register file that stood inside the channel.

::

   014a  [WARNING DRT-9976] 4 start(s) in a row left 4651 violations or more, and the router rests. Until the layout, its rules, the effort or -or_seed change, or -droute_time_limit gives over 14098 s, ...
   014a    67 at ( 135.30 240.80 ) - ( 136.73 241.96 ): more nets than tracks

Token queues over the SRAM columns, trial 014c
----------------------------------------------

The four register files at each end of the bank array stood inside the two
channels, two at each mouth, and left 15.7 um of each 32.4 um mouth for the
wires between the channel and the band. Trial 014c (commit ``d027cd3``, from
synthesis, eight threads) stands each of them over the end of the SRAM column
beside its channel, pins at the channel's edge. The tree stage's memory branch
also had to widen its search on this placement, since a pin that came out
short asked for a net earlier than any near it (commit ``3af3dd8``); its least
lead was 29 ps, at the token queue register files, against 53 ps in 014a.

=================================== ============== ============== ==============
Partition                           013d           014a           014c
=================================== ============== ============== ==============
Congestion, first global route      18,660         25,447         16,981
Tracks over after the repairs       not kept       20,779         15,647
Setup at global route               -326.3 ps      -182.9 ps      -105.9 ps
Cells after global route            104,215        104,235        102,553
Router violations                   7,430          4,651          2,948
Router's wall time                  2,700 s bound  2,398 s        1,752 s
=================================== ============== ============== ==============

The router of 014c rested after 1,752 s, as the count fell too slowly
(3,244 to 2,948 in 16 passes). Its worst places moved to the corner of the
north-east register file (134 to 136 um, 269 to 273 um) and the strip above
it to the die's edge, where the east lanes' operand and writeback wires turn
west into the north band and the register file now stands in their way, and
to the east channel beside the lower pins of the top SRAM row (135 to 140 um,
196 to 199 um).

::

   014c  [INFO DRT-9984] Why: the count falls too slowly to reach 0 (3244 to 2948 in 16 passes).
   014c    70 at ( 134.05 269.31 ) - ( 135.42 270.74 ): more nets than tracks
   014c    69 at ( 135.40 197.45 ) - ( 136.71 198.72 ): more nets than tracks

Recorded run, trial 014c
------------------------

014c was signed off whole with ``--record`` (``-j 8``, 84 minutes), and its
figures replace run 013a's partition row in ``runs/signoff.csv``. It ended
``SIGNOFF FAIL``: 19 checks pass, ``parasitics`` fails only because its
pending row was still there (no net is open any more, and the row is gone),
and ``routing``, ``drc``, ``lvs``, ``slack``, ``clocks``, ``electrical`` and
``ir`` are open.

::

   OPEN  slack        fail setup/func/SS: -0.043581 ns, lret_data[8] to u_tokens.data_q[8]$_DFF_P_/D; 621 of 46289 endpoints miss, by 7.353 ns in all
                      fail output_setup/func/SS: -0.024749 ns, u_mreq_queue.out_data[794]$_DFFE_PP_/QN to mreq_data[282]; 1 of 2702 endpoints miss
                      fail hold/func/FF: -0.011622 ns, u_opnd_queue.g_entry[0].g_slot[1].value[322]$_DFF_P_/QN to u_opnd_queue.out_data[834]$_DFFE_PP_/D; 9 of 46305 endpoints miss
   OPEN  ir           fail drop/VSS: 0.52857 % (at most 0.5), 3.7 mV at memory_clock_buf_29 (165.294, 267.84)
   OPEN  clocks       fail port_skew/func/SS/clk: 0.13288 ns (at most 0.04545), u_opnd_queue.out_meta[2]$_DFFE_PP_/CLK at 0.5829, mean 0.4501; 126 of 4394 port registers over
   OPEN  lvs          fail shorts: 299 shorts: VDD to lret_data[112] to lret_data[116] to lret_data[119], VSS to lret_data[115] ...
   OPEN  electrical   fail slew/func/SS: 8 pins over; worst output35405/A 0.3652 ns (at most 0.32)
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_park[4], cfg_park[6]
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL issue_partition (not signed off): 19 passed; failed: parasitics; open: routing, ir, drc, lvs, slack, clocks, electrical

=================================== ============== ==============
Partition, whole sign-off           013a           014c
=================================== ============== ==============
Setup at SS                         -10.8 ps       -43.6 ps
Hold at FF                          -22.4 ps       -11.6 ps
Endpoints missing hold              659            9
Slew, pins over at SS               27             8
Routing rule items, open nets       24,290, 2      3,303, 0
DRC markers                         1,596          416
LVS shorts                          1,435          299
Drop, worst rail                    0.521% VSS     0.529% VSS
Power                               91.7 mW        87.8 mW
Cell area                           13,863 um2     13,577 um2
=================================== ============== ==============

The drop now peaks at a memory clock buffer (a BUFx12f) beside the north-east
token queue register file, where two such buffers drive its two clock pins at
the full clock rate. Port skew fails for the first time: the operand queue's
output registers stand up to 133 ps after the mean at SS. Neither was seen
before the early memory branch and the moved register files, and both are
open. The shorts of lvs are where the route is unfinished, and the drc
markers lie there and at the inner-edge pins near (205.3, 240) um.

The top on 014c
---------------

The top was rebuilt on 014c's views (four threads) and timed by sign-off
(``--only power,ir,slack,electrical``). Hold at FF on the writeback inputs
into the partitions no longer misses; setup into the partitions does, by more
than in 013a, and the partitions' clock pins miss their minimum period by
32.6 ps, which follows the partition's own setup miss.

::

   top  fail setup/func/SS: -0.12742 ns, opnd2_ready to u_partition2/opnd_ready; 26 of 39432 endpoints miss, by 0.8597 ns in all
   top  fail min_period/func/SS: -0.032569 ns, u_partition0/clk; 6 of 6 endpoints miss
   top  fail hold/func/FF: -0.011787 ns, mem_ret_tag[6] to u_return_router.return_target[3]$_SDFF_PP0_/D; 2 of 39536 endpoints miss

The top's drop was also measured on 014c (``--only power,ir``). It passes,
and so does the own check of both levels' drop at 1.25 times the workload,
which failed on 013a (3.028%). The top's ``ir`` row is removed, as is the own
check's.

::

   top  ir VDD 1.82 % at 568.09 mW; VSS 1.73 %
   ir: 0.529% + 1.824% = 2.353% at the workload's power
   ir: 2.941% at 1.25 times that power (scaled, not simulated), limit 3%, PASS

The top's lvs
-------------

The top's lvs was tried again alone (``--only lvs -j 4``) on run 013a's
layout with the same version of ``signoff`` (1.6d). Its process held 5 GB for
22 minutes and then grew to 37 GB within two minutes, when it was stopped with
5 GB of the machine left. The row in ``signoff/pending`` stays.

Own checks on 014c
------------------

Scan shift, reset from X, BIST and TAP (with the stuck SRAM model too) and
the design figures pass on 014c's partition and the top rebuilt on it
(``make -k check-scan check-reset-x check-bist-netlist check-figures
check-flat-timing FINAL=1``). The partition's registers now spread over
174 ps of insertion at SS (mean 485.3 ps, latest 624.0 ps), and its memories
stand 146 ps ahead of that mean at SS (339.7 ps), which is where the port
skew of sign-off comes from. Flat timing fails at both corners; the fast
corner was run by hand, since the check stops at the first failing corner.

::

   figures: clk insertion at flops, mean           485.27 ps
   figures: clk skew across flops                  174.10 ps
   figures: clk insertion at macros, mean          339.67 ps
   flat: slow setup WNS -75.0 ps, hold WNS -10.1 ps      (opnd2_ready to u_partition2/u_opnd_queue.out_meta[1])
   flat: fast setup WNS 169.3 ps, hold WNS -27.2 ps      (mem_ret_tag[6] to u_return_router.return_target[3])

Not run
-------

The own equivalence check proves both routed netlists (014c and the top on
it) equal to the RTL. The own idle power check was not run on 014c's layouts,
and the top was not signed off whole or recorded on them, so their latest
figures are run 013a's. Trials 014a and 014b used placements built at four
and three threads, and 014a's tree and route twelve threads, so a clean
rebuild at another thread count will differ in detail.
