001 Partition, first placement
==============================

This was the first run of the issue partition on its full RTL, through
detailed placement. Synthesis at the slow corner gave 54,395 standard cells,
20,509 of them registers, with 3.0% SLVT. The cell count is 11% over the
estimate of 49,000 and far from the 8-lane size, so ``LANES`` stays at 16.

The floorplan sized the core from 8,946 um2 of cells and 27,004 um2 of macros
at 62%. It took the width from the planned aspect and rounded the height up
to the next 8.64 um step, which gave 207.360 x 285.120 um and a starting
utilization of only 60.8%.

::

   floorplan: 16 SRAMs, 9 register files, macros 27004 um2, cells 8946 um2
   floorplan: outline 207.360 x 285.120 um, utilization 60.8%
   report: 6_detail_place setup WNS -82.0 ps, TNS -82.0 ps, hold WNS 21.0 ps

Only one endpoint missed. It is the BIST compare of an SRAM collar, where
``expect_q`` fans out to a 256-bit compare that ends in ``bist_fail`` in the
same cycle.

::

   Startpoint: u_regfile.g_bank[0].u_bank.g_pair[1].g_half[0].u_sram.expect_q$_DFF_P_
   Endpoint: u_regfile.g_bank[0].u_bank.g_pair[1].g_half[0].u_sram.bist_fail$_DFFE_PP_
    214.3  658.5 ^ _085215_/Y (NOR4xp25_ASAP7_75t_L)
          -82.0   slack (VIOLATED)

Cause and fix
-------------

The rounding lost 1.2 points of utilization, about 700 um2. The floorplan now
tries the heights on the grid around the planned aspect, takes the width that
each needs, and keeps the smallest outline (run 002).

The compare path belongs to the RTL of ``isu_sram_64x256``. A compare split
over two cycles (for example a registered OR of each 64-bit slice) removes it.

=================== ================== ==================
Figure              Before             After (run 002)
=================== ================== ==================
Outline             207.360 x 285.120  203.904 x 285.120
Starting use        60.8%              61.8%
Placed WNS          -82.0 ps           +40.4 ps
=================== ================== ==================

The floorplan check passed on this database (118,863 checks). The clock tree
and routing were not run.
