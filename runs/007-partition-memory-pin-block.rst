007 Partition, memory request pins in one block
===============================================

The output register of the port queues came back, and the memory request
pins were placed in one 90 um block at the middle of the inner edge, with
the operand and writeback handshakes in 4 um at the middle of the outer edge.
In run 005 the memory pins spread over 205 um of the inner edge and
``mreq_ready`` stood at its north end, so its fan-out to the 1,024 hold muxes
spanned the whole edge.

::

   report: 6_detail_place setup WNS 35.5 ps, TNS 0.0 ps, hold WNS 20.1 ps
   report: 7_cts setup WNS 3.2 ps, TNS 0.0 ps, hold WNS 15.0 ps
   report: 8_global_route setup WNS -149.2 ps, TNS -27321.1 ps, hold WNS 6.0 ps
   u_mreq_queue.out_data[132] -> mreq_addr[132]     -149.2
   mreq_ready -> u_mreq_queue.out_data              -95.1

The ready paths improved by 13 to 36 ps and TNS fell from -106,830 to
-27,321 ps. The worst path was now the memory output register's own wire
to its pin: a weak inverter (INVxp67, 128 ps) drove the long net and repair
at global route left it.

A trial of detailed routing on run 006's database stopped before routing:
78 outer-edge pins beside the bank array had no access point (DRT-0073).
Their pin shapes were 69 nm long at the die edge, and the first M5 strap
pair stood 0.24 to 0.55 um in from that edge, over the only M5 tracks that
could reach them.
