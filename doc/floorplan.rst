Floorplan and power grid
========================

Angolar-ISU is built in two levels. The issue partition is hardened once and
placed six times as ``u_partition0`` to ``u_partition5``. The cluster top,
``angolar_isu``, holds the six copies in two columns beside a central spine.
This document derives the sizes, margins and grid of both levels. The flow
scripts that build them are ``flow/issue_partition/floorplan.tcl``,
``flow/issue_partition/pdn.tcl``, ``flow/angolar_isu/floorplan.tcl`` and
``flow/angolar_isu/pdn.tcl``. Every object is found by a query on its master
or its port name, never by a typed coordinate list.

The grid
--------

The routing tracks of ASAP7 have pitches of 36 nm (M1 to M4 across), 48 nm
(M4 and M5) and 64 nm (M6 and M7). Their common multiple across the rows is
1.728 um. The row height is 0.27 um, and 8.64 um is the smallest height that
is a whole number of rows and of all three track pitches. The partition's
width is therefore a multiple of 1.728 um and its height a multiple of
8.64 um, and so are its origins at the top and the row pitch of a column. A
mirrored copy then has its pins on the same tracks as an upright one, because
its pins sit on the horizontal layers M4 and M6, whose tracks only depend on
the height.

Partition outline
-----------------

The outline is set by a starting utilization of 62%, counting standard cells
and macros over the core, at the first synthesis. The floorplan script reads
the synthesized netlist, adds the area of every cell and macro, divides by
0.62, and takes the smallest outline on the grid that holds that area, near
the planned aspect of 270 by 200 um.

================================= =================
Item                              Area
================================= =================
16 x ``fakeram7_64x256``          24,898 um2 (33.25 x 46.8 um each)
9 x ``fakeregfile_64x64``         2,107 um2 (8.36 x 28.0 um each)
Standard cells, first synthesis   8,946 um2 (54,395 cells)
Sum                               35,950 um2
Core at 62%                       57,984 um2
================================= =================

The script tries the heights on the 8.64 um grid around the planned aspect,
takes for each the narrowest width on the 1.728 um grid that holds the core,
and keeps the smallest of these outlines. The first synthesis thus gives an
outline of 203.904 x 285.120 um (58,137 um2), which is 61.8% full. The RTL
of run 004 gave 205.632 x 285.120 um at 61.7%. The outline is written into ``flow/issue_partition/settings.tcl``
(``outline``) once the RTL is frozen, and then stays fixed.

The outline must also hold the bank array. Across, that is a gap of 3.456 um
at the outer edge, four SRAM columns of 33.25 um, two channels of 32.4 um and a
strip of at least 3.456 um at the inner edge, 204.7 um in all (the columns'
origins are rounded up to the 0.432 um grid, which leaves 4.3 um at the inner
edge of the fixed outline). Up, it is four SRAMs at a pitch of 49.68 um and a
token queue with its halos above and below, 260.5 um in all. The script takes
the larger of the two sizes in each direction.

The channels were 25 um wide, with a 15.552 um strip at the inner edge and
the SRAMs 47.52 um apart, until run 013. Global routing then left 61,463
track edges over capacity and the router 25,247 violations; moving the inner
strip's width into the two channels and opening a 2.88 um gap between the
SRAMs of a column took that to 18,660 and 7,430 (run 013, where each change is
also given alone).

Partition placement
-------------------

The register file is split by lanes. The SRAMs of lanes 0 to 7 (bits 0 to 255
of every row, the ``g_half[0]`` macro of each pair) stand in the west pair of
columns, and those of lanes 8 to 15 in the east pair. The SRAM pins are all on
the left edge (M4), so the west column of each pair is mirrored (MY) and the
east column is upright (R0). Both columns then face the 32.4 um channel between
them, which holds the bank crossbar and the collectors of those lanes. The two
pairs stand back to back, with no channel between them.

================= ============ ============= ===========================
Column            Lane half    Orientation   Faces
================= ============ ============= ===========================
0 (west)          lanes 0-7    MY            the west channel
1                 lanes 0-7    R0            the west channel
2                 lanes 8-15   MY            the east channel
3 (east)          lanes 8-15   R0            the east channel
================= ============ ============= ===========================

