018 Bank pair mapping, the TAP's falling edge, both levels laid out again
=========================================================================

This run lays out both levels again after four RTL repairs: the macro pair
of a bank row (the sustained mix with register pop rows), the TAP's update
edge, the BIST status after power-up and the coherence of a BIST_STATUS
capture, a fifth to the TAP handshake found by the gate simulation of a first
partition run, and a longer timing ECO. 018p is the partition and 018t the
top rebuilt on 018p's views, both from a clean build folder with eight
threads.

Write queues of the sustained mix
---------------------------------

The mix with pop rows that read two registers in different banks and write
one issued 0.984 rows per cycle in the slowest partition (bench run
``workload_pop_rows`` with random lane latency; 0.988 with one-source pops).
Bank row bit 6 was warp bit 2, so with compute warps 4 to 7 every compute
read and every writeback fell in macro pair 1. A two-row write queue, which
drains only while its pair is not read, filled during runs of reads, turned
urgent with another row waiting and took a read slot.

- 018a (not kept) made each bank's write queue four rows deep. Synthesis
  grew from 57,209 to 68,037 cells (4,216 more registers), the outline had
  to grow to 205.632 x 293.760 um to start at 62.5%, and the 8,192 queue
  flops under their gated trees moved the mean register clock arrival, to
  which the port budgets are referred, to 557 ps. Global route ended at
  -235.3 ps (TNS -449.8 ns) with 10,566 overflowing tracks, and the run was
  stopped at the start of detailed routing.
- 018p keeps two rows and takes the macro pair from the parity of the
  warp's bits and bit 2 of the register (commit ``f602201``). The warps of
  one kind and the registers of one warp spread over both pairs, so a
  queued write drains while the bank reads the other pair. No register is
  added. The mix now issues 0.9973 (random lanes), 0.9977 (one-source pops)
  and 0.9978 (pops that write nothing), and 0.9995 with 30-cycle lanes.

TAP and BIST status
-------------------

The request flop and the instruction register now update on the falling
edge of ``tck`` (commit ``6408974``). The core raises no acknowledge during
its reset, and a request still standing when the reset ends is acknowledged
without a start and sets ``dropped``. The TAP reports done only while its
synchronized fail bit equals the OR of the held fail bits. The falling-edge
flops end scan chain 16 (commit ``c52bf38``), and the scan shift check passes
through it. Before and after, on the bench:

========================== ============================ ===================
Run                        Before                       After
========================== ============================ ===================
``tap_update_edge``        no BIST with tck stopped;    BIST 3.3 cycles
                           BIST after the reset for     after the edge;
                           leads of 1 to 8 cycles       0x10 for every lead
``make bench-powerup``     14 of 1,500 states read 0x10 0 of 1,500
``bist_status_coherent``   done 1 with fail 0           coherent
``workload_pop_rows``      0.9842                       0.9973
========================== ============================ ===================

Route hook
----------

The detailed route's time bound and the extraction options that accept
shorts and opens are the router's own, and stood in the stage scripts. They
now sit in a hook (commits ``3f2d2fa`` and ``3963f7b``).

A start taken as the reset comes
--------------------------------

A first whole sign-off run of the partition on commit ``b7c85b9`` failed its
gate simulation: ``tap_reset`` from random flop values read dropped clear
after a 48-cycle reset that a TAP start had stood through. ``rst_n`` fell
about four cycles ahead of the Update-DR falling edge; in one of the two
``axi_phase`` alignments the request reached the core a cycle before the
core's reset, which comes three cycles after the synchronized ``rst_n``. The
core took the start, the reset abandoned it, and nothing recorded it. The
handshake now counts the reset from the synchronized ``rst_n`` (commit
``1baaf3d``). ``tap_reset`` sweeps leads of 8 cycles down to none, timed from
``rst_n``'s own edge; before the mend it failed from zero and from random
flop values, after it ``dropped`` is set for every lead from 0.4 to 6.9
cycles. The change is in the spine alone; the partition's synthesis gives the
same netlist.

Timing ECO
----------

At the default effort the partition's ECO repair stopped with 11,413 um2 of
room, at a price of speed that made further steps cost more than they gained.

- 018b (not kept as a run, taken into the flow) ran the ECO stage alone on
  018p's first route at high effort, a price of speed of 30, closing the ends
  within reach and up to three rounds: setup -31.7 to -27.0 ps and hold -3.1
  to +3.2 ps at the stage's extraction. The second round took setup from
  -20.2 to -15.1 ps at the repair's own extraction; the third brought router
  violations and was taken back. Commits ``622b6c1`` and ``03006e2``.
