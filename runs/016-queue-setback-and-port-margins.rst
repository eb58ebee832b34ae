016 Token queues set back, pins off the straps, margins on the outer ports
==========================================================================

Run 015d left the partition with 3,131 router markers in one strip along the
east channel's west edge, from the top SRAM row to the die's north edge. Run
015 had concluded that both lane channels were at capacity. This run found
the strip's cause in the north token queue beside it, not in the channels,
and took the partition to a clean route in two kept steps.

Trials at global route
----------------------

All trials start from 015d's synthesis (commit ``b2b69db``) and run to global
route on three or four threads. Overflow is the first global route's total
over adjusted capacity. The estimate is the router's own forecast of a first
detailed route, made on a copy of the global routes (about five minutes). The
trials' scripts were not kept.

===== ================================================== ========== ========== =========== ========
Trial Change from 015d                                   Overflow   Estimate   Setup       Instances
===== ================================================== ========== ========== =========== ========
016a  none (015d again, the same figures)                16,379     85,222     -124.1 ps   100,520
016b  no repair inside global placement                  17,717     not run    -129.7 ps   102,993
016c  setup repair that spends less area                 18,661     not run    -107.6 ps   105,544
016d  016b and 016c                                      19,125     not run    -80.4 ps    102,200
016e  clock tree skew bound of 30 ps                     16,909     not run    -181.9 ps   105,088
016f  SRAM columns 1 and 3 turned over (MX), on track    12,098     92,116     -123.4 ps   103,507
016g  SRAM columns 0 and 2 turned over (R180), on track  18,253     not run    -105.6 ps   105,917
016h  016f, token queues 8.64 um back from the channel   9,132      78,075     -152.2 ps   103,041
016i  op buffer in the south band                        see below  not run    -203.9 ps   105,617
016j  token queues 8.64 um back from the channel         7,256      68,504     -109.7 ps   101,904
016k  placement density 0.48                             see below  145,101    -233.9 ps   105,357
016m  token queues 12.96 um back from the channel        1,978      52,122     -160.5 ps   101,022
===== ================================================== ========== ========== =========== ========

- Fewer repair cells did not help. 016b left global placement with 57,236
  cells instead of 77,303, but setup repair after the tree put them back, and
  overflow rose. The 20,503 repair buffers of global placement stand mostly in
  the channels, 6,266 of them on the write data nets into the SRAMs.
- A skew bound (016e) added cells: hold cells at the tree stage went from
  4,433 to 4,533.
- 015's turned-over SRAMs lost pin access because the pins then lie half a
  track pitch off the M4 tracks. Lifted by 24 nm, every pin has an access point
  (016f, no ``DRT-0073``), but the router did worse than on 015d (72,506 and
  54,600 violations in its first two iterations, against 62,259 and 31,439),
  and the worst place stayed beside column 2's read data pins.
- 016i and 016k ended with gcell edges short of free tracks (4 and 236), and
  33,114 and 33,291 tracks over 115%.
- A partial placement blockage of 4 um at 40% beside every SRAM pin edge
  (016l) met the taps in the rows, and as a soft blockage it cost 80 ps of
  setup after the tree (TNS -54,392 ps); it was stopped there.

The worst place of 015d, (135.7, 196.1) um, lies where the wires that turn
from the east channel into the north band run up along the channel's west
edge. The north token queue of column 2 stood flush with the SRAM's pin edge,
so its 208 pins continued that edge's wall of pins from the SRAM's top to the
die's north edge. Set back by 8.64 um (016j), the queue leaves a pocket of
rows beside the mouth, and the global routes lose more than half their
overflow. At 12.96 um (016m) overflow falls further, but setup after global
route lost 51 ps, and the east queue of the east channel then meets the op
buffer at 17.28 um. The partition keeps 8.64 um (commit ``46b61d6``).

Run 016p: the kept setback
--------------------------

Commit ``f94b87a`` (the setback, and one timing repair round in the ECO stage)
on eight threads, to GDS and a whole recorded sign-off. The router stopped
after 357 s with 844 violations, 539 of them end-of-line keep-outs at edge
pins beside the M6 straps and at inner-edge pins beside the op buffer's M4
supply shapes. The ECO round added 26 hold cells and resized 133 cells; its
route left 809 violations, and the router's finish step 24.

Its whole sign-off run was stopped after about an hour, once run 016q was
ready, so it has no report and no record. By then 16 groups had passed, and
every electrical item passed (the group failed only on its pending row, which
no longer had a miss to hold). These had not passed:

::

   OPEN  slack  setup/func/SS: -0.003339 ns, mreq_ready to
                u_mreq_queue.out_data[746]$_DFFE_PP_/D; 29 of 46289 endpoints miss
   OPEN  lvs    10 shorts: VDD to bist_fail[14] to bist_fail[15] to lret_data[117],
                VSS to bist_fail[5] to lret_data[198] to lret_data[204], ...
   FAIL  ir     drop/VDD: 0.516 % (at most 0.5), 3.61 mV at memory_clock_buf_31

Hold was met at every corner (+0.1 ps at FF). drc, routing, clocks and
mutants had not finished. The top, rebuilt on these views, missed hold on
the writeback inputs into the partitions (-25.4 ps) and setup on the operand
outputs (-40.5 ps) and on ``opnd_ready`` (-53.1 ps at global route). Every
one of these ports goes straight from a cluster port to a partition pin, and
at the cluster it is timed from a spine register, on another branch of the
tree than the partition's registers, with 5% derates on both. A trial that
delayed the spine's registers by 48 ps turned the hold misses over to the
operand outputs (-43.2 ps) and made ``opnd_ready`` worse (-102.1 ps), so the
misses are the derates' window and not an offset of the tree.