Four SRAMs stand in each column at a pitch of 49.68 um (23 rows of 2.16 um),
which leaves 2.88 um between them and keeps every origin on the row grid.
That gap holds no rows (the halos cover it) and carries wires across the
column on M2 and M4 under the SRAMs' pins, where a gap of 0.72 um had drawn
more wires than it has tracks.
Macro origins sit on a 0.432 um grid across (a multiple of the 48 nm M4 track
and the 54 nm site) and a 2.16 um grid up, so every SRAM pin lies on an M4
track. Every macro has a 2.16 um halo that is kept free of rows.

The eight token-queue register files stand at the two ends of their lanes'
channel, two at each end, one halo away from the end of the bank array. Each
stands over the end of the SRAM column beside the channel, so the whole
32.4 um mouth is left for the wires between the channel and the band. Inside
the channel they left 15.7 um of it, where the router's worst places lay
(run 014). Each queue also stands 8.64 um back from the channel's edge
(queue_setback). With its pins in line with the SRAM's pin edge, the queue
extended that edge's wall of pins to the die's north edge, and the wires that
turn from the east channel into the north band crowded along it: global
routing was 16,379 tracks over its adjusted capacity, against 7,256 set back
(run 016). Moving them 10 um further out, with a
soft blockage over the channel mouth, made global routing worse (run 003). The op buffer stands at
the inner edge in the north band, next to the select logic and the memory
request registers, which the placer draws to the inner-edge pins.

Partition pins
--------------

The operand and writeback ports (about 2,130) leave on the outer (west) edge,
the other 1,750 on the inner (east) edge. All pins are on M4 and M6, at least
two tracks apart.

==================================== ========== ====================================
Pins                                 Edge       Where
==================================== ========== ====================================
``opnd_*``, ``wb_*`` of lanes 0-7    west       beside the bank array
``opnd_*``, ``wb_*`` of lanes 8-11   west       band above the array
``opnd_*``, ``wb_*`` of lanes 12-15  west       band below the array
``opnd_*``, ``wb_*`` control         west       beside the bank array
all other ports                      east       whole edge
==================================== ========== ====================================

With one pin every second track, M4 holds 10.4 pins a micron and M6 7.8, so
an edge holds 18.2 pins a micron. Beside the 189.4 um array the west lanes need
about 1,100 pins (5.8 a micron). The east lanes' 1,024 data pins share the two
bands, about 87 um of edge, at 11.8 pins a micron, or 65% of what the two
layers hold. The bank array blocks M4 up to the outer edge, so the outer
column stands 3.456 um in from the edge, and the M4 pins beside it climb to M5
and M6 in that gap.

The M6 supply straps run to the west and east edges in VSS and VDD pairs,
one pair every 5.4 um. Pins keep 0.13 um clear of each pair, and the inner
edge has no pins beside the op buffer (its 28 um plus the halo and 1.08 um at
each end). The op buffer's M4 supply shapes stand 3.7 um from the edge, and
its macro grid runs an M5 strap just inside the edge whose via stacks at each
end put M4 pads on the pins' track (run 016q: two shorts at the rails just
outside a gap that stopped at the halo). The pins are placed before
the grid, and without these gaps some stood 0.012 um from a strap: run 016p
ended its route with 539 end-of-line keep-out markers at the edges, and
sign-off's lvs found 10 shorts there. The gaps take 12.5% of each edge, so an
edge holds about 15.9 pins a micron, and the bands still hold their pins.

Partition clock tree
--------------------

The tree builder drives the partition's 20,655 registers from the root gate
and the warp and stage gates, 15 buffer levels deep and 456 to 492 ps at the
slow corner by its own estimate. The 34 clock pins of the 16 SRAMs and 9
register files are then moved onto an early branch of their own
(``flow/memory_clock.tcl``). Each pin gets a buffer beside it, fed from the
net of the same tree, below the same clock gate, whose driver stands within
25 um and arrives at the fast corner at least 45 ps plus the new buffer's
delay ahead of the registers' mean. Pins that still come out short are moved
to an earlier net, a few rounds. The branch that the builder drew to the pin
is taken out. The nearest net that is early enough often lies far up the
tree, so a pin that comes out more than 10 ps over the lead gets delay
buffers ahead of its own buffer, one a round, until it is within that.

The memories need 50 ps of hold at every input and corner, and their write
data come from registers through a single gate. With their clock pins
balanced to the registers, nearly every memory input needs a delay cell, and
these stand in the channels, which global routing already finds full. With
the early branch none does after the tree stage, and the 218 ps read starts
early. You pay for it in setup at the memory inputs, of which the address
paths have the least slack: each picosecond of lead at the fast corner costs
nearly two at the slow one. Run 020p's leads of 50 to 115 ps (60 wanted,
no delay buffers) left every memory input at least 27 ps of hold slack at
the fast corner, a register file with a lead of 10 ps as well, which is why
the lead is now 45 ps and held to at most 55.

