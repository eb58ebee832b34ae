012 Views on extracted wires and the top's tree
===============================================

Run 011 left the top with hold misses of 78 ps into the partitions and flat
timing that placed the partitions' registers about 190 ps after the spine's.
This run found the cause in the partition's views, balanced the top's tree
to corrected views, and repaired ``scan_en`` after the partition's tree. It
also measured which power grids meet the partition's drop limit. Flow of
commits ``f4eeee5`` to ``ce5a88d``, as the table below gives for each trial.

Views timed without wires
-------------------------

``extract_parasitics`` hands its result to the timer only with
``-for_timing`` (or through ``write_spef`` and ``read_spef``). The views
step, the detailed-route report and the ECO report extracted without it, so
they timed the layout with no wires at all. In the views session the
partition's registers read a mean clock tree delay of 265.5 ps, against
453.9 ps from the final SPEF of the same layout (and 452.6 ps in the views
session of run 012a, which extracts for the timer). The Liberty views thus
promised a partition whose registers are clocked 190 ps earlier than they
are, the top's tree builder hung the partitions' clock pins to match, and
flat timing found the difference.

The tool's own log line is kept in ``tools/log_excerpts.rst``.

::

   report: mean register tree delay 265.5 ps over 20655 registers      (views session, run 011)
   report: mean register tree delay 452.6 ps over 20655 registers      (views session with -for_timing, run 012a)

All three stages now extract with ``-for_timing``. The views step also writes
the partition's mean register tree delay, and the top's tree stage adds
buffers on every branch that leaves a partition's clock path until the
spine's mean arrival meets the partitions' registers.

The first trial rebuilt the top on run 011's partition with corrected views.
The tree builder itself now hung the partitions' pins so that their registers
met the spine's (spine 836.3 ps, partitions' registers 851.1 ps), and one
buffer a branch on the three branches that leave the partitions' clock paths
took the spine to 865.6 ps. Hold was met at global route (+7.0 ps, against
-84.7 ps after the tree of run 011), and setup missed by 128 ps instead.
Three kinds of path missed:

- Chain links from a partition's ``scan_out`` to a spine flop's SI pin, which
  the flow timed at the func period (-175 ps after the tree). No flop captures SI with ``scan_en`` low, so setup through those
  pins is now false in func, with its proof in the constraints document.
- Input ports into clock gate enables (``op_valid`` to
  ``u_distributor.u_next_gate``, -122 ps), and ports straight into a
  partition (``opnd0_ready``, -110 ps), whose budgets count from the spine's
  mean arrival while the gates and the partition's first registers sit
  earlier or need more than the budget leaves.
- Partition outputs into spine registers (``u_partition5`` to
  ``u_distributor...space[4]``), now that the views give the partition's real
  clock-to-output delay.

The views had hidden all of these; they are budget questions between the
levels, not the tree's.

::

   report: spine registers at 836.3 ps, block registers at 851.1 ps, 3 branches leave the blocks' clock paths
   report: spine registers at 865.6 ps after 1 buffers a branch
   report: 8_global_route setup WNS -128.0 ps, TNS -3651.3 ps, hold WNS 7.0 ps

Power grid against routing
--------------------------

Run 011's grid met the drop limit but took routing room. ``make
grid-estimate`` redraws the grid of run 011's final partition from
``scripts/grids/`` and solves VDD over the M6 straps with the timer's default
activity (118 mW), and optionally routes globally over it from the tree
stage. It put run 011's grid at 0.50%, where sign-off measured 0.45%.

====================================== ========== ============== =================
Grid                                   Estimate   Pins over 0.4% Global route
====================================== ========== ============== =================
Run 011, M5 every 2.7 um               0.50%      95             42% of the die over
Run 010, M5 every 5.4 um               1.37%      21,183         36%
M5 every 4.05 um                       1.08%      11,193         not run
M5 every 5.4 um in the channels        1.26%      15,426         not run
No M5 within 4.5 um of channel edges   1.38%      7,885          40%
====================================== ========== ============== =================

The drop of the sparser grids is spread over the die, not held in a few
spots, because the M1 and M2 rails carry the current between straps. The
channels hold the most active cells (clock buffers and the crossbar), so
they need the dense straps most. Freeing the channel edges took global-route
overflow from 65,447 to 52,408 tracks, and M6, which carries the west lanes
over the SRAM columns, stayed at 16,793. The partition's routing is therefore
bound by the channels' SRAM pins, which fill every M4 track over 15 um of each
macro's edge, and by the M6 crossing, not by the grid alone. Run 011's grid
stays.

Slew after the tree
-------------------

Run 011's repair after the tree (``repair_design -case_ports``) left the
clock gates' SE pins unrepaired. Case analysis makes the ``scan_en`` and
``test_mode`` nets constant, so the timer gives them no slew, and Liberty sets
no slew limit on many pins, so repair saw nothing to do (730 pins over at SS,
1.81 ns, in the first trial). The tree stage now lifts the case analysis and
sets sign-off's 320 ps for that repair. On run 011's tree that took 31 SE pins
over the limit (worst 1.55 ns) to none (worst 292 ps) with 24 buffers, and in
the second trial the SE pins passed at both levels. What remained on the
partition were hold cells that drive long wires (310 pins, 0.57 ns), so the
global-route stage repairs slew after its hold repair and then hold again: the
first try without the second hold round left hold at -52.2 ps at global route,
the second at +17.5 ps.