Run 016q: pins off the straps, margins on the outer ports
---------------------------------------------------------

Commit ``cb38099``: the edge pins keep 0.13 um clear of every M6 strap pair
and leave the op buffer's span of the inner edge free (commit ``db90084``),
and the outer ports keep 40 ps of their budget in hand at both ends (360 ps
maximum, -40 ps minimum). Eight threads, to GDS and a whole recorded
sign-off.

The router closed the route for the first time: 56,402 violations after its
first iteration, 0 after its sixteenth (1,904 s). The ECO round added 63 hold
cells and 12 buffers and resized 30 cells; its route left 282 violations and
the finish step none. Setup came out worse than in 016p on the inner-edge
inputs: -81.1 ps at detailed route and
-67.0 ps after the ECO round, from ``lret_data`` into the token queue's data
register and from ``mreq_ready`` into the memory request queue's output
registers.

===================== ============ ============
Figure                016p         016q
===================== ============ ============
Global route overflow 7,256        7,068
Router, end of route  844          0
After the ECO stage   24           0
Setup at the ECO      -5.0 ps      -67.0 ps
Hold at the ECO       +4.8 ps      +5.0 ps
Instances             101,941      102,144
===================== ============ ============

The whole recorded sign-off run of 016q (commit ``cb38099``, ``-j 8``)
passes 20 groups. Against run 015d the route is nearly clean:

=============== ============================== ===============================
Group           015d                           016q
=============== ============================== ===============================
routing         3,575 rule items               2 shorts
drc             409 markers                    4 markers
lvs             341 shorts                     1 short
slack, setup    -26.5 ps, 486 endpoints        -61.2 ps, 922 endpoints
slack, hold     -7.2 ps at FF                  met
electrical      25 pins over at SS             9 pins over at SS (0.399 ns)
ir              0.435% VSS, 0.381% VDD         0.542% VSS, 0.542% VDD
=============== ============================== ===============================

::

   OPEN  routing  shorts: 2 shorts: VDD to lret_data[289] on M4 at 205.272 272.421 um,
                  VDD to lret_data[104] on M4 at 205.272 239.487 um
   OPEN  drc      rule/M4.AUX.3: 2 of 'M4 may not bend' at (205.23, 239.48) ...
                  rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (205.27, 238.92) ...
   OPEN  lvs      shorts: 1 shorts: VDD to lret_data[104] to lret_data[289]
   FAIL  ir       drop/VDD: 0.54157 % (at most 0.5), 3.79 mV at rebuffer29301 (88.506, 242.19)

Every rule marker and short left is at the two inner-edge pins just outside
the gap beside the op buffer (239.8 to 272.1 um), at its two ends, where
the grid's M4 via pads at x 205.26 um reach past the gap (one at 272.43 um).
The drop rose with the denser north band, at repair buffers above the west
channel's mouth.

The top rebuilt on 016q's views
-------------------------------

The first rebuild kept a repair buffer on ``opnd4_data[776]`` 34 um off the
partition pin, in the channel above partition 4, from timing-driven global
placement, which ran before the flow kept these nets bare: 1.9 ns of setup
miss and 984 router violations. The flow now keeps them bare from the start
of global placement (commit ``e31326c``), and the top was built again by
make at that commit (four threads). The partition's stages of that commit
give byte-identical databases to 016q's.

With the outer ports' margin the writeback inputs meet hold at the top.
``signoff --only power,ir,slack,electrical`` on 016qt:

===================================== ========================= =========================
Figure                                015dt                     016qt
===================================== ========================= =========================
Setup at SS                           -60.6 ps, opnd2_ready     -68.8 ps, opnd2_ready
Partition clock pins, minimum period  -27.2 ps                  -41.3 ps
Hold at FF                            -24.7 ps, 620 endpoints   -16.1 ps, 63 endpoints
Hold on the writeback inputs          -24.7 ps                  met
Router markers after the finish step  1,491                     257
===================================== ========================= =========================

The hold misses left are ``op_data`` inputs into the op distributor's head
register, a spine path. Setup into the partitions' ``opnd_ready`` is no
better, since the partition does not meet its tighter budget there: its own
run misses setup on 922 endpoints. Flat timing of the top with the six
partitions gives -50.5 ps setup and +8.5 ps hold at the slow corner, +165.4 ps
and +1.5 ps at the fast one (015d and 015dt: -86.3 ps and -35.4 ps).

The top's power passes, and its drop from the bump pads is 1.82% on VDD and
1.71% on VSS at 565.9 mW (limit 1.9%). The own drop margin script, given
016q's report and this run's, gives 0.542% + 1.819% = 2.361%, or 2.951% at
1.25 times the power, within 3%; the partition's own share is over its 0.5%.

The own checks pass on 016q and 016qt: scan shift through every chain, reset
from X, BIST and TAP on the top's final netlist with a good and a stuck SRAM,
equivalence of both routed netlists, idle power (3.1%) and the design
figures (SLVT 20.7% and 16.5%, channels 8.64 um).

Not run or not finished
-----------------------

- 016p's whole sign-off run was stopped after about an hour (above).
- The top's clock checks and a recorded run of the top on 016q's views.
- The partition's own setup (-61.2 ps), slew (9 pins), drop (0.542%) and the
  two pins beside the op buffer stay open; a wider pin gap there is the next
  change.
- A first rebuild of the top on 016q's views was made with views written from
  the placed partition, after a make call for the bump pads found the
  placement stage's script changed and rewrote the views from the newest
  database. A ``signoff --only`` run on that top was discarded. The views
  were written again from the final database, and the top was built again
  by make and checked.
