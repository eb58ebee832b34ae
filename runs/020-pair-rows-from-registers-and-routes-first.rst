020 Pair rows from registers, no urgency for a waiting writeback, first placement by routes
===========================================================================================

This run lays out both levels again after an RTL repair of the register
banks' write queues: the sustained mix missed 0.99 rows per cycle when every
write's row in one bank lies in one macro pair, and the repair of ``c5d0d1e``
had made the bank schedule reach the SRAM pins through the queue's drain
choice. 020p is the partition of commit ``55e8671`` with the flow of
``5822c79``, and 020t the top rebuilt on 020p's views. 020a to 020i were
trials, not kept.

The sustained mix with one bank's writes in one macro pair
----------------------------------------------------------

``+regs=onepair`` (bench commit ``de67d2c``) gives each compute warp one
first source and its destinations in one residue mod 4, so that every op
reads bank 0, pair 1 in one of its rows and every write puts a row there:
that pair serves 6 reads and 5 writes in every 12 cycles. The lanes return
each row after 1 to 16, 1 to 24 or 1 to 40 cycles and present the due rows in
random order.

On ``c5d0d1e`` the two-row queue filled with two writes of that pair while
reads of it went on, turned urgent with another row in the writeback skid,
and held back a read, which took the select a slot. The skid had no room to
wait instead, since ``wb_ready`` was promised never to be low in two cycles
in a row. Counting the cycles shows that no rule of the two-row queue can
avoid this while that promise stands: a full queue with a row waiting must
drain in the same cycle, whatever the bank reads. The repair lets the
writeback port hold the row: a full queue no longer takes a read because a
row waits, and only the oldest entry in its eighth cycle does. ``wb_ready``
is then low for at most seven cycles in a row (the head waits at most for
the oldest entry's age limit), and the bench checks that bound.

=============================== ============== ==============
``workload_pop_rows``           ``c5d0d1e``    ``55e8671``
=============================== ============== ==============
``+regs=onepair``, 1 to 16      0.9828 (fail)  0.9998
``+regs=onepair``, 1 to 24      0.9748 (fail)  0.9998
``+regs=onepair``, 1 to 40      0.9763 (fail)  0.9982
``+regs=bank``, random lanes    0.9933         0.9993
``+regs=pair``, random lanes    0.9990         0.9995
spread, random lanes            0.9992         1.0000
=============================== ============== ==============

Six seeds of each one-pair case on the first version of the repair
(``ec7861e``, the same queue behaviour) read 0.9998 to 1.0000, 0.9988 to
0.9998 and 0.9953 to 0.9980. The longest run of ``wb_ready`` low with a row
presented was 2 cycles in the sustained runs and 5 in ``hazards``. With the
age limit taken out as well, no bench run saw a queued write wait past its
seventh cycle: a pair is read for at most six cycles in a row.

The bank schedule and the SRAM pins
-----------------------------------

In ``c5d0d1e`` the write's macro row and the pair's enable came from the
drained entry, which the bank read chose. ``ec7861e`` kept each entry's pair
in a register and chose each pair's next write from registers; ``55e8671``
keeps ``c5d0d1e``'s entries and data select and takes only the pair's row
and enable off the choice (see below for why). In both, the bank read only
gates the SRAM enables, as before ``c5d0d1e``.

Placement trials
----------------

All at eight threads, judged at placement or global route. "North entries"
is the mean x of the 1,920 operand queue entry flops of lanes 8 to 11 (the
east lanes whose pins lie in the band above the array, on the west edge); the
east channel spans x = 135.6 to 168.0 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - North entries
     - Detailed placement
     - Clock tree
     - Global route (overflow)
   * - 020a
     - ``ec7861e``, flow of ``9829304``
     - 61.5 um
     - -28.0 ps
     - -10.8 ps
     - -169.4 ps (21,557)
   * - 020b
     - 020a, north entries in a fence at the channel's north end
     - 141.4 um
     - -165.5 ps
     - stopped
     - 
   * - 020c
     - 020a, north entries started there after the initial placement
     - 69.7 um
     - -32.9 ps
     - stopped
     - 
   * - 020d
     - ``c5d0d1e``, the same flow
     - 129.5 um
     - not kept
     - not run
     - 
   * - 020e
     - ``c5d0d1e`` with the new urgency only
     - 135.7 um
     - -0.5 ps
     - -56.1 ps
     - -152.9 ps (8,618)
   * - 020f
     - ``55e8671``, the same flow
     - 67.4 um
     - +6.5 ps
     - -0.3 ps
     - -142.1 ps (17,318)
   * - 020g
     - 020f, entries and output registers fenced
     - not kept
     - -171.2 ps
     - stopped
     - 
   * - 020h
     - 020f, no timing weights in either pass
     - 123.7 um
     - -69.2 ps
     - -141.4 ps
     - -281.9 ps (4,441)
   * - 020i
     - 020f, no timing weights in the first pass
     - 123.3 um
     - +3.9 ps
     - -2.5 ps
     - -163.2 ps (8,280)

The congestion of 020a and 020f lay in the north band, over the token queue
beside the east channel's north end, and in the east channel: with the north
entries in the north-west corner, the crossbar's rows for them and the west
lanes' queue share that corner. In every layout with the entries at the east
channel's end (019p, 020e, 020h, 020i) overflow stayed under 9,000 tracks.
The placer's first pass decides where they go: the timing weights of the
output registers pull them west once the SRAM paths no longer dominate the
weights, which is why ``ec7861e`` and ``55e8671`` went west and ``c5d0d1e``
did not. Fences (020b, 020g) broke the placement around them, and a start at
the channel's end (020c) did not hold. Placing the first pass by wires and
routes alone (020i, commit ``5822c79``) keeps the entries east; the
incremental pass after scan stitching keeps its timing weights.

``55e8671`` rather than ``ec7861e``: the two give the same behaviour, and
``55e8671``'s netlist differs less from the signed-off ``c5d0d1e``; at the
same flow it placed with less overflow (020f against 020a).

020p, the partition
-------------------

Built from ``55e8671`` with the flow of ``5822c79`` at eight threads in the
build folder (the trial 020i repeated: placement, tree and global route came
out identical). Detailed route ended after 22 minutes with 493 router markers
and -61.5 ps (TNS -13.7 ns, hold +5.3 ps at SS). The ECO stage's repair
rounds 2 and 3 were undone (they brought violations), its marker repair left
13 markers, and hold mending took 351, 90 and 9 ends under 5 ps at FF in
three passes; the stage ended at -103.3 ps (one path, the next -61.8 ps),
hold -8.8 ps, 102,105 instances. The worst path runs from the bank
scheduler's row queue pointer to a row pin of bank 3's SRAM in the west
channel, through a buffer that stands at the east channel's west edge and
drives 168 ps of wire.

Sign-off, whole, ``--record``, eight jobs (commit ``5822c79``'s tree with the
documents of this pass): ``SIGNOFF FAIL``, 22 checks pass, in 56 minutes.

Sign-off's lines::

   SIGNOFF FAIL issue_partition (not signed off): 22 passed; failed: routing, lvs, electrical; open: slack, clocks
   fail setup/func/SS: -0.094175 ns (at least 0), u_operand.read_ptr[0]$_DFFE_PP_/QN to u_regfile.g_bank[3].u_bank.g_pair[0].g_half[0].u_sram.u_ram/addr_in[5]; 826 of 46289 endpoints miss, by 10.73 ns in all
   fail hold/func/FF: -0.008853 ns (at least 0), u_opnd_queue.g_entry[0].g_slot[0].value[344]$_DFF_P_/QN to u_opnd_queue.out_data[344]$_DFFE_PP_/D; 10 of 46305 endpoints miss, by 0.03445 ns in all
   fail port_skew/func/SS/clk: 0.063128 ns (at most 0.04545), u_tokens.data_q[223]$_DFF_P_/CLK at 0.5659, mean 0.5028; 186 of 4394 port registers over
   fail slew/func/SS: 4 pins over; worst remap60776/B1 0.4635 ns (at most 0.32), _079584_/A1 0.4517 ns (at most 0.32)
   fail shorts: 9 shorts: _023147_ to net26397 on M3 at 136.917 198.204 um, _023155_ to _023170_ on M5 at 135.756 198.566 um, _023209_ to net57993 on M6 at 135.276 201.232 um, ...
   PASS  ir  drop/VDD 0.31771 %, drop/VSS 0.28857 % (at most 0.5), at 86.34 mW
   PASS  mutants 93.3% and 85% with the extra bench; 83.3% and 75% by the design's bench alone
   PASS  drc (122 windows), gatesim 24 of 24, coverage 99.2% / 99.0%, exceptions, sdc, constrained

The nine shorts and the five other markers left lie in one strip of
5 x 19 um along the pin edge of the SRAM of bank 1, pair 1, high half, at
the east channel's west edge (x = 135.3 to 139.8 um, y = 195.6 to
214.1 um), where global route of 020a and 020f also overflowed most in that
channel. The buffer of the worst path and the two pins over the slew limit
stand at that strip as well.