Runs
----

Each trial ran the partition from the tree stage (four threads; the last one
eight) and the top from synthesis on the new views.

========================= ============ ============ ============ ============
Figure                    012a         012b         012c         Run 011
========================= ============ ============ ============ ============
Partition flow commit     f4eeee5      f9c6216      ce5a88d      c29c291
Partition global route    -213.8 ps    -168.6 ps    -174.0 ps    -84.7 ps
Partition overflow        47% of die   61,463       61,463       65,447
Router violations         25,348       25,509       25,247       11,998
Partition setup, sign-off -78.7 ps     -31.3 ps     -56.5 ps     -18.3 ps
Partition hold FF         -27.0 ps     -26.1 ps     -25.3 ps     -24.8 ps
Partition slew, SS        730, 1.81 ns 310, 0.57 ns 256, 0.43 ns 295, 1.86 ns
Top flow commit           f4eeee5      13a4fb2      not run      c29c291
Top router violations     1,600        1,640                     1,582
Top setup, sign-off       not run      -71.2 ps                  see 011
Top hold, sign-off        not run      FF -15.1 ps               SS -77.9 ps
Top slew, SS              not run      2, 0.36 ns                155, 0.85 ns
Flat slow, setup/hold     -93.7/-16.6  -74.8/+4.8                -147.3/-71.6
Flat fast, hold           not run      -34.9 ps                  not run
========================= ============ ============ ============ ============

The top's hold at the slow corner is met in 012b. The router stopped each
partition route after five rounds, judging that the layout would not close,
where run 011's ran 18 rounds in 45 minutes: the router's own count is not
comparable between them, and no partition route here is worth repairing.
Timing at the partition's sign-off improved from 012a to 012b with the repair
of the SE nets. The slew repair at global route (012c) took the partition's
slew misses from 310 to 256 pins and 0.43 ns, but setup fell back to -56.5 ps
(189 endpoints), and SE pins of plain flops lead the list again, since the
stage repairs with ``scan_en`` still under case analysis. 012c was judged on
the partition alone; the top was not rebuilt on it. Lifting the case analysis
for that repair too (commit ``7f01f87``) ended the partition's global route
with no SE pin over 320 ps, 80 other pins over (worst 511 ps), setup
-148.2 ps and hold +18.5 ps; that change was judged at global route only. On
the top it was only tried on a tree built for other views, where it added
6,768 buffers and left hold at -73.2 ps, so it stays with the partition
(commit ``cf1fcb0``). The top's remaining misses are
``opnd0_ready`` into ``u_partition0`` (-71.2 ps), the partition's own
register paths seen as its clock pin's minimum period (-26.3 ps), and hold at
the fast corner on writeback inputs that run straight into the partitions
(-15.1 ps, 129 endpoints).

::

   012b partition  setup/func/SS: -0.031278 ns, lret_data[150] to u_tokens.data_q[150]; 21 of 46289 endpoints miss
   012b partition  hold/func/FF: -0.026088 ns, ...data[84] to ...u_sram.u_ram/wd_in[84]; 811 of 46305 endpoints miss
   012b partition  slew/func/SS: 310 pins over; worst hold82575/Y 0.574 ns (at most 0.32)
   012b top        setup/func/SS: -0.071217 ns, opnd0_ready to u_partition0/opnd_ready; 23 of 39432 endpoints miss
   012b top        min_period/func/SS: -0.026286 ns, u_partition0/clk
   012b top        hold/func/FF: -0.015054 ns, wb5_data[217] to u_partition5/wb_data[217]; 129 of 39536 endpoints miss
   012b top        slew/func/SS: 2 pins over; worst hold67455/A 0.3632 ns (at most 0.32)
   flat, 012b      slow setup WNS -74.8 ps, hold WNS 4.8 ps; fast setup WNS 119.4 ps, hold WNS -34.9 ps

Checks
------

Sign-off ran in part on run 012: slack and electrical on both levels. The
top's run with routing and lvs (``-j 3``) was killed by the kernel when its
process reached 46 GB, and lvs alone (``-j 1``) again at 49 GB after 25
minutes: with the six partitions now in place in the GDS, the cluster's lvs
does not fit in the machine's 48 GB. Run 011's whole run had stopped its lvs
at the misplaced copies, before tracing. The routing check of the partition's
012b layout failed on the router's violations as in run 011.

::

   [88347.587070] Out of memory: Killed process 22464 (python3) total-vm:53690212kB, anon-rss:49003292kB

drc, the timing audit, power, ir and the function checks were not run on run
012's layouts; their figures are run 011's. The equivalence of both routed
netlists of 012b with the RTL was proven (exit 0 at both levels), after the
copy of the top's netlist was changed to keep the partitions' scan pins, which the RTL now stitches: with the old copy the spine
flop after ``u_partition5`` had an undriven SI net, and the proof was
rejected. Flat timing ran at both corners on 012b, the other own checks did
not run on run 012.
