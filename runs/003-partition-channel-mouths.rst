003 Partition, open channel mouths
==================================

Run 002 overflowed in global route, and its tightest spot lay at the south
mouth of the west channel, next to the token queues. This run moved the
token queues 10 um away from the ends of the bank array and put a soft
placement blockage over each channel mouth, so that the channel's wires could
turn into the bands. Everything else stayed as in run 002.

::

   report: 6_detail_place setup WNS 46.0 ps, TNS 0.0 ps, hold WNS 21.0 ps
   report: 8_global_route setup WNS -307.9 ps, TNS -5145.1 ps, hold WNS -4.5 ps
   M6   963336  840307  87.23%   7 / 0 / 73601
   [INFO GRT-9011] Tightest area (58.1, 21.7) (60.4, 23.9) um: 290% of what detailed routing
   can fill; 38.0% of the die is above 100%.

Placement still met the clock, but routing got worse. The tightest spot moved
with the queues, to the south queues of the west channel, and more of the die
was over its capacity. The hot spots therefore belong to the queues' own pins
and their wiring (the load-return data from the inner edge and the reads into
the collectors), not to the mouth of the channel.

======================= ============ ============
Figure                  Run 002      Run 003
======================= ============ ============
Placed WNS              +40.4 ps     +46.0 ps
Global-route WNS        -313.2 ps    -307.9 ps
Overflow (track edges)  158,670      181,567
Die over capacity       29%          38%
======================= ============ ============

Fix
---

The change is taken back, and the queues stand one halo from the array again.
The congestion of the partition stays open. The next things to read are the
queues' wiring to the inner edge and the south band at the outer edge, where
the east lanes' pins of lanes 12 to 15 run west under the west pair.

The floorplan check failed on this database at first, because a data
inverter (``CKINVDCx20``) that repair had put on the path from ``scan_in[5]``
stopped its chain trace. The check now follows those cells as well, and it
passed (120,244 checks).
