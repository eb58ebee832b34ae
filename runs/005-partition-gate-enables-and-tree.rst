005 Partition, gate enables out of the ports and an LVT tree
============================================================

Run 004 left two kinds of late path into clock gate enables: the
writeback ``wb_valid`` pin into the entry gates of ``u_wb_port``, and the
gated op register ``u_operand.cross_op`` into the slot gates of the operand
queue. The writeback entry gate now opens on the registered ready alone, and
the op kind is decoded into a flop on the free-running clock. The clock tree
is built from LVT buffers with clock wires estimated on M5, and global
placement makes room for routes. RTL and flow at commit 07019d0.

::

   report: 6_detail_place setup WNS -25.0 ps, TNS -95.4 ps, hold WNS 21.1 ps
   report: 7_cts setup WNS -9.3 ps, TNS -972.1 ps, hold WNS 14.6 ps
   report: 8_global_route setup WNS -130.1 ps, TNS -106830.1 ps, hold WNS 9.7 ps
   M5  1290677  1127319  87.34%   0 / 9 / 62592
   M6   971454   804241  82.79%   6 / 0 / 54139

The tree now reaches the registers after 470 to 580 ps, against 630 to 730
in run 002, and the worst path after the tree was 9 ps short, against 176.
Global route still overflowed on every layer (178,371 edges). A heat map of
the congestion report put the overflow in the south band below the bank
array, at the mouths of both channels and along the macro pin edges. The
nets there belong to the operand queue (five entries of three 512-bit rows)
and the memory request queue. The worst paths after global route start at
``mreq_ready`` and end at the memory queue's output register, whose 1,024
hold muxes take the pin.

========================= ============ ============
Figure                    Run 004      Run 005
========================= ============ ============
Clock tree WNS            not run      -9.3 ps
Clock tree insertion      not run      470-580 ps
Global-route WNS          not run      -130.1 ps
Overflow (track edges)    not run      178,371
========================= ============ ============
