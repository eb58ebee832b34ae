023 The partition with the four-row writeback skid
===================================================

This run lays out the partition on the RTL of commit ``f96948e``: a
writeback skid of four rows that passes on the oldest row whose bank queue
has room, and a full bank queue with both writes in one macro pair that takes
its pair when the skid wants the bank. The flow is that of run 021p. The run
went through the ECO stage and wrote the final views; it was not signed off,
and the top was not laid out on it.

Stages
------

The floorplan held 9,618 um2 of cells beside the 27,004 um2 of macros in the
fixed outline, a start utilization of 62.46%, and 21,743 flops (20,655 in
021p). The stage lines, at eight threads::

   report: 6_detail_place setup WNS -42.4 ps, TNS -11683.9 ps, hold WNS 1.5 ps
   report: 7_cts setup WNS -61.0 ps, TNS -47197.7 ps, hold WNS 6.8 ps
   report: 8_global_route setup WNS -111.8 ps, TNS -96256.3 ps, hold WNS 6.2 ps
   report: 9_detail_route setup WNS -62.9 ps, TNS -47403.3 ps, hold WNS -1.2 ps
   report: 10_eco setup WNS -64.5 ps, TNS -49144.0 ps, hold WNS 4.7 ps

At the detailed route, 1,049 of the failing ends, 98% of the negative slack,
were paths from ``mreq_ready`` into the memory request queue's output
register (``out_data`` -62.9 ps on 1,022 ends, ``out_meta`` -47.0 ps,
``held`` -41.0 ps). New paths of the skid read -10.4 ps (a bank's held flags
through the skid's choice of row into the bank queue's entry data) and
-12.3 ps (``wb_reg`` into ``bank_wanted``). The ECO stage could not repair
the ready paths.

CI
--

CI on this commit failed on the partition's routed gate, with the same
figures as the full build::

   routed: issue_partition markers OPEN, 268 markers, within the 440 markers of the pending row
   routed: issue_partition slow setup WNS -62.9 ps, hold WNS -1.2 ps
   routed: issue_partition fast setup WNS 91.3 ps, hold WNS -15.4 ps
   routed: issue_partition FAIL, setup -62.9 ps, worse than the -35.0 ps of the pending row own:check-routed-issue_partition:setup

What followed
-------------

Run 024 takes the skid's room from its own row counts (``8df34f5``), puts
``mreq_ready`` at the middle of the memory port's pin span and lets the
clock tree keep its buffer distance.
