# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS with router violations left (run 011).
The partition now meets its IR-drop limit with a denser grid, which costs it
routing room; timing, routing and the top's hold are not closed.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 011 (M6 in cyan, over the four SRAM columns; the
red marks are the router's violations). The routed cluster is in
`doc/images/angolar_isu_routed.png`.

## Targets and measured results

Figures come from run 011 (`runs/011-hold-grid-and-scan-order.rst`), made with
the flow of commit `c29c291`, the sign-off runs recorded there and the own
checks on the final layouts. Earlier runs are in `runs/runs.rst`.

| Target | Goal | Measured | State |
| --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlist) | met |
| Testbench, 12 runs | all pass | 12 pass (sign-off bench and gatesim) | met |
| Coverage, lines and branches | 90% | 99.6% top, 99.1% / 99.0% partition | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 and 16 (run 011), top 26 and 19 (run 010) | met |
| Partition cells at synthesis | about 49,000 | 57,211 logic cells | recorded, over the estimate |
| SLVT share | at most 35% | 23.3% partition, 11.3% top (final layouts) | met |
| Partition start utilization | 62% | 62.2%, outline 205.632 x 285.120 um | met |
| Row channels | at most 12 um | 8.64 um | met |
| Partition setup, slow corner | 0 ps or better | -18.3 ps, 426 endpoints (sign-off) | open |
| Partition hold, all corners and modes | 0 ps or better | -24.8 ps at FF, 471 endpoints, SRAM data inputs; SS met | open |
| Top hold | 0 ps or better | -77.9 ps (wb0 to u_partition0, sign-off) | open |
| Flat timing, slow corner | 0 ps or better | setup -147.3 ps, hold -71.6 ps | open |
| Detailed routing | no violation | partition 11,998, top 1,582 router violations left | open |
| Partition static IR drop | at most 0.5% | 0.45% VDD, 0.39% VSS at 90.9 mW | met |
| Idle power | at most 15% of the workload | 2.8% (cluster 10.8 mW against 377.9 mW) | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the final netlists of both levels | met |
| Top IR drop, from the bump pads | at most 1.9% | 1.89% VDD, 1.77% VSS at 582.9 mW | met, with 0.01% to spare |
| SIGNOFF PASS, both levels | pass | not signed off | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels, the reference model
and testbench (12 of 12 runs pass, also on the gate netlists), coverage and
mutants at both levels, constraints for `func` and `shift`, the flow at both
levels from synthesis to GDS with a floorplan check, scan stitching and a
timing ECO stage, the early sign-off checks of both placed levels, the
IR drop of both levels, the equivalence and RTL checks, clock-domain crossings
and structure at both levels, the timing audit (sdc, exceptions,
constrained, clocks) of the routed partition, and the own checks for scan shift, reset from X, BIST and TAP, idle power and the design
figures on the final layouts.

Open, each with its row in `signoff/pending`:

- Routing. Detailed routing is cut off with violations left at both levels
  (partition 11,998, top 1,582), so DRC and LVS fail. The partition's denser
  grid met IR but took M3 to M5 room: a side run with the old grid had 36% of
  the die over capacity at global route against 42%, and run 010 ended with
  3,365 violations. A grid that meets both is the next step.
- Timing. The partition misses setup by 18.3 ps and hold at the fast corner
  by 24.8 ps on the SRAM data inputs. The top misses hold by 78 ps on the
  writeback and operand feeds: the partitions' registers are clocked about
  190 ps after the spine's mean (partition tree 467 ps deep, spine mean
  617 ps, partition pins at 338 ps). Two trials of hanging the partitions'
  clock pins on earlier tree nets failed (run 011); the partition's tree has
  to get shallower. Flat timing fails for the same reason.
- `scan_en` slew. The tree is buffered now, but copied clock gates stand
  far from it after the clock tree (295 partition pins over the limit). The
  flow repairs again after the tree since commit `3e0b3f9`, which has not run
  yet. The top's port-buffer item lists the ports that meet a partition pin
  with no buffer between, by design.
- IR margin. The requirements' 3% at 1.25 times the workload is judged by
  an own script that needs whole runs of both levels; the top's run 011 was
  partial. By hand, (0.45% + 1.89%) x 1.25 = 2.93%, which leaves little room.
- The top has not had a whole sign-off run in run 011: drc, lvs, the timing
  audit, bench, coverage, gatesim and mutants were left out to land within
  the day (they passed in run 010, drc and lvs aside).
- The partition's outline is not yet a goal among the limits, and RTL freeze
  is not declared.
- The partition has 57,211 logic cells, 17% over the planned 49,000, with
  LANES at 16. LANES = 8 elaborates but does not work.

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs.
- `make bench`, `make model`, `make LEVEL-STAGE` (synth, place, cts, groute,
  route, eco, final), `make own-checks`, `make signoff`.
