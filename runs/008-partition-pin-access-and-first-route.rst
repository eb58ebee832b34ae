008 Partition, pin access and a first detailed route
====================================================

Outer pins were lengthened to 0.4 um and the first M5 strap moved 2.7 um in
from the die edge. Otherwise as run 007 (memory request pins in one 90 um
block). Flow at commit 43f87a5.

::

   report: 6_detail_place setup WNS 49.2 ps, TNS 0.0 ps, hold WNS 19.9 ps
   report: 7_cts setup WNS 2.8 ps, TNS 0.0 ps, hold WNS 15.0 ps
   report: 8_global_route setup WNS -109.9 ps, TNS -1066.4 ps, hold WNS 5.3 ps
   [INFO GRT-9011] Tightest area (36.5, 42.2) (38.8, 44.5) um: 169% of what detailed routing
   can fill; 36.8% of the die is above 100%.

Every pin now had an access point, and detailed routing ran. It did not
converge: 24,563 violations after the third iteration, then 17,728, 14,539
and 13,752 after the twelfth, 30 minutes in, when the run was stopped.

::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing      233      0    330      0    709      0    717      0    694
   Short              417      0    401      0    404      0   1670      0   6985

Most violations were M6 shorts. M6 is the only horizontal layer over the
macros, which block M1 to M4. Binned over the die, two thirds of the M5 and
M6 violations lay in the south band west of x = 80 um, where the east lanes'
south pins, the operand queue and the memory request wires meet, and most of
the rest along the macro pin edges of both channels. The memory pin block
also gathered the 1,024 request wires into 90 um of M6 height over the east
column.
