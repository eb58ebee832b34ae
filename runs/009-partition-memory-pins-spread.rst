009 Partition, memory request pins spread again
===============================================

Run 008 as it was, with the memory request pins spread over the whole inner
edge again (the handshakes stay at the middle of the outer edge). The
question was whether the ready fan-out still fails with the tree of runs 006
to 008, since run 005 had the old, deeper tree.

::

   report: 6_detail_place setup WNS 37.1 ps, TNS 0.0 ps, hold WNS 20.2 ps
   report: 8_global_route setup WNS -52.4 ps, TNS -8682.2 ps, hold WNS -4.0 ps
   u_mreq_queue.out_data[252] -> mreq_addr[252]    -52.4
   mreq_ready -> u_mreq_queue                      -28.8
   [INFO GRT-9011] Tightest area (37.6, 42.2) (39.9, 44.5) um: 148% of what detailed routing
   can fill; 33.3% of the die is above 100%.

============================ ============ ============
Figure                       Run 008      Run 009
============================ ============ ============
Global-route WNS             -109.9 ps    -52.4 ps
Global-route TNS             -1066 ps     -8682 ps
Overflow (track edges)       52,685       31,244
M6 overflow                  not kept     11,717
Die over routing capacity    36.8%        33.3%
============================ ============ ============

The ready paths now miss by 29 ps, against 108 in run 005, and the
congestion is lower, so the spread pins stay and the run goes on to
detailed routing.
