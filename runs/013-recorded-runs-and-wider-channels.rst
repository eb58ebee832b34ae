013 Recorded whole runs and wider channels
==========================================

Run 012 left no recorded whole run of the top, and the partition's route
stopped after five rounds with some 25,000 violations. This run rebuilt both
levels from a clean build folder with the flow of commit ``7c362da`` and ran
``signoff`` on both with ``--record`` (trial 013a: the partition whole, the
top with every check but lvs, whose whole run the kernel killed), and then
changed the partition's floorplan until global routing and the router came
down by a factor of three (trials 013b to 013e), and tried a hold pad at the
memories (013f). On eight threads the partition took 21 minutes from
synthesis to its views and the top 12 minutes.

Whole runs, trial 013a
----------------------

Both levels were built from synthesis with the flow of commit ``7c362da``
and signed off with ``signoff run ... --record``, the partition first
(whole, ``-j 6``), since the top reads its report. The top's whole run was
killed by the kernel, and its recorded run leaves lvs out (below).

The partition's run ended ``SIGNOFF FAIL``: 19 checks passed, ``slack``,
``electrical``, ``routing``, ``drc`` and ``lvs`` are open, and three checks
failed that have no pending row yet: ``ir``, ``parasitics`` and ``clocks``.
All three now have their rows.

::

   FAIL  ir           fail drop/VSS: 0.52143 % (at most 0.5), 3.65 mV at _076913_ (47.52, 251.1)
   FAIL  parasitics   fail SS: 2 of 102860 loaded nets have no or partial parasitics (unrouted or open?): net1918, net43901
   FAIL  clocks       fail slew/func/TT: 60.387 ps (at most 60), u_regfile.g_bank[2]...u_sram.data_q$_DFF_P_/CLK; 1 of 20655 pins over
   OPEN  slack        fail setup/func/SS: -0.010835 ns, mreq_ready to u_mreq_queue.out_data[714]$_DFFE_PP_/D; 104 of 46289 endpoints miss
                      fail hold/func/FF: -0.022407 ns, ...g_entry[0].data[170]$_DFF_P_/QN to ...u_sram.u_ram/wd_in[170]; 659 of 46305 endpoints miss
   OPEN  electrical   fail slew/func/SS: 27 pins over; worst rebuffer26273/A 0.4494 ns (at most 0.32)
   OPEN  lvs          fail shorts: 1435 shorts; fail opens: 2 of 102864 nets open
   PASS  mutants      26 of 30 and 16 of 20 in control, the survivors listed in the verification document

The drop on VSS (0.521%) is new: run 011's layout, on the same grid, dropped
0.45% on VDD and 0.39% on VSS; this placement puts a hot spot at the north
end of the west channel. The two open nets are where the router left the
layout unfinished. Setup inside the partition is the best of any run
(-10.8 ps, against -18.3 ps in run 011), and the fast corner's hold misses
stay at the SRAM write data inputs (-22.4 ps).

The top's run is described in the section "The top's run" below.

Channels and SRAM gaps
----------------------

Run 012's congestion lay in the two channels, whose SRAM pins take every M4
track along 15 um of each macro edge. The router's worst places were the
0.72 um gaps between stacked SRAMs at the channel edges ("more nets than
tracks" at (35.2, 47.4) and (0.05, 47.5) um). The outline is fixed, so the
channels can only widen at the cost of the 15.552 um strip at the inner
edge, and the gaps only at the cost of the bands above and below the array.

Each trial ran the partition from synthesis with four threads, and was first
judged at global route.

====================================== ========== =========== ========== ===========
Trial                                  Overflow   Router      Setup      Setup
                                       (tracks)   violations  at global  sign-off
                                                              route
====================================== ========== =========== ========== ===========
013a, commit ``7c362da``               61,463     24,290 (5)  -148.2 ps  -10.8 ps
013b, SRAM pitch 49.68 um              46,476     not run     -206.7 ps  not run
013c, channels 31 um, strip 3.456 um   32,821     7,707 (17)  -169.0 ps  not run
013d, both, channels 32.4 um           18,660     7,430 (5)   -326.3 ps  -123.4 ps
====================================== ========== =========== ========== ===========

The router's rounds are given in brackets; it stops on its own when it
judges that a layout will not close. 013d is commit ``99288f2``. Its global
route leaves M3 at 15,578 track edges over and M6 at 15,869
(run 013a: 23,740 and 18,175).

.. image:: ../doc/images/issue_partition_congestion_013a.png
   :width: 30%
.. image:: ../doc/images/issue_partition_congestion_013c.png
   :width: 30%
.. image:: ../doc/images/issue_partition_congestion_013d.png
   :width: 30%

Congestion maps of 013a, 013c and 013d (``make issue_partition-congestion``,
``scripts/congestion_map.py``): overflowing gcell edges of the global
router's report, white to red, north up. The reports of 013a and 013c hold
only a sample of 20,000 entries. In 013d what remains lies at the north
mouth of the east channel, where the select logic's scoreboard stands
(228 of its flops in the 32 x 30 um box), and in the east channel's upper
half, where a bank's write queue stands (423 flops); the west channel's south
mouth holds the operand queue (267 flops).

Timing of the wider channels
----------------------------

013d met the router far better but missed setup by 123.4 ps at sign-off
(1,104 endpoints), against 10.8 ps in 013a. The worst paths run from a
bank's ``pair_q`` through the crossbar into the operand queue, and from
``lret_data`` into the token queue's data register (0.51 ns of slew at its
D pin). The global-route stage shows where the time goes:

