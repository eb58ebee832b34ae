# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS with router violations left. Run 012 found that the
partition's timing views had been timed without wires, which had put the
partitions' registers about 190 ps behind the spine's; the top is now balanced
to corrected views and flat hold is met at the slow corner. Timing, routing,
DRC and LVS are not closed.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 012b, drawn from its DEF with every routing layer
(M6 in cyan), over the four SRAM columns. The routed cluster of run 012b,
with the six partitions beside the spine, is in
`doc/images/angolar_isu_routed.png`. Run 011's cluster GDS has the three
mirrored partitions one width off; the merge is fixed since commit `13a4fb2`.

## Targets and measured results

Whole sign-off runs come from run 011 (`runs/011-hold-grid-and-scan-order.rst`,
flow of commit `c29c291`; the top's whole run was made on the same layout with
the configuration of commit `5122601`). Partial sign-off runs and own checks
marked 012 come from run 012 (`runs/012-views-on-extracted-wires.rst`): trial
012b (partition of commit `f9c6216`, top of commit `13a4fb2`) and trial 012c
(partition of commit `ce5a88d`, the flow as it stands). Earlier runs are in
`runs/runs.rst`.

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlist) | 011 | met |
| Testbench, 12 runs | all pass | 12 pass (sign-off bench and gatesim, both levels) | 011 | met |
| Coverage, lines and branches | 90% | 99.6% top, 99.1% / 99.0% partition | 011 | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 and 16, top 26 and 19 | 011 | met |
| Partition cells at synthesis | about 49,000 | 57,211 logic cells | 011 | recorded, over the estimate |
| SLVT share | at most 35% | 23.3% partition, 11.3% top (final layouts) | 011 | met |
| Partition start utilization | 62% | 62.2%, outline 205.632 x 285.120 um; 69.8% final | 011 | met |
| Row channels | at most 12 um | 8.64 um | 011 | met |
| Partition setup, slow corner | 0 ps or better | -56.5 ps, 189 endpoints (sign-off; -31.3 ps in 012b) | 012c | open |
| Partition hold, all corners and modes | 0 ps or better | -25.3 ps at FF, 694 endpoints, SRAM inputs; SS met | 012c | open |
| Partition slew and load | sign-off's limits | 256 pins over at SS, worst 0.43 ns; 5 over the load limit | 012c | open |
| Top timing | 0 ps or better | setup -71.2 ps (`opnd0_ready` into a partition), hold at SS met, -15.1 ps at FF (sign-off); run 011: hold -77.9 ps | 012b | open |
| Flat timing | 0 ps or better | slow: setup -74.8 ps, hold +4.8 ps; fast: hold -34.9 ps | 012b | open |
| Detailed routing | no violation | partition 25,247 (012c), top 1,640 (012b) router violations left | 012 | open |
| Partition static IR drop | at most 0.5% | 0.45% VDD, 0.39% VSS at 90.9 mW | 011 | met |
| Top IR drop, from the bump pads | at most 1.9% | 1.89% VDD, 1.77% VSS at 582.9 mW | 011 | met, with 0.01% to spare |
| IR drop of both levels at 1.25 times the workload | at most 3% | 2.92% (0.450% + 1.886%, scaled by 1.25, own script, since `signoff` has no setting that scales power) | 011 | met |
| Idle power | at most 15% of the workload | 2.8% (cluster 10.8 mW against 377.9 mW) | 011 | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the final netlists of both levels | 011 | met |
| Equivalence of the routed netlists (eqcheck) | equal | both levels equal to the RTL | 011 | met |
| SIGNOFF PASS, both levels | pass | not signed off | 011 | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels (frozen at commit
`0fb0d99`, see the specification), the reference model and testbench (12 of
12 runs pass, also on the gate netlists), coverage and mutants at both levels,
constraints for `func` and `shift`, the flow at both levels from synthesis to
GDS with a floorplan check, scan stitching and a timing ECO stage, the early
sign-off checks of both placed levels, the IR drop of both levels and its
margin, the equivalence and RTL checks, clock-domain crossings and structure
at both levels, the timing audit of the routed partition, and the own checks
for scan shift, reset from X, BIST and TAP, idle power, equivalence and the
design figures on the final layouts. Both levels have had a whole sign-off run
(run 011).

Open, each with its row in `signoff/pending`:

- Routing. The partition's global route leaves 46% of the die over capacity
  and the router stops after five rounds with 25,247 violations (run 012), so
  DRC and LVS fail. The congestion lies in the two channels, whose SRAM pins
  fill every M4 track over 15 um of each macro edge, and on M6, which carries
  the west lanes over the SRAM columns. The grid that meets IR costs room too,
  but no sparser grid met 0.5% (`make grid-estimate`, run 012). The floorplan
  or the channels' logic has to change.
- Timing. The partition misses setup by 56.5 ps (31.3 ps before the slew
  repair at global route) and hold at the fast corner by 25.3 ps at the SRAM
  inputs. With corrected views the top's hold is met
  at the slow corner, and its misses are budget questions between the levels:
  input ports into clock gate enables and straight into partitions, partition
  outputs into spine registers, and the cluster's memory-request outputs
  (flat timing). Hold at the fast corner misses on writeback inputs that go
  straight into the partitions.
- Slew and load. The tree stage now repairs `scan_en` and `test_mode` nets to
  320 ps, which cleared the clock gates' SE pins at both levels (top: 2 pins
  over, 0.36 ns). The partition's global-route stage repairs slew after hold
  repair since commit `ce5a88d`, which left 256 partition pins over (0.43 ns), SE pins of
  plain flops among them, since that repair still saw `scan_en` as constant.
  Since commit `7f01f87` it lifts that too, which at global route leaves no SE pin
  and 80 other pins over (worst 511 ps), not yet routed or signed off.
- The top's whole run of run 011 judged a GDS with misplaced mirrored
  partitions, so its DRC and LVS figures are void; the timing audit timed out
  after 120 minutes (patience 4 since), and the run was made without
  `--record`, so `runs/signoff.csv` has no top row.
- The cluster's lvs does not fit in the machine's 48 GB now that the GDS
  holds the six partitions in place: the check alone was killed at 49 GB
  (run 012). The merge's own check of each partition copy's place stands in
  for placement only.
- The partition has 57,211 logic cells, 17% over the planned 49,000, with
  LANES at 16. LANES = 8 elaborates but does not work.

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs. It synthesizes and places both
  levels, routes them with each route bounded to 15 minutes, and proves both
  routed netlists equal to the RTL (48 minutes on eight threads, from a clean
  clone at commit `cf1fcb0`).
- `make bench`, `make model`, `make LEVEL-STAGE` (synth, place, cts, groute,
  route, eco, final), `make own-checks`, `make signoff`.
- `make grid-estimate GRID=scripts/grids/NAME.tcl` compares partition power
  grids by their estimated drop and global route.
