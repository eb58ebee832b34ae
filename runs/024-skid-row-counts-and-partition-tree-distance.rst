024 Writeback skid row counts, the memory port's ready pin, a wider clock tree distance
=========================================================================================

024p is the partition on the RTL of commit ``8df34f5`` (the writeback skid
counts each bank queue's rows itself) with the flow of commit ``a9b0404``,
at eight threads; 024t is the top on 024p's final views at six threads.
Trials 024a to 024d ran on the way. 024p was signed off whole with
``--record`` (eight jobs); 024t was laid out to GDS but not signed off,
since there was no time left for its run of about 1 hour 47 minutes.

Trials
------

=====  ===================================================  ===============  ==========================
Trial  Change against the one before                         Detailed route   Router violations
=====  ===================================================  ===============  ==========================
024a   ``8df34f5``; one delay buffer ahead of the operand      -81.2 ps         not kept
       queue's output gate at the clock tree stage
024b   that buffer out; ``mreq_ready`` and ``mreq_valid``      -94.3 ps         4,049
       at the middle of the memory pin span (``c6c7e8e``)
024c   tree skew bound 25 ps instead of 40                     not run          not run
024d   tree buffer distance 100 um instead of 70               -66.1 ps         928
=====  ===================================================  ===============  ==========================

024a: at detailed route the request queue's output register sat at its
tree's mean (560.6 ps against 554.1 ps), so a delay buffer there had no
cause; the operand queue's buffer pushed its register 32 ps past the mean,
and hold repair then put delay cells on the ``opnd_ready`` tree (-69.9 ps).
The mechanism was taken out and is not in the tree. The pin placer had put
``mreq_ready`` at 218.9 um, 76 um from the middle of the memory port's pin
span (021p: 153.9 um).

024b: with the pin at 144.5 um, ``mreq_ready`` into the output register
read -62.3 ps, but the tree came 35 ps later (latency 552 to 572 ps, 2,446
buffers in 19 levels; the tree builder reported that it could not keep the
70 um bound, cells up to 111 um apart), global route left 18,856
overflowing edges and the bounded route 4,049 violations. Its ECO stage was
stopped: its three rounds were undone.

024c: the tree's own skew was already 19.3 ps, under the new bound, and the
clock tree stage gave the same figures to the last digit; stopped.

024d: at 100 um the builder kept the bound: 2,180 buffers in 17 levels,
latency 502 to 526 ps, clock tree stage -0.3 ps, global route -139.8 ps
with 15,655 overflowing edges (021p: 6,202), detailed route -66.1 ps, TNS
-5.7 ns. 024p, at eight threads, gave the same figures.

024p
----

Stages::

   floorplan: outline 205.632 x 285.120 um, utilization 62.5%
   report: 6_detail_place setup WNS -9.9 ps, TNS -9.9 ps, hold WNS 8.0 ps
   report: 7_cts setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 4.9 ps
   report: 8_global_route setup WNS -139.8 ps, TNS -46524.7 ps, hold WNS -9.9 ps
   report: 9_detail_route setup WNS -66.1 ps, TNS -5696.5 ps, hold WNS 2.4 ps
   report: 10_eco setup WNS -43.7 ps, TNS -2555.3 ps, hold WNS 0.3 ps

The ECO stage's repair rounds 2 and 3 were kept (-14.6 ps at the repair's
own extraction). Hold mending and marker mending then rerouted nets: marker
mending went from 112 nets in markers to 258 left, and the stage ended at
-43.7 ps (``op_data[31]`` into ``u_intake.arrival_data[31]``, the next
ends at -19.6 ps and ``mreq_ready`` at -19.4 ps). The congestion map
(``doc/images/issue_partition_congestion_024p.png``) shows the west
channel much fuller than in 021p, at its north and south ends and beside
the middle macros; the markers that sign-off found lie at x 75 to 86 um, y
230 to 285 um, at the north end of that channel.

CI's routed gate on this route (``make check-routed-issue_partition``)::

   routed: issue_partition 928 markers in build/issue_partition/reports/9_route_drc.rpt
   routed: issue_partition slow setup WNS -66.1 ps, hold WNS 2.4 ps
   routed: issue_partition fast setup WNS 104.7 ps, hold WNS -33.2 ps

CI's top, replayed on 024p's placement views at six threads (CI runs eight)
with the route bounded to eight iterations::

   routed: angolar_isu markers PASS, 0 markers
   routed: angolar_isu slow setup WNS -112.7 ps, hold WNS -32.6 ps
   routed: angolar_isu fast setup WNS 149.0 ps, hold WNS -36.2 ps

The worst ends are the writeback warp, register and row inputs into the
partitions (``wb1_warp[0]``), which the new skid decodes into
``bank_wanted``, and which the placement views time before the
partition's clock tree and repair. The gate rows hold these figures.

Sign-off of 024p, whole, ``--record``, eight jobs, 56 minutes::

   SIGNOFF FAIL issue_partition (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The items that failed::

   FAIL  lvs          5 of 7 items passed
         fail shorts: 90 shorts: net19790 to wb_data[4], net1633 to net36817, ...
         fail opens: 1 of 100351 nets open: net837 (rebuffer838/A on M1 at 76.644 284.346 um does not reach rebuffer837/Y)
   FAIL  parasitics   0 of 3 items passed (net837)
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst bist_fail[16]$_DFF_P_/D 0.3501 ns (at most 0.32), rebuffer3054/A 0.3213 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.032863 ns, op_data[31] to u_intake.arrival_data[31]$_DFF_P_/D; 352 of 48483 endpoints miss, by 1.714 ns in all
         fail hold/func/FF: -0.002847 ns, u_select.g_warp[7].pending_bits[34]$_DFF_P_/QN to u_regfile.g_bank[2].u_bank.g_entry[0].tag[1]$_DFF_P_/SI
   FAIL  routing      3 of 24 items passed (net837 open, corner spacing, cut spacing)
   FAIL  drc          3 of 6 items passed (M4.S.2, M6.S.2, V5.S.1-2-3 near x 75 to 86 um, y 233 to 273 um)

Passed: placement, size, design, structure, grid, crossings, equivalence,
rtl, coverage, corners, bench (15 of 15), macros, gatesim (24 of 24),
power, ir, mutants. The hold item falls under the row of the partition's
slack, whose reason speaks of setup only; the run was started before that
was known.

024t
----

The top on 024p's final views, at six threads::

   report: 7_cts setup WNS -45.8 ps, TNS -2383.0 ps, hold WNS 2.0 ps
   report: 8_global_route setup WNS -146.7 ps, TNS -36187.9 ps, hold WNS 6.7 ps
   report: 9_detail_route setup WNS -91.5 ps, TNS -14944.8 ps, hold WNS 7.0 ps
   report: block clock pins before the trim at SS: u_partition0 416.3, u_partition1 410.5, u_partition2 413.8, u_partition3 411.2, u_partition4 418.1, u_partition5 418.3 ps
   report: 10_eco setup WNS -24.7 ps, TNS -415.4 ps, hold WNS 9.6 ps
   report: finish_route left 0 markers

Not signed off, and flat timing was not run on it.

Against the bar
---------------

The bar was no figure worse than 022p / 022t. 024p's sign-off setup is
-32.9 ps against -20.5 ps (the request queue's ready paths alone, -19.4 ps
at the ECO stage, are better than 022p's -20.5 ps), and 024p fails lvs,
routing, drc, parasitics and slew, which 022p passed. 024t's ECO stage reads
-24.7 ps against 022t's -21.8 ps. The bar is not met.
