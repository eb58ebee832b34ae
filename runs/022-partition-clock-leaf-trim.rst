022 An early partition clock pin trimmed at the top's ECO stage
================================================================

This run keeps 021p, the partition, and lays out the top's ECO stage again
with one change: the leaf clock buffer of a partition clock pin that the
route left early takes a slower threshold voltage. 022t is the top on
021p's views, with the RTL of commit ``55e8671`` and the flow of commit
``a367760``. 022p is 021p's layout signed off again with the pending list of this
run. The run also records CI's own top figures, a clean-clone run of CI and
a new bench phase for the mutants that survived.

CI
--

CI on commit ``247b468`` failed on the top's routed setup row: its top,
built on the partition's placement views, routed to -79.7 ps at SS against
the row's -67.0 ps, which came from a replay made before the top's first
placement pass took its timing weights back (``e874450``). The partition's
figures matched the full build exactly (433 markers, -33.8 ps, -18.4 ps).
The top's rows now hold CI's own figures with a small margin (``39fd1de``).
A clean clone of that commit, run through ``.ci/run`` with an empty home at
eight threads, passed in 45 minutes and gave the same figures::

   routed: issue_partition markers OPEN, 433 markers, within the 440 markers of the pending row
   routed: issue_partition setup OPEN, -33.8 ps, within the -35.0 ps of the pending row
   routed: angolar_isu slow setup WNS -79.7 ps, hold WNS -9.4 ps
   routed: angolar_isu fast setup WNS 173.1 ps, hold WNS -20.7 ps
   ci: every check passed

Where the flat time goes
------------------------

Flat, on 021p and 021t, every partition's worst path runs from its operand
ready input into its operand queue output register, and partition 3 stood
out:

============ ============================ =========================
Partition    Clock pin at SS (021t)       Worst flat path (021t)
============ ============================ =========================
0            417.8 ps                     -26.0 ps
1            420.7 ps                     -23.4 ps
2            421.6 ps                     -21.4 ps
3            412.0 ps                     -31.9 ps
4            420.1 ps                     -24.0 ps
5            422.4 ps                     -21.9 ps
============ ============================ =========================