The early branch must start close to the pin, because ASAP7's wires are slow.
A buffer at a distant tree net and 100 um of M5 to the pin take some 90 ps
with the pin's 25 fF at the end, more than the lead.

Each early branch ends in a BUFx4. A BUFx12f there drives nothing more, and
two of them side by side at a register file's clock pins made the
partition's worst drop (0.529% VSS in run 014c; 0.435% with BUFx4 in 015d).

No wire of the tree runs more than 70 um between two of its cells
(``clock_buffer_distance``). The builder estimates its wires at placement,
where a net of the operand queue's output gate with five loads spread across
the bank array looked short; routed over the SRAMs it came to 363 um with
347 ps of slew at its far end, and the registers behind it stood 133 ps after
the mean (run 014c). With the bound, the registers' clock arrival spreads over
102.7 ps on the routed partition (174.1 ps in 014c).

The lane channels stay 32.4 um wide. Both are at their capacity in the
present outline: trial 015f gave the east channel 3.456 um more, which
cooled it, and the west channel then overflowed along both edges.
The SRAM and register file pins lie on the M4 tracks only upright or
mirrored in x; turned over in y (MX), 2,916 pins had no access point
(trial 015b).

Cluster outline
---------------

The top places the partitions in two columns of three. Partition p stands in
row p/2 from the north and in column p%2 from the west. The west copies are
upright (R0) and the east copies mirrored (MY), so both outer edges face out.

===================================== ===================================
Item                                  Size
===================================== ===================================
Gap at each outer edge                1.728 um (one grid step)
Partition column                      partition width
Spine                                 100.224 um (58 grid steps)
Channel between rows                  8.64 um
Margin at the north and south edges   8.64 um
===================================== ===================================

The channel between rows is one grid step up (8.64 um), within the 12 um that
is allowed, so the row pitch is the partition height plus 8.64 um and stays on
the grid. A 12 um channel would put the middle row 3.36 um off the grid and its
pins off the M6 tracks. With a partition of 205.632 x 285.120 um the cluster
is 514.944 x 889.920 um, taller than the planned 827 um because the partition
came out 285 um tall and the north and south margins take 8.64 um each.

The outer-edge gap exists because the partitions block every layer up to M6,
and the cluster's ports on M4 and M6 need room at the die edge. The core
leaves the two gaps out, so they hold no rows, rails or straps. Each
``opnd<p>_*`` and ``wb<p>_*`` port takes the layer and track of the partition
pin behind it, so the top's wire to it is a straight 1.728 um run. The
partition's own port buffer drives these pins, so the top puts no buffer on
them.

The north edge carries ``op_*``, ``s_axi_*``, the TAP (``tck``, ``tms``,
``tdi``, ``tdo``, ``trst_n``), ``clk``, ``rst_n``, ``axi_phase`` and the scan
and test pins, within the spine's width. The south edge carries ``mem_*``
within the spine's width. Both use M5 and M7, at least two tracks apart, and
keep off each M5 strap pair, whose via stacks stand on the edge rails (run
016qt: 127 router markers at ports placed on them).

Power grid
----------

The partition has its own grid, and the top joins it on the partition's M6
straps.

============ ======= ========== ============ ======== ===============================
Level        Layer   Width      Pair step    Pitch    Role
============ ======= ========== ============ ======== ===============================
partition    M1, M2  0.018 um   rows         0.27 um  rails
partition    M5      0.12 um    0.192 um     2.7 um   straps, and over every SRAM
partition    M6      0.16 um    0.256 um     5.4 um   straps and supply pins
top          M1, M2  0.018 um   rows         0.27 um  spine rails
top          M5      0.12 um    0.192 um     5.4 um   spine straps
top          M6      0.288 um   0.384 um     10.8 um  spine straps
top          M7      0.544 um   1.088 um     10.8 um  ties M8 to M6
top          M8      2.0 um     3.0 um       10 um    bump rows
top          M9      2.0 um     3.0 um       10 um    bump columns, supply pins
============ ======= ========== ============ ======== ===============================