A route mend, tried by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/route_mend.tcl`` takes the nets that sign-off's routing check names
(its ``routing/violations.txt``: 20 nets in the 14 markers), takes their
wires off and routes them again from new guides on the ECO stage's database.
Run by hand on a copy of 020p's ``10_eco.odb`` at three threads, outside the
build folder, it cleared the nine shorts and the cut spacing in five minutes;
the router's own report then held the 285 end-of-line keep-outs and 16 metal
spacings (every keep-out at the pins on the west edge, on M4) that it
had held after hold mending, and which sign-off's routing check did not
count in 020p. Neither timing nor sign-off was run on that
database, and it is not the layout signed off here: the mend is not a stage
of the flow yet.

020t, the top
-------------

The top of ``5822c79`` rebuilt on 020p's views at six threads: global route
without overflow, detailed route -103.7 ps with no marker, the ECO stage
-103.9 ps and hold -19.4 ps at FF, 87,107 instances. Sign-off, whole,
``--record``, twelve jobs, started on 020p's report: ``SIGNOFF OPEN``, 26
checks pass, in 1 hour 42 minutes (drc 5,319 s on 926 windows; the timing
audit done at 6,096 s)::

   SIGNOFF OPEN angolar_isu (not signed off): 26 passed; open: slack, electrical, levels
   fail setup/func/SS: -0.11802 ns (at least 0), mem_req_ready to u_req_merge3.u_skid_gate.u_icg/ENA; 140 of 39430 endpoints miss, by 1.471 ns in all
   fail output_setup/func/SS: -0.034752 ns (at least 0), u_req_merge3.out_payload[234]$_DFF_P_/QN to mem_req_data[209]; 8 of 10777 endpoints miss, by 0.2321 ns in all
   fail min_period/func/SS: -0.10327 ns (at least 0), u_partition0/clk; 6 of 6 endpoints miss, by 0.6196 ns in all
   fail hold/func/FF: -0.009304 ns (at least 0), opnd5_ready to u_partition5/opnd_ready; 288 of 39534 endpoints miss, by 0.9571 ns in all
   fail slew/func/SS: 6 pins over; worst u_partition1/opnd_data[1337] 0.3264 ns (at most 0.32), u_partition3/opnd_data[1337] 0.3264 ns (at most 0.32)
   PASS  ir  drop/VDD 1.7079 %, drop/VSS 1.7463 % (at most 1.9)
   PASS  mutants 90% and 85% with the extra bench; 83.3% and 85% by the design's bench alone
   PASS  drc, lvs, routing, gatesim 24 of 24, coverage 99.6% / 99.6%, clocks, exceptions, sdc, constrained

