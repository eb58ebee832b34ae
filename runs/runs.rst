Runs
====

Each row is one run of the flow on the full design at the slow corner. Timing
is from the stage that the run reached, with estimated parasitics. Overflow
counts the global router's overflowing track edges. Cells are the instances in
the database at that stage, taps and buffers included, and area is the cell
and macro area. From run 006 on, the global router keeps smaller reserves above
M3, so its overflow counts are not comparable with earlier ones. The DRC count
is the router's own count when it stopped. Timing of a run that reached
detailed routing is still that of global route, and that of a sign-off row is sign-off's
(hold at the fast corner where that is worst). Run 011's top timing is that of global route and
its hold sign-off's.

===== ============= =============== ========== ========== ========= ========== ====== =========== ========
Run   Commit        Stage           WNS        TNS        Hold      Overflow   DRC    Area        Cells
===== ============= =============== ========== ========== ========= ========== ====== =========== ========
001   uncommitted   placement       -82.0 ps   -82.0 ps   +21.0 ps  not run    none   39,164 um2  85,068
002   uncommitted   global route    -313.2 ps  -6782 ps   +4.0 ps   158,670    none   39,178 um2  106,391
003   uncommitted   global route    -307.9 ps  -5145 ps   -4.5 ps   181,567    none   39,292 um2  103,662
004p  uncommitted   placement       +12.5 ps   0          +21.3 ps  not run    none   39,545 um2  89,568
004t  uncommitted   placement       -314.7 ps  -26848 ps  +23.6 ps  not run    none   362,410 um2 83,718
005   07019d0       global route    -130.1 ps  -106830 ps +9.7 ps   178,371    none   not kept    112,584
006   dd39acc       global route    -134.6 ps  -118224 ps +7.3 ps   61,388     none   not kept    105,963
007   uncommitted   global route    -149.2 ps  -27321 ps  +6.0 ps   53,019     none   not kept    105,926
008   43f87a5       detailed route  -109.9 ps  -1066 ps   +5.3 ps   52,685     13,752 not kept    105,874
009   82599d7       global route    -52.4 ps   -8682 ps   -4.0 ps   31,244     none   not kept    100,752
010p  34e88d4       sign-off        -12.8 ps   -12.8 ps   -72.2 ps  31,244     3,365  40,669 um2  100,752
010t  34e88d4       sign-off        see 010    see 010    -83.0 ps  not kept   1,216  not kept    96,082
011p  c29c291       sign-off        -18.3 ps   -3803 ps   -24.8 ps  65,447     11,998 not kept    100,743
011t  c29c291       sign-off        +5.3 ps    0          -77.9 ps  not kept   1,582  not kept    82,197
012ap f4eeee5       sign-off        -78.7 ps   -1305 ps   -27.0 ps  not kept   25,348 not kept    104,546
012at f4eeee5       detailed route  -103.3 ps  -3973 ps   +4.1 ps   0          1,600  not kept    79,332
012bp f9c6216       sign-off        -31.3 ps   -112.5 ps  -26.1 ps  61,463     25,509 not kept    106,047
012bt 13a4fb2       sign-off        -71.2 ps   -493.7 ps  -15.1 ps  16         1,640  not kept    83,308
012cp ce5a88d       sign-off        -56.5 ps   -1617 ps   -25.3 ps  61,463     25,247 not kept    106,427
013ap 7c362da       sign-off        -10.8 ps   -315 ps    -22.4 ps  61,463     24,290 40,868 um2  106,493
013at 7c362da       sign-off        -56.1 ps   -446 ps    -22.0 ps  1          1,608  not kept    79,959
013b  uncommitted   global route    -206.7 ps  -62059 ps  +24.4 ps  46,476     none   not kept    103,289
013c  uncommitted   detailed route  -169.0 ps  -44285 ps  +25.7 ps  32,821     7,707  not kept    104,072
013d  99288f2       sign-off        -123.4 ps  -23750 ps  -24.9 ps  18,660     7,430  not kept    104,215
013e  uncommitted   sign-off        -123.8 ps  -18140 ps  -22.9 ps  not kept   4,485  not kept    104,286
013f  uncommitted   sign-off        -87.2 ps   -9981 ps   -23.6 ps  not kept   7,221  not kept    106,818
014a  8b33390       sign-off        -61.5 ps   -4576 ps   -22.6 ps  25,447     4,651  not kept    104,235
014b  uncommitted   global route    -117.7 ps  -27169 ps  +24.8 ps  41,286     none   not kept    101,172
014cp d027cd3       sign-off        -43.6 ps   -7353 ps   -11.6 ps  16,981     2,948  40,581 um2  102,553
014ct d027cd3       sign-off        -127.4 ps  -860 ps    -11.8 ps  0          1,632  not kept    84,583
015a  uncommitted   global route    -220.6 ps  -49763 ps  +22.6 ps  20,628     none   not kept    104,403
015b  uncommitted   global route    -124.1 ps  -30356 ps  +22.7 ps  13,384     none   not kept    102,097
015c  uncommitted   global route    -184.5 ps  -143830 ps +21.3 ps  54,463     none   not kept    102,254
015dp 8474b9f       sign-off        -26.5 ps   -3294 ps   -7.2 ps   16,379     3,862  40,467 um2  100,520
015dt 8474b9f       sign-off        -60.6 ps   -587 ps    -24.7 ps  0          1,615  not kept    80,716
015e  uncommitted   global route    -338.8 ps  -24904 ps  -10.7 ps  45,269     none   not kept    101,043
015f  uncommitted   global route    -127.7 ps  -77096 ps  +23.5 ps  24,422     none   not kept    104,459
016a  uncommitted   global route    -124.1 ps  -30190 ps  +25.0 ps  16,379     none   not kept    100,520
016b  uncommitted   global route    -129.7 ps  -20510 ps  +25.6 ps  17,717     none   not kept    102,993
016c  uncommitted   global route    -107.6 ps  -7541 ps   +20.9 ps  18,661     none   not kept    105,544
016d  uncommitted   global route    -80.4 ps   -5345 ps   +11.5 ps  19,125     none   not kept    102,200
016e  uncommitted   global route    -181.9 ps  -53550 ps  -3.5 ps   16,909     none   not kept    105,088
016f  uncommitted   detailed route  -123.4 ps  -80352 ps  +23.6 ps  12,098     9,254  not kept    103,507
016g  uncommitted   global route    -105.6 ps  -35228 ps  +18.9 ps  18,253     none   not kept    105,917
016h  uncommitted   global route    -152.2 ps  -75760 ps  +15.3 ps  9,132      none   not kept    103,041
016i  uncommitted   global route    -203.9 ps  -92881 ps  +25.9 ps  short      none   not kept    105,617
016j  uncommitted   detailed route  -109.7 ps  -26334 ps  +27.4 ps  7,256      844    not kept    101,904
016k  uncommitted   global route    -233.9 ps  -115385 ps +25.4 ps  short      none   not kept    105,357
016m  uncommitted   global route    -160.5 ps  -74036 ps  +26.8 ps  1,978      none   not kept    101,022
016p  f94b87a       sign-off        -3.3 ps    -32.0 ps   +0.1 ps   7,256      24     not kept    101,941
016q  cb38099       sign-off        -61.2 ps   -29860 ps  +0.5 ps   7,068      0      not kept    102,144
016qt e31326c       sign-off        -68.8 ps   -739 ps    -16.1 ps  0          257    not kept    81,744
017a  20ce1a5       detailed route  -125.7 ps  -32864 ps  +5.2 ps   9,957      248    not kept    102,271
017b  uncommitted   detailed route  -268.4 ps  -109976 ps -18.2 ps  9,130      274    not kept    100,864
017c  uncommitted   ECO             -62.3 ps   -796 ps    +4.2 ps   2          0      not kept    78,733
017p  b10ccbe       sign-off        -59.9 ps   -11890 ps  -10.8 ps  7,209      0      13,388 um2  99,949
017pt b10ccbe       ECO             -103.8 ps  -1750 ps   -2.2 ps   2          0      not kept    79,749
017r  dd9e11c       sign-off        -20.4 ps   -5003 ps   -12.8 ps  7,579      0      not kept    102,145
017s  9bae7b8       sign-off        -20.6 ps   -4993 ps   -1.3 ps   7,579      0      not kept    102,333
018a  uncommitted   global route    -235.3 ps  -449800 ps not kept   10,566     none   not kept    not kept
018b  uncommitted   ECO             -27.0 ps   -8094 ps   +3.2 ps   8,303      284    not kept    104,990
018c  uncommitted   ECO             -102.7 ps  -9080 ps   -1.7 ps   6,304      286    not kept    102,113
018p  9829304       sign-off        -27.1 ps   -9388 ps   +7.0 ps   8,303      284    13,681 um2  104,990
018t  2fbf6f0       sign-off        -37.5 ps   -306 ps    +8.3 ps   1          0      not kept    88,807
019b  3b10d31       detailed route  -159.6 ps  -186404 ps -6.0 ps   6,155      265    not kept    101,045
019c  3fc2a60       detailed route  -223.8 ps  -134480 ps -12.1 ps  14,045     3,280  not kept    103,471
019p  c5d0d1e       sign-off        -47.6 ps   -19920 ps  +5.7 ps   6,945      262    13,580 um2  101,552
019t  c5d0d1e       sign-off        -33.9 ps   -1511 ps   +10.7 ps  101        0      not kept    94,737
020a  ec7861e       global route    -169.4 ps  -91536 ps  +1.4 ps   21,557     none   not kept    102,767
020b  uncommitted   placement       -165.5 ps  -19006 ps  -18.0 ps  not run    none   not kept    92,712
020c  uncommitted   placement       -32.9 ps   -32.9 ps   -18.3 ps  not run    none   not kept    91,115
020e  uncommitted   detailed route  -152.9 ps  -86770 ps  +1.5 ps   8,618      149    not kept    100,997
020f  55e8671       global route    -142.1 ps  -55741 ps  -7.0 ps   17,318     none   not kept    101,430
020g  uncommitted   placement       -171.2 ps  -584.4 ps  +7.6 ps   not run    none   not kept    91,759
020h  uncommitted   global route    -281.9 ps  -497652 ps -25.3 ps  4,441      none   not kept    100,420
020i  uncommitted   global route    -163.2 ps  -110031 ps -11.0 ps  8,280      none   not kept    101,655
020p  55e8671       sign-off        -94.2 ps   -10730 ps  -8.9 ps   8,280      493    13,514 um2  102,105
020t  5822c79       sign-off        -118.0 ps  -1471 ps   -9.3 ps   0          0      not kept    87,107
021a  71ce351       detailed route  -60.9 ps   -14436 ps  +4.1 ps   8,280      682    not kept    101,655
021b  uncommitted   clock tree      -4.6 ps    -24.1 ps   +5.2 ps   not run    none   not kept    101,223
021c  uncommitted   detailed route  -51.6 ps   -12200 ps  -7.0 ps   6,253      330    not kept    102,530
021d  uncommitted   detailed route  -33.8 ps   -5705 ps   +6.2 ps   6,202      433    not kept    103,425
021e  uncommitted   ECO             -65.0 ps   -14176 ps  -8.8 ps   8,280      300    not kept    102,132
021f  a24a616       detailed route  -173.0 ps  -46704 ps  -2.6 ps   not kept   lost   not kept    lost
021g  uncommitted   ECO             -128.5 ps  not kept   not kept  not kept   0      not kept    87,074
021h  uncommitted   ECO             -59.8 ps   -752 ps    -6.3 ps   0          0      not kept    89,879
021p  699cae1       sign-off        -20.5 ps   -2612 ps   +3.1 ps   6,202      433    13,756 um2  104,624
021t  699cae1       sign-off        -24.2 ps   -305 ps    +4.6 ps   0          0      not kept    87,045
022p  699cae1       sign-off        -20.5 ps   -2612 ps   +3.1 ps   6,202      433    13,756 um2  104,624
022t  a367760       sign-off        -23.3 ps   -343 ps    +7.6 ps   0          0      not kept    86,919
023p  f96948e       ECO             -64.5 ps   -49144 ps  +4.7 ps   not kept   268    not kept    101,645
024a  uncommitted   detailed route  -81.2 ps   -24270 ps  -5.6 ps   not kept   lost   not kept    not kept
024b  c6c7e8e       detailed route  -94.3 ps   -23299 ps  +7.8 ps   18,856     4,049  not kept    106,205
024d  uncommitted   detailed route  -66.1 ps   -5697 ps   +2.4 ps   15,655     928    not kept    101,980
024p  a9b0404       sign-off        -32.9 ps   -1714 ps   -2.8 ps   15,655     928    not kept    104,585
024t  a9b0404       ECO             -24.7 ps   -415 ps    +9.6 ps   not kept   0      not kept    89,423
025a  uncommitted   detailed route  -77.6 ps   -3640 ps   +2.4 ps   15,655     362    not kept    101,980
025b  uncommitted   global route    -92.7 ps   -9801 ps   +3.1 ps   20,974     none   not kept    103,593
025c  uncommitted   global route    -137.1 ps  -50700 ps  -9.4 ps   20,317     none   not kept    not kept
025p  0cb99b7       sign-off        -22.9 ps   -2146 ps   +0.2 ps   15,655     362    14,089 um2  103,666
025t  0cb99b7       sign-off        -22.7 ps   -234 ps    -2.9 ps   not kept   0      11,014 um2  89,907
===== ============= =============== ========== ========== ========= ========== ====== =========== ========