::

   probe: after setup repair           worst slack max -47.2
   probe: after hold repair            worst slack max -47.2
   probe: after slew repair            worst slack max -50.6
   probe: after legalizing             worst slack max -50.6
   probe: after rerouting              worst slack max -325.6
   probe: after second setup repair    worst slack max -53.8
   probe: after second rerouting       worst slack max -227.2

The repairs meet what they see; the incremental global route that routes the
repaired nets afterwards reroutes the nets that still overflow around the
congestion, and those detours cost 275 ps. A gate that repair sized for a
short wire (a NAND2x1 in the crossbar path) then drives 38 fF with 436 ps of
slew at sign-off. A second repair after the reroute recovers most of it, and
the second reroute loses part of it again (trial 013e).

Trial 013e ran 013d's layout from its tree with that second round (setup and
hold repair, legalization and another incremental route) and went on through
sign-off's timing. The router ran 17 rounds to 4,485 violations before it
rested, but setup at sign-off stayed at -123.8 ps (920 endpoints, 18.1 ns in
all, against 1,104 and 23.8 ns), hold at the fast corner at -22.9 ps, and
slew grew to 54 pins over (0.51 ns). The round is not kept. The wider
channels stay in the flow for their routing, and their timing is open: the
repairs have to see the wires that the congested route will really draw, or
the congestion has to fall further, before the setup misses can be mended.

::

   013d  setup/func/SS: -0.12344 ns, u_regfile.g_bank[2].u_bank.pair_q to u_opnd_queue.g_entry[2].g_slot[1].value[302]; 1104 of 46289 endpoints miss
   013d  hold/func/FF: -0.024896 ns, ...g_entry[0].data[189] to ...u_sram.u_ram/wd_in[189]; 360 of 46305 endpoints miss
   013d  slew/func/SS: 39 pins over; worst remap42715/A 0.5323 ns, u_tokens.data_q[86]$_DFF_P_/D 0.5078 ns
   013e  setup/func/SS: -0.12383 ns, mreq_ready to u_mreq_queue.out_data[514]; 920 of 46289 endpoints miss
   013e  slew/func/SS: 54 pins over; worst hold84263/Y 0.5099 ns

Trial 013f tried to pad hold at the memories' inputs at the tree stage,
where both corners are loaded: a delay cell (HB1xp67) in front of every
SRAM and register file input whose hold slack was short of 35 ps and whose
setup slack kept 60 ps, up to three rounds, kept through later repair
(2,794 cells, 15 pins left for want of setup slack). At sign-off hold at the
fast corner still missed by 23.6 ps on 468 endpoints, at the same SRAM write
data inputs, so what routing takes from these paths is more than their
tree-stage slack shows, and the pads are not kept. Setup came out at
-87.2 ps (797 endpoints, 10.0 ns in all), the router at 7,221 after 18
rounds.

::

   report: 2794 delay cells at memory inputs, 15 pins left short for want of setup slack
   013f  hold/func/FF: -0.02361 ns, ...g_entry[1].data[93] to ...u_sram.u_ram/wd_in[93]; 468 of 46305 endpoints miss
   013f  setup/func/SS: -0.087194 ns, ...u_sram.u_ram/rd_out[226] to u_mreq_queue.g_entry[0].g_slot[0].value[226]; 797 of 46289 endpoints miss

The top's run
-------------

The top's whole run (``-j 10``, with ``--record``) was killed by the kernel
39 minutes in: the command's own process had reached 42.6 GB resident and
77 GB virtual, although a 32 GB swap file had been added to the machine for
it, and the run ended without a report. Run 012 had seen the cluster's lvs
alone grow past 49 GB. The checks that had finished by then agreed with
those of the second run below.

::

   Out of memory: Killed process 8780 (python3) total-vm:77091572kB, anon-rss:42592032kB

The top was then run with every check but lvs, with ``--record``
(``-j 12``). That is not a whole run; the ``lvs`` row in ``signoff/pending``
says why.