Own checks on 020p and 020t (``make`` targets, eight-thread layouts): scan
shift (16 and 17 chains), reset from X, BIST and TAP (16 SRAMs flagged, 16
expected), idle power (3.2%: cluster 11.5 mW idle against 356.2 mW in the
workload), equivalence of both routed netlists, the design figures (SLVT
25.1% and 18.1%, start utilization 62.26%, final 69.61%, top 79.75%,
channels 8.64 um) and the drop margin (0.318% + 1.746% = 2.064%, 2.580% at
1.25 times the power) pass. Flat timing fails: slow corner setup -127.5 ps
(``mem_req_ready`` into the request merge's gate enable), hold +11.4 ps;
fast corner, run by hand, setup +105.2 ps, hold -13.8 ps. ``make bench``
passes its 27 runs and ``make bench-powerup`` 1,500 of 1,500 states.

Against run 019
---------------

=================================================== ============== ==============
Figure                                              018p / 018t    020p / 020t
=================================================== ============== ==============
Partition setup at SS                               -27.1 ps       -94.2 ps
Flat timing, slow corner                            -31.1 ps       -127.5 ps
Partition clock pins at the top, short of the views 7.1 ps         103.3 ps
Top slew                                            met            6 pins over
=================================================== ============== ==============

Every figure of that table is worse than its 018 value, and worse than 019's
(-47.6 ps, -62.9 ps, 61.6 ps, 6 pins): the repair of the RTL did not close
the timing that ``c5d0d1e`` lost. The partition's route also fails routing
and lvs, which 019p passed, and its hold and slew, which 019p met.
