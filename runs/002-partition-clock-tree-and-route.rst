002 Partition, clock tree and global route
==========================================

This run took the issue partition through the clock tree and global route,
with the outline search of run 001. The outline came out at 203.904 x
285.120 um, 61.8% full at the start and 67% after placement (taps, port
buffers, the scan swap and repair).

::

   floorplan: outline 203.904 x 285.120 um, utilization 61.8%
   report: 6_detail_place setup WNS 40.4 ps, TNS 0.0 ps, hold WNS 20.9 ps
   report: 7_cts setup WNS -176.1 ps, TNS -1208.3 ps, hold WNS 17.0 ps
   report: 8_global_route setup WNS -313.2 ps, TNS -6782.0 ps, hold WNS 4.0 ps

Placement met the clock with 40 ps to spare. After the tree, the worst paths
all end at clock gate enables, which are checked at the gate's clock pin,
hundreds of picoseconds ahead of the registers behind it.

::

   Startpoint: mreq_ready (input port clocked by clk)
   Endpoint: u_mreq_queue.u_out_gate.u_icg (rising clock gating-check end-point clocked by clk)
         -176.1   slack (VIOLATED)
   Startpoint: opnd_ready (input port clocked by clk)
   Endpoint: u_opnd_queue.u_out_gate.u_icg
         -129.1   slack (VIOLATED)
   Startpoint: u_operand.cross_op[62]$_DFF_P_
   Endpoint: u_opnd_queue.g_entry[3].g_slot[2].u_slot_gate.u_icg
         -133.9   slack (VIOLATED)

The tree reaches the registers after 630 to 730 ps. Behind the root gate it
builds eight levels of BUFx12f before the second level of gates.

Global route overflowed. The congestion map showed two kinds of hot spot: the
SRAM pin edges along both channels, and the mouths of the channels at the
south token queues, where the queues narrowed the mouth to about 8 um.

::

   M5  1280523  977604  76.34%   0 / 7 / 49507
   M6   963336  773371  80.28%   5 / 0 / 44470
   [INFO GRT-9011] Tightest area (36.5, 42.2) (38.8, 44.5) um: 196% of what detailed routing
   can fill; 29.0% of the die is above 100%.

Cause and fix
-------------

The port paths come from ``mreq_ready``, ``opnd_ready`` and ``lret_valid``,
which drive clock gate enables without a register in between. Every
partition port is meant to be registered, and a register there removes
these paths. The gate enable from ``u_operand.cross_op`` needs the same
treatment in the RTL, or an enable that is computed a cycle earlier.

The token queues now stand 10 um away from the ends of the bank array, and the
10 um mouth of each channel carries a soft placement blockage, so the wires of
each channel can turn into the bands (run 003).

============== ============ =========== ============ ============
Stage          WNS          TNS         Hold         Overflow
============== ============ =========== ============ ============
placement      +40.4 ps     0           +20.9 ps
clock tree     -176.1 ps    -1208 ps    +17.0 ps
global route   -313.2 ps    -6782 ps    +4.0 ps      158,670
============== ============ =========== ============ ============

Detailed routing was not run. The router also warned of supply wires outside
the die (GRT-0041). These are the M1 and M2 rails of the bottom and top rows,
which are centred on the die edge, so that half of their 18 nm width lies
outside it. That is not fixed yet.
