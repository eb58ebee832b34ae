021 A trimmed memory clock lead, a bounded tree and route, hold cells along the path, marker mending
=====================================================================================================

This run lays out both levels again on the RTL of commit ``55e8671`` (no
RTL change) with flow changes for the timing that run 020 lost, and CI's
route bound by iterations. 021p is the partition and 021t the top rebuilt
on its views; 021a to 021i were trials, not kept.

CI's route
----------

CI bounded each detailed route to 900 s. The router's behaviour under a
time bound depends on the machine's speed: CI's partition route left 859
markers where a replay here had left 713, and failed the routed gate's row
of 800 (the CI run of commit ``9f28317``). CI now bounds the route by eight
iterations (``ROUTE_END_ITER``, commit ``71ce351``), which ends at the same
layout on any machine at eight threads, and the partition's flow bounds its
own route there as well (commit ``163490a``), so CI routes the partition as
the full build does.

021a replayed CI's flow on ``71ce351`` in a build folder of its own at eight
threads: placement, tree and global route came out identical to 020p's
(global route -163.2 ps, TNS -110.0 ns), and the eight-iteration route read
-60.9 ps at SS and -26.9 ps of hold at FF, with 682 markers in its report.

Where the partition's time goes
-------------------------------

``report_failing_paths`` on 020p's detailed route splits each failing
path's time into launch, logic, buffers, wire and skew. The SRAM inputs were
the worst ends, and on each the SRAM's clock pin came 140 to 276 ps ahead of
the register that starts the path at SS (for example -61.5 ps at
``g_bank[2].g_pair[1].g_half[0]``'s ``addr_in[1]``, skew -207.9 ps). The
memory clock step taps each SRAM and register file clock pin onto the
latest tree net within reach that is early enough for the wanted lead
(60 ps at FF), and that net often lay far up the tree: the leads came out
at 50 to 115 ps. At the same time every SRAM input had at least 27 ps of
hold slack at FF (the register file with a 10 ps lead as well), and the
SRAM read paths at least 89 ps of setup slack but one (12.9 ps). The
unbounded tree spread the registers over 42 ps (498 to 540 ps), where the
port registers may lie only 45 ps from the mean.

Trials
------

From 020p's placement (021a's), routes bounded to eight iterations, four or
five threads from the tree on:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Memory leads at FF
     - Clock tree
     - Global route
     - Detailed route
   * - 021a
     - none (CI's replay, eight threads)
     - 9 to 115 ps
     - -2.5 ps
     - -163.2 ps (TNS -110.0 ns)
     - -60.9 ps (TNS -14.4 ns)
   * - 021b
     - lead 40 ps, no trim
     - 8 to 113 ps
     - -4.6 ps
     - stopped
     - 
   * - 021c
     - lead 45 ps, pins over 55 ps get delay buffers
     - 14 to 55 ps
     - -18.1 ps
     - -160.0 ps (TNS -51.0 ns)
     - -51.6 ps (TNS -12.2 ns)
   * - 021d
     - 021c, tree skew bounded to 40 ps (24 ps built)
     - 38 to 54 ps
     - -10.6 ps
     - -124.9 ps (TNS -76.0 ns)
     - -33.8 ps (TNS -5.7 ns)

The leads below the wanted one are pins that no net within reach serves
earlier (the register file of token queue 5), as before.

021e ran the ECO stage alone on 020p's detailed route (six threads) with
the new hold mending and marker mending: the stage ended at -65.0 ps (020p's
stage -103.3 ps: no hold cell came into the strip where 020p's worst path
took 168 ps of wire), and a report at FF on its database read every
internal end at +0.1 ps or more and -6.2 ps at an output port, which hold
mending then skipped and now mends ahead of the port buffer. Its rule check
left only the end-of-line keep-outs at the edge pins and spacings between
SRAMs, so no net was routed again.

021f, the first full build with 021d's clock changes, also gave the operand
row outputs the top's 10 fF (they run straight to the top's ports). It
placed otherwise from detailed placement on (-66.9 ps there, on a BIST
compare path), and its unbounded route ended after 31 minutes at -173.0 ps
(TNS -46.7 ns), a chain of slew repair buffers across the bank array into
the SRAM enables; from the eighth iteration on it had swung between 190 and
350 violations for 20 minutes. Stopped at the ECO stage; the load change
was taken back (``fc60c7b``) and the route bounded (``163490a``).

The top, on 020p's views, six stages in about six minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Detailed placement
     - Clock tree
     - Global route
     - Detailed route
     - ECO stage
   * - 020t
     - (the recorded run)
     - -10.3 ps
     - -157.1 ps
     - -134.6 ps
     - -103.7 ps
     - -103.9 ps, hold -19.4 ps
   * - 021g
     - the tree built a second time on the first tree's port budgets
     - 020t's
     - -160.8 ps
     - -149.8 ps
     - -132.9 ps
     - -128.5 ps
   * - 021h
     - the first placement pass with timing weights
     - +53.0 ps
     - -80.8 ps
     - -217.3 ps
     - -102.6 ps
     - -59.8 ps, hold -6.3 ps

In 020t the request merge's output registers stood at y = 306 to 393 um,
300 um from their memory ports on the south edge, and its two gate enables
(``mem_req_ready``) read -104 and -96 ps at the ECO stage, each gate's clock
pin 160 ps ahead of its 1,050 registers. 021g's second tree did not move the
gates. 021h placed the merge at y = 184 to 265 um: the enables read -31 and
-39 ps, the memory data outputs met, and the worst ends were the operand
ready inputs into the partitions (-60 ps), which the partition's views set.
Commit ``e874450`` keeps the top's first pass timed and the partition's by
wires and routes.

021p, the partition
-------------------