The top's M7 pairs stand 6.8 um from the core's corner, which keeps every
pair at least 2.6 um from each partition edge. With a VDD strap across the
west column's spine edge the top's route kept 188 markers there (run 016qt),
and the grid stage now stops if a pair comes within 1 um of an edge.

The SRAMs have their supply on M4 rails, so the partition's M5 straps, which
run over them, are tied down to those rails by vias. The M6 to M7 vias use a
cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, which keep the
cuts apart by the spacing that the rules ask for.

The partition's drop is set by the M1 and M2 rails, which carry each row's
current to the nearest M5 strap, so the M5 pitch decides it. With M5 every
5.4 um the drop was 1.26% (run 010), spread over the whole die rather than
held in a few spots, and the channels, whose clock buffers and crossbar are the
most active cells, need the dense straps most. ``make grid-estimate
GRID=scripts/grids/NAME.tcl`` redraws a placed partition's grid and estimates
its drop and global route, to compare grids before a run. Its figures rank
grids only: they use the timer's default activity.

Rows stop at the macro halos, and there the first M5 strap of a row segment
can stand over 2 um in. Cells beyond it hang on the rails alone, and run 016q's
worst drop (0.542%) sat at buffers within 0.3 um of such ends. Placement
blockages keep logic out of each such stub beyond 1.0 um from the strap where
the strap stands more than 1.25 um in (about 620 um2), and the ECO stage
removes them before the rows are filled. Run 017p dropped 0.30% and 0.31%.
Extra strap pairs at those ends were tried first, and the router stalled on
the via stacks that they put beside the SRAMs' pins (run 017a).

Bumps
~~~~~

The bumps lie on a 50 um grid over the whole cluster, centred on the die, VDD
and VSS alternating like a checkerboard (the bump in column i and row j is VDD
when i + j is even). M8 and M9 carry a VDD and VSS pair every 10 um. Two pairs
stand 5 um either side of each bump row and column, so each bump lands on two
straps of its own rail (VDD at -6.5 and +3.5 um from the bump centre, VSS at
-3.5 and +6.5 um). M8 and M9 allow straps of at most 2 um, and straps of
1 um and wider must stand 1 um apart.

``flow/angolar_isu/pdn.tcl`` writes the bumps as feed points on their own
M9 straps into ``build/angolar_isu/bumps.toml``, in the form of the
``[power]`` table of the sign-off configuration (``sources.VDD`` and
``sources.VSS``, each point as layer, x and y in um).

Static drop
~~~~~~~~~~~

The drop must stay within 3% of the supply at 1.25 times the peak-workload
power, which is 2.4% at the workload's own power. The partition takes 0.5% and
the top 1.9%, since the two drops add.

The peak workload draws about 437 mW. That is 35 mW of standard cells in each
partition and 25 mW at the top, plus the SRAMs at 1.6 mW for each 64x256 and
0.9 mW for each 64x64 (33.7 mW a partition). At 0.7 V this is 0.62 A, or 1.9 uA
for each square micron of the cluster.

In the partition, the M6 straps are its supply pins, so the drop is that of the
M5 straps between M6 straps and of the rails between M5 straps. A uniformly
loaded strip of length L, fed at both ends, drops J r L^2 / 8, where J is the
current per micron of strip and r its resistance per micron.

================================ ========= =========== ========== ==========
Path                             L         r           J          Drop
================================ ========= =========== ========== ==========
M5 strap between M6 straps       10.8 um   3.9 ohm/um  10 uA/um   0.57 mV
M1 and M2 rails between M5       5.4 um    28 ohm/um   0.5 uA/um  0.05 mV
================================ ========= =========== ========== ==========

That is 0.62 mV, or 0.09% of 0.7 V, and 0.2% where the load is twice the mean,
within the partition's 0.5%.

At the top, the drop of the M8 and M9 mesh is worked out by
``flow/grid_drop.py``, a resistor model of the VDD straps of the whole
cluster. It takes 0.4 ohm a square on both layers, holds the crossings under
each VDD bump at the supply and spreads the load by area. Two pairs of 1.6 um
straps under each bump row and column alone drop 3.79% at 1.25 times the peak
power. With pairs of 2 um straps every 10 um the mesh drops 1.20% at the
workload's own power (8.4 mV) and 1.50% at 1.25 times the peak.

::

   python3 flow/grid_drop.py --width 514.944 --height 889.920

That leaves 0.7% of the top's 1.9% for the M7 straps, the vias and the spine
grid. These figures are estimates, and the drop that counts is the one that
sign-off measures with the bumps as sources.