Runs 004, 010, 011, 012, 013, 014 and 015 have two rows, the partition (p) and the top (t), and runs 016q and 017p have the top in 016qt and 017pt; the top's area
counts the six partitions. Run 017c is the top of commit ``50fb542`` on 016q's views, and 017r the partition of commit ``dd9e11c`` rebuilt
from 017p's placement and 017s its ECO stage again, whose sign-off rows are ``signoff --only slack,electrical``; run 017p's area is cell area alone,
and run 017pt's row is the flow's own timing, since its whole sign-off run had not ended at landing. Run 019t is the top on 019p's views, its row from its whole sign-off run, which had not ended its timing audit at landing, and 019p's area is cell area alone. Runs 021a to 021h are the trials of run 021 (021a CI's replay of ``71ce351``; 021b to 021d the partition's clock tree from 021a's placement, routes bounded to eight iterations; 021e the partition's ECO stage alone on 020p's route; 021f the first full build, stopped; 021g and 021h the top on 020p's views), their DRC counts the router's report after detailed routing (021e: the rule check after the ECO stage; 021f's build folder was overwritten, so its overflow, markers and cells are lost). Runs 020a to 020i are the placement trials of run 020 (020i the flow of ``5822c79`` on ``55e8671``, repeated as 020p), 020p's area is cell area alone and its DRC count the router's before the ECO stage, which left 14 markers. Run 022p is 021p's layout signed off again with the pending list of run 022, and 022t the top's ECO stage run again on 021t's detailed route; the DRC count of 021p and 022p is the router's before the ECO stage. Runs 023p and 024 are in their records: 023p is the layout of ``f96948e`` to its ECO stage (DRC count CI's routed gate, before the ECO), 024a, 024b and 024d the partition's trials of run 024 (024a with one delay buffer ahead of the operand queue's output gate, not committed; 024d the tree distance of ``a9b0404`` at four threads), whose DRC counts are the router's after detailed routing; 024p's DRC count is the router's before the ECO stage, and 024t, the top on 024p's final views, was not signed off, so its row is its ECO stage. Run 002 met the clock at placement (+40.4 ps, TNS 0) and run 003 too
(+46.0 ps, TNS 0). Both lost it at the clock tree, on paths into clock gate
enables.

First synthesis
---------------

============ ============ ========== =========== ==============================
Level        Cells        Registers  SLVT share  Estimate
============ ============ ========== =========== ==============================
partition    54,395       20,509     3.0%        49,000
partition    57,586       20,653     0.9%        49,000, RTL of run 004
top          34,057       16,281     0.7%        33,000, partitions as blocks
============ ============ ========== =========== ==============================

Records
-------

- ``001-partition-first-placement.rst``
- ``002-partition-clock-tree-and-route.rst``
- ``003-partition-channel-mouths.rst``
- ``004-cluster-first-placement.rst``
- ``005-partition-gate-enables-and-tree.rst``
- ``006-partition-head-select.rst``
- ``007-partition-memory-pin-block.rst``
- ``008-partition-pin-access-and-first-route.rst``
- ``009-partition-memory-pins-spread.rst``
- ``010-first-full-pass.rst``
- ``011-hold-grid-and-scan-order.rst``
- ``012-views-on-extracted-wires.rst``
- ``013-recorded-runs-and-wider-channels.rst``
- ``014-early-memory-clock-and-longer-route.rst``
- ``015-floorplan-trials-and-a-bounded-tree.rst``
- ``016-queue-setback-and-port-margins.rst``
- ``017-row-end-keepouts-and-cluster-grid.rst``
- ``018-bank-pairs-and-tap-edge.rst``
- ``019-row-pairs-and-either-entry-drain.rst``
- ``020-pair-rows-from-registers-and-routes-first.rst``
- ``021-memory-lead-trim-and-marker-mend.rst``
- ``022-partition-clock-leaf-trim.rst``
- ``023-four-row-writeback-skid.rst``
- ``024-skid-row-counts-and-partition-tree-distance.rst``
- ``025-router-run-on-and-no-marker-mending.rst``
