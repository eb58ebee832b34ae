025 Router run on to its own end, no marker mending
===================================================

025p is the partition on the RTL of commit ``8df34f5`` with the flow of
commit ``0cb99b7``, at eight threads; 025t is the top on 025p's final views
at six threads. Both levels were built from an empty build folder on a new
machine. 025p was signed off whole with ``--record`` (eight jobs).

Cause
-----

Up to global route 025p is 024p to the last digit (synthesis 60,021 cells,
detailed placement -9.9 ps, global route -139.8 ps with 15,655 overflowing
edges). The global router's congestion report puts most of the overflow at
x 70 to 90 um over the full height of the north band (y 230 to 285 um) and
the south band (y 0 to 50 um), which is where the west channel's east token
queue (x 78.2 to 86.6 um, pins on its west edge) stands over the end of SRAM
column 1, and along the west channel. Of the 400 nets that the worst gcells
of the north spot name, most have all their pins within x 60 to 80 um and y
240 to 280 um: the overflow there is the wiring of the cells and queue pins
in the 8.64 um pocket in front of the queue, not traffic through the band.
The four-row writeback port adds about 2,300 cells, most of them in the
west channel and the bands, and the pocket fills with cells of the
intake, select and token logic that it displaces.

Trials
------

=====  ===============================================  ==============  ==============  ===========================
Trial  Change against 024p's flow                        Global route    Overflow        Detailed route
=====  ===============================================  ==============  ==============  ===========================
025a   router run on (no bound of eight iterations)      -139.8 ps       15,655          -77.6 ps, 362 violations
025b   placement blockage of 3.24 um beyond each          -92.7 ps        20,974          2,201 violations at the
       token queue's halo on its pin side                                                eighth iteration, stopped
025c   blockage of 4.32 um                               -137.1 ps       20,317          not run
=====  ===============================================  ==============  ==============  ===========================

025a: the router stopped by itself after 16 iterations and 40 minutes with
362 violations, 269 of them end-of-line keep-outs on M4 at the fixed edge
pins, 23 shorts on M6 and 10 at (77.9, 273.7) um ("more nets than tracks"),
against 928 with 60 shorts on M6 after eight iterations (024p).

025b and 025c kept the cells out of a strip in front of each queue's pins.
Timing after global route improved in 025b, but overflow rose, and its
route held 2,201 violations at the eighth iteration where 025a's held 521,
so it was stopped. The blockage is not in the flow.

ECO stage on 025a's route. The first try, with the stage as in 024p: the
repair rounds kept round 2 (-18.3 ps at the repair's own extraction), the
third hold mending pass (6 ends) took the router's markers from 50 to 162,
and marker mending took 123 nets in markers to 597 markers; stopped. With
marker mending off it ended at -23.8 ps, hold +4.5 ps, and the router's
check found 53 shorts. A route mend of the 96 nets of those shorts (new
guides, incremental route) ended with 864 violations and was dropped. With
two hold mending passes and no marker mending (commit ``0cb99b7``) the stage
ended at -23.4 ps, hold +3.8 ps, with 32 shorts, 25 of them on M6 at x 70
to 80 um, y 230 to 270 um along the north token queue's pin edge.

025p
----

Stages::

   report: 6_detail_place setup WNS -9.9 ps, TNS -9.9 ps, hold WNS 8.0 ps
   report: 7_cts setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 4.9 ps
   report: 8_global_route setup WNS -139.8 ps, TNS -46524.7 ps, hold WNS -9.9 ps
   report: 9_detail_route setup WNS -77.6 ps, TNS -3639.5 ps, hold WNS 2.4 ps
   report: 10_eco setup WNS -23.4 ps, TNS -2605.8 ps, hold WNS 3.8 ps

The router's check on the ECO stage's database
(``reports/10_marker_mend_final.rpt``): 32 shorts, 16 metal spacings (the
SRAM columns' abutment at x 100 um, M1 to M4, which sign-off passed in
022p), 6 end-of-line spacings, 1 corner spacing and 256 end-of-line
keep-outs.

Sign-off of 025p, whole, ``--record``, eight jobs, 49 minutes::

   SIGNOFF FAIL issue_partition (not signed off): 22 passed; failed: routing, drc, lvs, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The items that failed::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_mreq_queue.g_entry[0].g_slot[1].value[137]$_DFF_P_/D 0.3559 ns (at most 0.32), rebuffer5462/A 0.3395 ns (at most 0.32)
         (the same pin at TT 0.3407 ns and FF 0.3332 ns, and in shift)
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.02286 ns (at least 0), mreq_ready to u_mreq_queue.held$_DFF_P_/D; 387 of 48483 endpoints miss, by 2.146 ns in all
   FAIL  lvs          6 of 7 items passed
         fail shorts: 31 shorts: net29104 to net5183, net26980 to net36242, _021194_ to net37831, net19210 to net35114, net38781 to net4303 and 26 more
   FAIL  routing      4 of 15 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (36.82, 97.74) in issue_partition, ...

Sign-off's routing check lists 55 violations: 33 shorts (29 on M6), 27 of
them at x 70 to 80 um, y 230 to 290 um, in the pocket in front of the north
token queue of the west channel, 4 at the west channel's west edge (x 30 to
40 um, y 90 to 110 um, where the drc spacings lie too) and 2 at x 0 to 20
um, y 43 um; the other 22 are end-of-line rules at the same places. No net
is open, and parasitics passes. Hold passes at every corner and mode (worst
+0.2 ps at FF). Passed: lock, size, placement, structure, design, grid,
crossings, macros, equivalence, rtl, parasitics, corners, bench (15 of 15),
coverage (100% lines, 99.5% branches with the extra bench), gate simulation
(24 of 24), power (89.2 mW), drop (0.33%), mutants (96.7% and 85% in
control with the extra bench, 86.7% and 75% by the design's bench alone).

Own checks on 025p and 025t's final netlists (``make check-scan
check-reset-x check-bist-netlist check-idle-power check-figures
equivalence-issue_partition equivalence-angolar_isu``): all pass, idle
power 3.2% of the workload. Flat timing (``make check-flat-timing``) fails
at the slow corner, setup -45.7 ps (``u_req_merge3.out_payload[96]`` into
the ``mem_req_data[71]`` output port), hold +11.3 ps; the fast corner, run
by hand since the check stops at the first failing corner, passes (setup
+146.5 ps, hold +2.6 ps).

