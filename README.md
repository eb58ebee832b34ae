# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS with router violations left. The partition
has had whole recorded sign-off runs (latest run 015d, commit `8474b9f`) and
the top a recorded run of every check but lvs (run 013a, on the partition of
that time); neither is signed off. Since run 014 the partition's memories are
clocked ahead of its registers and its token queues stand over the SRAM
columns, which took the partition's hold misses from 659 endpoints to 9 and
its router violations from 24,290 (013a) to about 3,000; since run 015 its
clock tree has no wire over 70 um between cells, which took the port
registers over the skew limit from 126 to 13, and the partition's drop
passes.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 015d, drawn from its DEF with every routing layer
(M6 in cyan), over the four SRAM columns. The routed cluster of run 012b,
with the six partitions beside the spine, is in
`doc/images/angolar_isu_routed.png`. The global router's congestion of runs
013a, 013d, 014c and 015d (the present floorplan) is drawn in
`doc/images/issue_partition_congestion_*.png`.

## Targets and measured results

The partition's figures come from run 015d (`runs/015-floorplan-trials-and-a-bounded-tree.rst`),
a whole `signoff` run with `--record` on the flow of commit `8474b9f`, and
the top's from run 013a (`runs/013-recorded-runs-and-wider-channels.rst`,
commit `7c362da`, every check but lvs) unless the Run column says otherwise.
Run 015dt is the top rebuilt on 015d's views and checked by `signoff --only power,ir,slack,electrical,clocks` (clocks stopped unfinished).
Earlier runs are in `runs/runs.rst`.

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlist) | 013a | met |
| Testbench | all pass | 12 runs pass on the RTL, the synthesized and the final netlist, both levels (015d, 013a); with `bist_upset` 13 runs pass on the RTL (commit `1af0b8f`) | 015d | met |
| Coverage, lines and branches | 90% | partition 99.1% / 99.0% by the design's bench alone, 100% / 100% with the probe bench (015d); top 99.6% / 99.6% by its bench alone (015dt) | 015d, 015dt | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 and 20 with the probe bench, 26 and 16 by the design's bench alone (015d); top 28 and 20 with the probe bench (`signoff --only mutants`, commit `1af0b8f`) | 015d, 1af0b8f | met |
| Partition cells at synthesis | about 49,000 | 57,211 logic cells | 015d | recorded, over the estimate |
| SLVT share | at most 35% | 22.4% partition, 17.4% top (final layouts) | 015d, 015dt | met |
| Partition start utilization | 62% | 62.2%, outline 205.632 x 285.120 um; 69.5% final | 015d | met |
| Row channels | at most 12 um | 8.64 um | 013a | met |
| Partition setup, slow corner | 0 ps or better | -26.5 ps, 486 endpoints (469 of them `mreq_ready` into the memory request queue's output registers, down to -22.0 ps; `bist_data` and `cfg_kind` at their pin registers) | 015d | open |
| Partition hold, all corners and modes | 0 ps or better | -7.2 ps at FF, 10 endpoints (writeback port registers into the operand queue's scan inputs); SS and TT met | 015d | open |
| Partition slew and load | sign-off's limits | 25 pins over at SS, worst 0.575 ns (a memory request queue register's input); every port has its buffer | 015d | open |
| Top timing | 0 ps or better | setup -60.6 ps (`opnd2_ready` into a partition, 19 endpoints), partition clock pin 27.2 ps short of its minimum period, hold -24.7 ps at FF on 620 writeback inputs into the partitions (-15.5 ps at TT); slew met | 015dt | open |
| Flat timing | 0 ps or better | slow: setup -86.3 ps (a partition's operand queue output register to `opnd*_data`), hold -6.7 ps; fast: setup +145.3 ps, hold -35.4 ps (`wb4_data` into a partition's writeback register) | 015d, 015dt | open |
| Detailed routing | no violation | partition 3,862 router violations, 3,131 after the router's finish step, 3,575 rule items at sign-off, no open net (015d); top 1,566 rule items (013a), 1,491 router violations after the finish step on 015d's views (015dt) | 015d, 013a | open |
| Partition static IR drop | at most 0.5% | 0.435% VSS, 0.381% VDD at 86.9 mW | 015d | met |
| Top IR drop, from the bump pads | at most 1.9% | 1.80% VDD, 1.70% VSS | 015dt | met |
| IR drop of both levels at 1.25 times the workload | at most 3% | 2.941% (0.529% + 1.824%, scaled by 1.25, own script, since `signoff` has no setting that scales power) on 014c and 014ct; not run on 015d and 015dt, whose top run was stopped before its report (by hand from the drop logs: 2.79%) | 014c, 014ct | met on 014c |
| Idle power | at most 15% of the workload | 3.2% (also 3.2% on 014c) | 015d, 015dt | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the final netlists of both levels | 015d, 015dt | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL | 015d, 015dt | met |
| SIGNOFF PASS, both levels | pass | not signed off | 015d, 013a | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels (frozen at commit
`0fb0d99`, see the specification), the reference model and testbench (13
runs pass on the RTL, 12 also on the gate netlists), probes of the clock
gates and SRAMs in an extra bench, coverage and mutants at both levels,
constraints for `func` and `shift`, the flow at both levels from synthesis to
GDS with a floorplan check, scan stitching, an early memory clock branch in
the partition and a timing ECO stage, the early sign-off checks of both
placed levels, the equivalence and RTL checks, clock-domain crossings and
structure at both levels, the timing audit of both routed levels, and the own
checks for scan shift, reset from X, BIST and TAP, equivalence, idle power
and the design figures on run 015d's layouts (and the top rebuilt on them),
and the drop margin of both levels on run 014c. The partition has had whole
recorded sign-off runs (latest 015d), the top a recorded run of every check
but lvs (013a).

Not run on run 015d's layouts: a recorded run of the top, whose drc, lvs and
routing figures above are run 013a's; the top's clock checks, whose run was
stopped after 1 h 52 min in its slow-corner audits; and the own drop margin
check, which reads that run's report.

Open, each with its row in `signoff/pending`:

- Routing. The partition's router rests with 3,862 violations, and its finish
  step leaves 3,131 (3,575 rule items at sign-off, no open net, 409 drc
  markers, 341 lvs shorts; run 015d). They lie in one strip along the east
  channel's west edge, from the top SRAM row's read data pins to the die's
  north edge, where 256 read data pins on every M4 track meet a crowded
  channel. Run 015's trials show both channels at their capacity in the
  present outline (`runs/015-floorplan-trials-and-a-bounded-tree.rst`): with
  57,211 cells, 17% over the plan, the partition does not route. The top's
  router leaves about 1,500 violations at the partitions' pins. DRC and LVS
  fail at both levels.
- Timing. The partition misses setup by 26.5 ps (486 endpoints, most of them
  `mreq_ready` into the memory request queue's output registers) and hold at
  FF by 7.2 ps (10 endpoints, scan inputs); 13 port registers stand more than
  45 ps from the mean (up to 66.6 ps; run 015d). The top, timed on 015d's
  views, misses setup into the partitions (`opnd2_ready`, -60.6 ps), the
  partitions' minimum period at their clock pins (-27.2 ps), and hold on the
  writeback inputs into the partitions (-24.7 ps at FF, 620 endpoints; run
  015dt). Flat timing fails by 86.3 ps (setup, operand outputs) and 35.4 ps
  (hold at FF, writeback inputs).
- Slew: 25 partition pins over 320 ps at SS (0.575 ns; 015d). Every port has
  its buffer, and the top's slew passes (015dt).
- Power and IR: the partition's drop now passes (0.435% VSS at 86.9 mW; run
  015d). The top on it drops 1.80% on VDD, within 1.9%, and 1.70% on VSS at
  the workload's power (015dt).
- The cluster's lvs does not fit in the machine: in the whole run of 013a the
  command's own process reached 42.6 GB resident (77 GB virtual) with a
  32 GB swap file added and was killed by the kernel after 39 minutes, and
  tried again alone in run 014 it grew from 5 to 37 GB within two minutes and
  was stopped. The top's recorded run therefore leaves lvs out. Sign-off
  takes a block of the project's own as checked once its own run has passed
  drc and lvs on the same GDS (`signoff help decks`); until the partition's
  do, the merge's check of each partition copy's place stands in for
  placement only.
- Mutants: one partition survivor and two at the top remain, with their
  reasons in the verification document.
- The partition has 57,211 logic cells, 17% over the planned 49,000, with
  LANES at 16. LANES = 8 elaborates but does not work.

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs. It synthesizes and places both
  levels, routes them with each route bounded to 15 minutes, and proves both
  routed netlists equal to the RTL (38 minutes on four threads beside other
  runs, from a clean clone at commit `8a05e92` with an empty HOME).
- `make bench`, `make model`, `make LEVEL-STAGE` (synth, place, cts, groute,
  route, eco, final), `make own-checks`, `make signoff`.
- `make grid-estimate GRID=scripts/grids/NAME.tcl` compares partition power
  grids by their estimated drop and global route.
- `make LEVEL-congestion` draws the global router's congestion report as a
  heat map (`build/LEVEL/reports/8_congestion.png`).