- 018c (not kept) set high effort and a price of 20 in every stage from
  placement on. Placement and the tree read better (+18.3 and -22.7 ps,
  against -62.2 and -37.1 ps), global route the same (-130.5 ps, TNS
  -38.5 ns against -74.0 ns), but detailed routing left one net of a memory
  request slot's write path on an INVx1 with 230 ps (-100.7 ps), the ECO round
  brought violations and was taken back, and the stage ended at -102.7 ps.

Results
-------

018p was built by commit ``9829304`` (the partition's flow is unchanged
since) and 018t by commit ``2fbf6f0``, which repairs the top's slew to
280 ps and again after hold repair: a first top on 018p's views, with the
earlier settings, missed slew on 24 pins at SS (worst 0.377 ns, scan enable
pins among them) in ``signoff --only slack,electrical``. Both were signed
off whole with ``--record``; 018t's run had not ended (see below).

=================== ============== ============== ==============
Figure              017p / 017pt   018p / 018t    Limit
=================== ============== ============== ==============
Partition cells     57,184         58,044         about 49,000
Partition setup     -59.9 ps       -27.1 ps       0
Partition hold      -10.8 ps FF    +7.0 ps        0
Partition slew      10 pins        pass           0.32 ns
Partition port skew pass           47.9 ps        45.45 ps
Partition drop      0.30%          0.32%          0.5%
Routing, drc, lvs   pass           pass; top drc  none
                                   not ended
Top setup           -110.7 ps      -37.5 ps       0
Top hold            -0.3 ps FF     +8.3 ps        0
Top slew            40 pins        pass           0.32 ns
Top drop            not measured   1.80%          1.9%
Both levels, 1.25x  not run        2.65%, hand    3%
Flat timing, slow   -93.1 ps       -31.1 ps       0
=================== ============== ============== ==============

Sign-off's lines for 018p (``SIGNOFF FAIL``, 25 checks pass)::

   fail setup/func/SS: -0.02713 ns (at least 0), mreq_ready to u_mreq_queue.out_data[927]$_DFFE_PP_/D; 875 of 46289 endpoints miss, by 9.388 ns in all
   fail port_skew/func/SS/clk: 0.047918 ns (at most 0.04545), bist_fail[19]$_DFF_P_/CLK at 0.4157, mean 0.4637; 5 of 4394 port registers over
   PASS  ir  0.31929 % (at most 0.5) / 0.25314 % (at most 0.5), at 88.93 mW
   PASS  gatesim  24 of 24 items passed

And for 018t:

   fail setup/func/SS: -0.037451 ns (at least 0), opnd3_ready to u_partition3/opnd_ready; 18 of 39430 endpoints miss, by 0.3058 ns in all
   fail min_period/func/SS: -0.007056 ns (at least 0), u_partition0/clk; 6 of 6 endpoints miss, by 0.04234 ns in all
   fail port_buffers: 12774 ports meet logic with no buffer or pad between
   error mutants: the bench does not build (tb/isu_probes.sv named dut.u_control on the flattened top)
   PASS  ir  1.76 % VDD, 1.80 % VSS (from the ir logs); PASS lvs, routing, gatesim 24 of 24

The top's run had not ended when these records were written: its drc
windows and timing audit were still running, so its clock, SDC and exception
checks, its drc and its verdict are not recorded here. The drop of both
levels at 1.25 times the power, (0.32% + 1.80%) x 1.25 = 2.65%, is taken by
hand from the two runs' drop figures; the own check reads the top's report,
which the run writes at its end.

Not run or open
---------------

- Partition setup (-27.1 ps) and port skew (5 port registers up to 2.5 ps
  over); top setup (-37.5 ps) and the partitions' clock pins 7.1 ps short of
  their views' period; flat timing at the slow corner (-31.1 ps).
- The top's recorded mutants check ended in an error (the TAP probe named a
  flattened hierarchy); mended in commit ``60e57cf`` and passed in a mutants
  run of its own, which is not recorded.
- At a release, the design's own bench catches 25 of 30 mutants at either
  level, one short of the bar.
- ``make ci`` was not run from a clean clone. Its layout part, ``make
  placed-all routed-all check-routed`` at eight threads, was run in a clean
  build folder on commit ``8adde89``: equivalence of both routed netlists
  passes, and the gate is open on the listed rows (the top's: -56.8 ps and
  -13.7 ps, built on the partition's placement views).
