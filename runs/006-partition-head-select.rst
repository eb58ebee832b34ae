006 Partition, head row by pointer select
=========================================

This run tried a port queue that keeps the head row in its entry and drives
the port through a select on a registered pointer, so that the ready pins
reach only the pointers. Clock gates could be copied by the tree builder,
and global route kept a reserve of 0.25 on M2, 0.2 on M3 and 0.15 above. RTL
and flow at commit dd39acc.

::

   report: 6_detail_place setup WNS 30.3 ps, TNS 0.0 ps, hold WNS 20.3 ps
   report: 7_cts setup WNS 2.6 ps, TNS 0.0 ps, hold WNS 12.0 ps
   report: 8_global_route setup WNS -134.6 ps, TNS -118224.3 ps, hold WNS 7.3 ps
   u_opnd_queue.shown_ptr[1] -> opnd_data[1422]    -134.6
   [INFO GRT-9011] Tightest area (61.6, 53.6) (63.8, 55.9) um: 223% of what detailed routing can fill;
   44.5% of the die is above 100%.

The tree met the clock (skew 34 ps), but after global route the new select
was the worst path: the pointer flop fans out to 1,536 bits through nine
repeaters (260 ps) before the select and a long wire to the pin. The
ready-to-register paths were gone. A first version of the queue without the
extra entry also lowered the workload to 0.9715 rows a cycle, because its
memory requests met the arbiters a cycle earlier and left bubbles on the
shared memory port.

The smaller reserves cut the overflow count to 61,388 edges, but the
router's own estimate still put 45% of the die over what detailed routing
can fill, so the count had changed and the congestion had not.

Fix
---

The output register comes back (RTL of commit 07019d0), and the memory
request pins are placed in one 90 um block of the inner edge, with the
operand and writeback handshakes at the middle of the outer edge. The ready
fan-out then spans that block and not the whole edge (run 007).