The partitions' port budgets count from the mean register arrival, so an
early clock pin costs its input paths that time. The hold buffer at the D
pin of ``out_data[472]`` is not the cause: ``out_data[932]``, with no hold
buffer, read -31.8 ps. The paths out of the partitions had room (flat
``opnd3_data[1166]`` +0.8 ps, partition 0's -10.0 ps), so only early pins
are trimmed.

Trim
----

A first form of the step put a BUFx2 ahead of partition 3's pin. Routed and
extracted, it moved the pin to 444.7, 437.3 and 433.0 ps with the R, L and
SL cell, 21 to 33 ps against a gap of 7.1 ps to the mean, and no cell
was kept. The
leaf buffer that drives the pin alone, ``clkbuf_leaf_3_clk`` (BUFx12f L),
moves it by a threshold voltage step without a new wire: SL 407.9 ps, L
412.0 ps, R 419.1 ps. The step (``flow/block_clock.tcl``, in the ECO stage
ahead of the repair) gives each pin more than 2 ps ahead of the six pins'
mean that threshold voltage of its leaf cell which brings it nearest the
mean::

   report: block clock pins' mean 419.1 ps
   report: u_partition3 7.1 ps ahead of the mean: clkbuf_leaf_3_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
   report: block clock pins after the trim at SS: u_partition0 417.8, u_partition1 420.7, u_partition2 421.5, u_partition3 419.0, u_partition4 420.1, u_partition5 422.4 ps
   report: 10_eco setup WNS -21.8 ps, TNS -204.3 ps, hold WNS 6.3 ps

The ECO stage had read -22.5 ps and +6.3 ps on 021t. The same stage ran at
four and at six threads with the same result.

022t
----

Flat timing on 021p and 022t: setup -22.3 ps at SS (``opnd0_ready`` into
partition 0's ``out_data[472]``; partition 3 now -21.8 ps), hold +19.5 ps;
fast corner, run by hand, setup +171.9 ps, hold +5.7 ps.

The top of ``a367760`` at six threads: only the ECO stage and the final
stage ran again, on 021t's detailed route (the stamps of the earlier stages
were unchanged); 86,919 instances. Sign-off, whole, ``--record``, ten jobs,
on 021p's report: ``SIGNOFF OPEN``, 26 checks pass, in 1 hour 47 minutes
(drc 5,871 s on 926 windows)::

   SIGNOFF OPEN angolar_isu (not signed off): 26 passed; open: slack, electrical, levels
   fail setup/func/SS: -0.023277 ns (at least 0), u_row_slice0.u_req_merge.full[1]$_DFF_P_/QN to u_req_relay0.g_entry[0].stored[64]$_DFF_P_/D; 44 of 39430 endpoints miss, by 0.3433 ns in all
   fail port_buffers: 12774 ports meet logic with no buffer or pad between (as the floorplan intends)
   fail levels: build/signoff-runs/issue_partition/report.json says FAIL
   PASS  hold +7.6 ps at FF (wb5_data[3] into partition 5); min_period 0.3 ps to spare at u_partition0/clk
   PASS  slew 0 pins over (worst 0.1228 ns at SS); clocks 22 of 22; drc, lvs, routing, gatesim 24 of 24
   PASS  ir  drop/VDD 1.7226 %, drop/VSS 1.7593 % (at most 1.9)
   PASS  mutants 90% and 85% with the extra bench; 83.3% and 85% by the design's bench alone

The worst setup end moved from the operand ready inputs (021t: -24.2 ps at
``opnd3_ready``) to the request merge's full flag into the first request
relay inside the spine (-23.3 ps); ``opnd0_ready`` into partition 0 reads
-21.9 ps and ``opnd3_ready`` -17.9 ps. The own checks on 021p and 022t
(scan shift, reset from X, BIST and TAP, idle power 3.3%, the design figures
and the equivalence of both routed netlists, four threads) pass.

022p
----

021p's layout, unchanged, signed off whole again with ``--record`` (eleven
jobs, 47 minutes), now that the stale pending row of its clock checks is
gone. The bench held the new phase of ``hazards`` (below)::

   SIGNOFF OPEN issue_partition (not signed off): 26 passed; open: slack
   fail setup/func/SS: -0.020489 ns (at least 0), mreq_ready to u_mreq_queue.out_data[674]$_DFFE_PP_/D; 453 of 46289 endpoints miss, by 2.612 ns in all
   PASS  clocks 10 of 10 (port skew 30.2 ps at SS), hold +3.1 ps at FF, drc, lvs, routing, electrical
   PASS  ir  drop/VDD 0.38171 %, drop/VSS 0.338 % (at most 0.5)
   PASS  mutants 93.3% and 85% with the extra bench; 83.3% and 75% by the design's bench alone

022t had started on 021p's report, so its levels item read ``FAIL``; it
would read the partition's ``OPEN`` now, which still fails the item. The
drop of both levels at 1.25 times the workload (``make check-ir-margin`` on
022p and 022t): 0.382% + 1.759% = 2.141%, 2.676% scaled, under 3%.

Survivors
---------

The bench's ``hazards`` run now ends with a stream of writebacks into
banks that no op reads: every warp writes all 32 registers with ops that
read none, and ``wb<p>_ready`` must stay high for every row. It catches the
top's survivor 107 (the queue's write pointer condition inverted, so the
queue holds one row): by hand ``BENCH FAIL ... wb0_ready low with a row
presented (warp 3 r0 row 0, bank 3) while no op reads a bank``, and
``signoff --only mutants`` on the top then caught 18 of 20 in control (90%,
and 90% by the design's bench alone; 022t's whole run, before the phase,
17 of 20). The other survivors (the partition's 10, 12, 92, 108 and 109, the
top's 0, 11, 14, 92 and 108) change only the urgent-write block, an idle
SRAM's pins, a term that the root clock gate's busy flag covers, values
that ``space`` never takes, or a reset shorter than the interface allows;
the verification document gives the reasoning for each. They have no test,
and that reasoning is not a proof.

Against run 018
---------------

=================================================== ============== ============== ==============
Figure                                              018p / 018t    021p / 021t    021p / 022t
=================================================== ============== ============== ==============
Partition setup at SS                               -27.1 ps       -20.5 ps       -20.5 ps
Flat timing, slow corner                            -31.1 ps       -31.9 ps       -22.3 ps
Partition clock pins at the top, short of the views 7.1 ps         met (0.3 ps)   met (0.3 ps)
Top slew                                            met            met            met
=================================================== ============== ============== ==============

Every figure of the table is now as good as 018's or better. Flat timing
still fails, by 22.3 ps, on the operand ready inputs into every partition.
