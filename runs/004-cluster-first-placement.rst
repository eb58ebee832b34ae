004 Cluster, first placement
============================

This run placed the cluster top for the first time, on its full RTL, with the
six partitions as blocks. The RTL of the partition had grown since run 003, so
the partition was synthesized and placed again first, with the token queues
back at the ends of the bank array.

::

   partition: 57,586 cells, 20,653 registers, SLVT 0.9%
   floorplan: outline 205.632 x 285.120 um, utilization 61.7%
   report: 6_detail_place setup WNS 12.5 ps, TNS 0.0 ps, hold WNS 21.3 ps

The top was synthesized against the Liberty view of the placed partition and
gave 34,057 cells (16,281 registers, SLVT 0.7%). Its die is 514.944 x 889.920
um with 10 x 17 bumps. Of the 2,130 outer-edge ports of each column, all but
the two handshake ports of each partition stand on the track of their
partition pin. All 17 scan chains were stitched, chain k through
``u_partition0`` to ``u_partition5``, and the floorplan check passed at both
levels (171,692 and 123,363 checks).

::

   report: 6_detail_place setup WNS -314.7 ps, TNS -26848.1 ps, hold WNS 23.6 ps
   u_reset.u_reset_sync.q$_DFF_P_ -> wb5_ready      -307.4
   u_reset.u_reset_sync.q$_DFF_P_ -> opnd5_valid    -307.2
   u_reset.u_reset_sync.q$_DFF_P_ -> wb0_ready      -303.4

Cause
-----

``opnd<p>_valid`` and ``wb<p>_ready`` are ANDed at the top with
``ports_enable``, which comes from the one reset synchronizer at the north
end. Its path runs the length of the cluster to the outer edge of every
partition, inside the 589 ps that the 320 ps budget leaves. The fix is in the
RTL: a copy of ``ports_enable`` in a register next to each partition's port
pair, or the gating moved into the partition's own output registers.

Not run: the top's clock tree and routing, and the top's views of a routed
partition (the top used the placed partition's views).