It ended ``SIGNOFF FAIL`` after 2 hours 25 minutes: 18 checks passed, among
them bench, coverage (99.6% of lines and branches), mutants (26 of 30, 19 of
20), power (587.1 mW), gatesim and the timing audit, which finished within
patience 4 (sdc, clocks, constrained and exceptions pass; their pending rows
are removed, as is the record row, since the top now has its figures in
``runs/signoff.csv``). ``ir`` fails by 0.0013%; ``routing``, ``drc``,
``slack``, ``electrical`` and ``levels`` are open. This was the first drc of
the cluster with every partition in place.

::

   FAIL  ir           fail drop/VDD: 1.9013 % (at most 1.9), 13.3 mV at u_partition5 (410.4, 149.796)
   OPEN  routing      1,566 rule items, at the partitions' edges and the die-edge port pins; 0 of 87796 signal nets open
   OPEN  drc          2,764 markers in 926 of the die's 4,628 windows (M5.S.2 719, V5 760, M4.S.2 432, M6.S.2 344, M6.AUX.3 315)
   OPEN  levels       fail issue_partition: build/signoff-runs/issue_partition/report.json says FAIL
   note: not proved here, and so in need of the project's proof or assertion: ... false paths inside one clock, at constraints/angolar_isu.sdc:153

The false path at that line (setup through the partitions' ``scan_out``
pins in func) has its proof in the constraints document.

The top's misses sit at the partition boundary. At SS, ``opnd2_ready`` is
launched at the spine's mean register arrival (812 ps) plus its 320 ps
budget, and the partition's clock pin sees the edge at 300 ps; with the
partition's mean register tree of 467 ps its registers are clocked at
767 ps, 45 ps before the spine's mean. At FF the reference register stands at
448 ps and ``u_partition4``'s clock pin at 245 ps, so with the partition's
mean tree of 284 ps at FF its registers come 81 ps after the spine's mean,
and writeback data that goes straight from the port into the partition
misses hold by 22 ps. The spine's tree and the partition's tree scale
differently between the corners, so a balance at one corner leaves the
other off. The tree stage added no delay buffers in this run: the tree
builder already put the spine's mean (843.3 ps) after the partitions'
registers (829.8 ps) at the slow corner, by its own estimate.

::

   top  setup/func/SS: -0.056133 ns, opnd2_ready to u_partition2/opnd_ready; 19 of 39432 endpoints miss
   top  min_period/func/SS: -0.016523 ns, u_partition0/clk; 6 of 6 endpoints miss
   top  hold/func/SS: -0.004048 ns, wb4_data[176] to u_partition4/wb_data[176]; 2 of 39536 endpoints miss
   top  hold/func/FF: -0.02201 ns, wb4_data[176] to u_partition4/wb_data[176]; 639 of 39536 endpoints miss
   top  slew/func/SS: 2 pins over; worst hold54734/A 0.3377 ns (at most 0.32)

Own checks
----------

Every own check ran on 013a's final layouts (``make own-checks FINAL=1``, in
parts). Scan shift (16 partition chains, 17 at the top), reset from X, BIST
and TAP (also with a stuck SRAM bit in every 64x256 SRAM of partition 2, which
BIST flags through AXI and the TAP), the design figures, idle power (2.8%)
and the equivalence of both routed netlists with the RTL pass. Flat timing
fails:

::

   flat: slow setup WNS -72.5 ps, hold WNS 1.5 ps        (u_partition4/u_opnd_queue.out_meta[66] to opnd4_op[62])
   flat: fast setup WNS 162.3 ps, hold WNS -19.6 ps      (u_partition4/u_tokens.g_macro[3].u_regfile.addr_q[4] to its register file)

The check stops at the first corner that fails, so the fast corner was run
alone by hand with the same script. Its worst hold paths lie inside the
partitions, at the token queue address and SRAM write data inputs that the
partition's own run misses too; no writeback input is among the 30 paths of
its hold report, whereas the top's run, timed on the partition's views, puts
the writeback inputs first (-22.0 ps).

The drop margin fails for the first time: the partition's VSS (0.521%) and
the top's VDD (1.901%) add to 2.423% at the workload's power and 3.028% at
1.25 times it, against 3% (run 011: 2.92%). On the present floorplan the
partition draws 88.4 mW and drops 0.404% on VDD and 0.332% on VSS (013e,
``--only power,ir``), which would leave room if the top's drop held; the top
has not been rebuilt on it.

::

   ir: 0.521% + 1.901% = 2.423% at the workload's power
   ir: 3.028% at 1.25 times that power (scaled, not simulated), limit 3%, FAIL
   013e  ir drop/VDD 0.40443 % (at most 0.5); drop/VSS 0.33229 %; power 88.4 mW

``make ci`` passed from a clean clone of commit ``99288f2`` with an empty
HOME in 88 minutes on eight threads, beside the top's sign-off run.