025t
----

The top on 025p's final views, at six threads::

   report: 6_detail_place setup WNS 56.8 ps, TNS 0.0 ps, hold WNS 20.1 ps
   report: 7_cts setup WNS -49.2 ps, TNS -1507.3 ps, hold WNS 1.0 ps
   report: 8_global_route setup WNS -72.2 ps, TNS -6491.6 ps, hold WNS 5.5 ps
   report: 9_detail_route setup WNS -92.3 ps, TNS -2593.5 ps, hold WNS -4.5 ps
   report: block clock pins after the trim at SS: u_partition0 431.1, u_partition1 425.8, u_partition2 438.3, u_partition3 437.2, u_partition4 432.4, u_partition5 432.1 ps
   report: 10_eco setup WNS -34.6 ps, TNS -439.8 ps, hold WNS -2.3 ps
   report: finish_route left 0 markers

The ECO stage's worst path is partition 0's ``opnd_data[1421]`` output
into the ``opnd0_data[1421]`` port, whose arc in the partition's slow view
is 1,018.6 ps. Its hold mending found 67 ends under 5 ps at FF and could
put a delay cell on one only.

Sign-off of 025t, whole, ``--record``, fourteen jobs, 94 minutes::

   SIGNOFF FAIL angolar_isu (not signed off): 25 passed; failed: drc; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  slack        38 of 42 items passed
         fail setup/func/SS: -0.022703 ns (at least 0), opnd1_ready to u_partition1/opnd_ready; 33 of 39430 endpoints miss, by 0.2343 ns in all
         fail min_period/func/SS: -0.014214 ns (at least 0), u_partition0/clk; 6 of 6 endpoints miss, by 0.08528 ns in all
         fail hold/func/FF: -0.002891 ns (at least 0), wb4_data[336] to u_partition4/wb_data[336]; 32 of 39534 endpoints miss, by 0.03577 ns in all
   OPEN  electrical   10 of 13 items passed
         fail slew/func/SS: 6 pins over; worst u_partition1/wb_data[335] 0.1622 ns (at most 0.16), u_partition0/wb_data[335] 0.1622 ns (at most 0.16)
         fail port_buffers: 12774 ports meet logic with no buffer or pad between
   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (435.47, 572.70) in angolar_isu, (435.43, 572.70) in angolar_isu
   OPEN  levels       0 of 1 items passed
         fail issue_partition: build/signoff-runs/issue_partition/report.json says FAIL

The drc spot lies inside partition 3 (placed FN at 307.584, 302.4 um), at
its local (77.7, 270.3) um, the pocket of the north token queue; the
partition's own deck, which ran on 122 of 609 windows, did not draw it.
Passed among the rest: lvs, routing, parasitics, grid, the drop (1.81%,
12.6 mV), power (576.7 mW), bench (16 of 16), gate simulation (24 of 24),
coverage (99.6% and 99.4% by the design's bench alone) and mutants (83.3%
by the design's bench alone). ``make check-ir-margin``: (0.327% + 1.806%)
x 1.25 = 2.67%, within 3%.

Against the bar
---------------

The bar was no figure worse than 022p / 022t. 025p's setup (-22.9 ps) is
worse than 022p's (-20.5 ps), and lvs (31 shorts), routing, drc and slew
(3 pins) fail where 022p passed; hold passes. The top's sign-off reads setup
-22.7 ps (022t -23.3 ps), hold -2.9 ps (+7.6 ps), clock pins 14.2 ps over
the views' minimum period (met in 022t) and drc fails (passed), and flat
timing -45.7 ps against -22.3 ps. The bar is not met.