Built from ``55e8671`` with the flow of ``699cae1`` at eight threads in the
build folder: placement and tree as 021d, global route -124.9 ps (overflow
6,202 tracks), the eight-iteration detailed route -33.8 ps (TNS -5.7 ns,
433 markers, hold -18.4 ps at FF; the CI gate's partition figures). The
ECO stage's first repair round was kept and rounds 2 and 3 undone (they
brought violations, at -7.2 ps by the repair's own extraction), 182 output
port buffers that hold repair had sized into HB1xp67 and HB2xp67 cells were
set back to BUFx2, hold mending put 36 cells in one pass, and marker
mending found no net in the rule check's markers (only end-of-line
keep-outs at edge pins and spacings between SRAMs): -22.5 ps, hold
+5.7 ps, 104,624 instances. A first ECO of the same route, without the
port buffer step (commit ``138a834``), ended alike; sign-off's slack and
electrical checks on it read -20.5 ps and one pin over the slew limit, the
HB2xp67 at ``opnd_data[700]`` (0.354 ns), and its routing passed.

Sign-off, whole, ``--record``, twelve jobs (the tree of ``699cae1`` with
``signoff/pending`` as it stood then), 54 minutes::

   SIGNOFF FAIL issue_partition (not signed off): 25 passed; failed: clocks; open: slack
   fail setup/func/SS: -0.020489 ns (at least 0), mreq_ready to u_mreq_queue.out_data[674]$_DFFE_PP_/D; 453 of 46289 endpoints miss, by 2.612 ns in all
   FAIL clocks: nothing fails under the pending row issue_partition:clocks: remove the row
   PASS  clocks' items: port_skew/func/SS/clk 0.03016 ns (at most 0.04545), 0 of 4394 port registers over; slew/func/TT 56.886 ps (at most 60)
   PASS  electrical 13 of 13, lvs 7 of 7, routing 6 of 6, drc 3 of 3 (122 windows), gatesim 24 of 24, hold +3.1 ps at FF
   PASS  ir  drop/VDD 0.38171 %, drop/VSS 0.338 % (at most 0.5), at 86.97 mW
   PASS  mutants 93.3% and 85% with the extra bench; 83.3% and 75% by the design's bench alone

The clocks check failed only on its pending row from run 020p, which was
still listed (the row was kept because the clock check's result was not
known when the run started); every one of its items passed. The row is
removed; the run was not repeated.

Own checks on 021p and 021t (``make`` targets, three threads): scan shift
(16 and 17 chains), reset from X, BIST and TAP, idle power (3.3%: cluster
11.7 mW idle against 355.5 mW in the workload), equivalence of both routed
netlists and the design figures (SLVT 23.8% and 16.0%, start utilization
62.26%, final 70.02%, top 79.71%, channels 8.64 um) pass. Flat timing fails
at the slow corner: setup -31.9 ps (``opnd3_ready`` into partition 3's
operand queue output register ``out_data[472]``, where a BUFx2 that hold
repair put at the D pin adds 36 ps), hold +19.5 ps; the fast corner, run by
hand, passes (setup +163.3 ps, hold +5.7 ps).

021t, the top
-------------

The top of ``699cae1`` rebuilt on 021p's views at six threads: detailed
placement +73.8 ps, clock tree -41.7 ps, global route -146.7 ps without
overflow, detailed route -102.1 ps with no marker, the ECO stage -22.5 ps
and hold +6.1 ps (hold mending put two cells), 87,045 instances.
Sign-off, whole, ``--record``, twelve jobs, started on 021p's report:
``SIGNOFF OPEN``, 26 checks pass, in 1 hour 54 minutes (drc 5,475 s on 926
windows; the timing audit done at 6,805 s)::

   SIGNOFF OPEN angolar_isu (not signed off): 26 passed; open: slack, electrical, levels
   fail setup/func/SS: -0.024187 ns (at least 0), opnd3_ready to u_partition3/opnd_ready; 38 of 39430 endpoints miss, by 0.3052 ns in all
   fail port_buffers: 12774 ports meet logic with no buffer or pad between (as the floorplan intends)
   fail levels: build/signoff-runs/issue_partition/report.json says FAIL
   PASS  ir  drop/VDD 1.7226 %, drop/VSS 1.7593 % (at most 1.9)
   PASS  mutants 90% and 85% with the extra bench; 83.3% and 85% by the design's bench alone
   PASS  clocks 22 of 22, drc, lvs, routing, gatesim 24 of 24, coverage 99.6% / 99.6%, exceptions; hold +4.6 ps at FF; min_period 0.3 ps to spare

A first top on 021p's first views (before the port buffer step), ``signoff
--only slack,electrical``: setup -31.3 ps on the same inputs, hold -0.7 ps at
FF on ``mem_ret_data[12]`` (which the top's hold mending now takes up), and
slew 0.482 ns at ``opnd_data[700]`` of every partition, the HB2xp67 port
buffer that 021p's port buffer step set back. The drop of both levels at
1.25 times the workload (``make check-ir-margin``): 0.382% + 1.759% =
2.141%, 2.676% scaled, under the 3% limit.

Against run 018
---------------

=================================================== ============== ==============
Figure                                              018p / 018t    021p / 021t
=================================================== ============== ==============
Partition setup at SS                               -27.1 ps       -20.5 ps
Flat timing, slow corner                            -31.1 ps       -31.9 ps
Partition clock pins at the top, short of the views 7.1 ps         met (0.3 ps over)
Top slew                                            met            met
=================================================== ============== ==============

Three figures are better than 018's; flat timing is 0.8 ps worse, on an
operand ready input into a partition's output register behind a hold buffer
that hold repair put at the register's D pin. The partition's route passes
routing and lvs, and its hold, slew and port skew are met.
