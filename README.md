# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS with router violations left. The partition
has had whole recorded sign-off runs (latest run 014c, commit `d027cd3`) and
the top a recorded run of every check but lvs (run 013a, on the partition of
that time); neither is signed off. Since run 014 the partition's memories are
clocked ahead of its registers and its token queues stand over the SRAM
columns, which took the partition's hold misses from 659 endpoints to 9 and
its router violations from 24,290 (013a) to 2,948.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 014c, drawn from its DEF with every routing layer
(M6 in cyan), over the four SRAM columns. The routed cluster of run 012b,
with the six partitions beside the spine, is in
`doc/images/angolar_isu_routed.png`. The global router's congestion of runs
013a, 013d and 014c (the present floorplan) is drawn in
`doc/images/issue_partition_congestion_*.png`.

## Targets and measured results

The partition's figures come from run 014c (`runs/014-early-memory-clock-and-longer-route.rst`),
a whole `signoff` run with `--record` on the flow of commit `d027cd3`, and
the top's from run 013a (`runs/013-recorded-runs-and-wider-channels.rst`,
commit `7c362da`, every check but lvs) unless the Run column says otherwise.
Run 014ct is the top rebuilt on 014c's views and timed by `signoff --only`.
Earlier runs are in `runs/runs.rst`.

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlist) | 013a | met |
| Testbench | all pass | 12 runs pass on the RTL, the synthesized and the final netlist, both levels (014c, 013a); with `bist_upset` 13 runs pass on the RTL (commit `1af0b8f`) | 014c | met |
| Coverage, lines and branches | 90% | partition 99.1% / 99.0% (014c), top 99.6% / 99.6% (013a), both on the bench before the probes of commit `1af0b8f` | 014c, 013a | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 and 20, top 28 and 20 with the probe bench (`signoff --only mutants`, commit `1af0b8f`); 26 and 16 (014c), 26 and 19 (013a) with the main bench alone | 1af0b8f | met |
| Partition cells at synthesis | about 49,000 | 57,211 logic cells | 014c | recorded, over the estimate |
| SLVT share | at most 35% | 20.5% partition, 16.3% top (final layouts) | 014c, 014ct | met |
| Partition start utilization | 62% | 62.2%, outline 205.632 x 285.120 um; 69.7% final | 014c | met |
| Row channels | at most 12 um | 8.64 um | 013a | met |
| Partition setup, slow corner | 0 ps or better | -43.6 ps, 621 endpoints (`lret_data` into the token queue's data register); outputs -24.7 ps | 014c | open |
| Partition hold, all corners and modes | 0 ps or better | -11.6 ps at FF, 9 endpoints (operand queue output register); SS met | 014c | open |
| Partition slew and load | sign-off's limits | 8 pins over at SS, worst 0.365 ns; 2 `cfg_park` ports without a buffer | 014c | open |
| Top timing | 0 ps or better | setup -127.4 ps (`opnd2_ready` into a partition), partition clock pin 32.6 ps short of its minimum period, hold -11.8 ps at FF (2 endpoints) | 014ct | open |
| Flat timing | 0 ps or better | slow: setup -75.0 ps (`opnd2_ready` into the operand queue's output registers, and those to `opnd*_data`), hold -10.1 ps; fast: setup +169.3 ps, hold -27.2 ps (`mem_ret_tag` into the return router) | 014c, 014ct | open |
| Detailed routing | no violation | partition 2,948 router violations, 3,303 rule items at sign-off, no open net (014c); top 1,608 (013a) | 014c, 013a | open |
| Partition static IR drop | at most 0.5% | 0.5286% VSS at a memory clock buffer, VDD passes, at 87.8 mW | 014c | open |
| Top IR drop, from the bump pads | at most 1.9% | 1.824% VDD, 1.73% VSS at 568.1 mW | 014ct | met |
| IR drop of both levels at 1.25 times the workload | at most 3% | 2.941% (0.529% + 1.824%, scaled by 1.25, own script, since `signoff` has no setting that scales power) | 014c, 014ct | met |
| Idle power | at most 15% of the workload | 2.8% | 013a | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the final netlists of both levels | 014c, 014ct | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL | 014c, 014ct | met |
| SIGNOFF PASS, both levels | pass | not signed off | 014c, 013a | open |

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
checks for scan shift, reset from X, BIST and TAP, equivalence and the
design figures on run 014c's layouts (and the top rebuilt on them), idle
power on run 013a's, and the drop margin of both levels on run 014c. The partition has had
whole recorded sign-off runs (latest 014c), the top a recorded run of every
check but lvs (013a).

Not run on run 014c's layouts: the own idle power check and a recorded run
of the top. Their figures above are run 013a's.

Open, each with its row in `signoff/pending`:

- Routing. The partition's router rests with 2,948 violations (3,303 rule
  items at sign-off, no open net, 416 drc markers, 299 lvs shorts; run 014c).
  What remains lies at the corner of the north-east token queue register
  file and the strip above it, where the east lanes' wires turn west into the
  north band, and in the east channel beside the top SRAM row. The top's
  router leaves about 1,600 violations at the partitions' pins. DRC and LVS
  fail at both levels.
- Timing. The partition misses setup by 43.6 ps (621 endpoints, `lret_data`
  into the token queue) and hold at FF by 11.6 ps (9 endpoints, the operand
  queue's output register); port skew at the partition's port registers is
  up to 133 ps against 45 ps (run 014c). The top, timed on 014c's views,
  misses setup into the partitions (`opnd2_ready`, -127.4 ps) and the
  partitions' minimum period at their clock pins, which follows the
  partition's own setup miss (run 014ct). Flat timing fails by 75.0 ps
  (setup, the same paths) and 27.2 ps (hold at FF, `mem_ret_tag` into the
  return router).
- Slew and load: 8 partition pins over 320 ps at SS (0.365 ns) and two
  `cfg_park` ports without a buffer (014c); 2 pins at the top (013a).
- Power and IR: the partition's VSS drops 0.5286% against 0.5% at a memory
  clock buffer beside the north-east token queue register file (014c). The
  top on it drops 1.824% on VDD, within 1.9%, and both levels together reach
  2.941% at 1.25 times the workload, within 3% (own check on 014c and 014ct).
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
  routed netlists equal to the RTL (73 minutes on four threads beside other
  runs, from a clean clone at commit `9533880` with an empty HOME).
- `make bench`, `make model`, `make LEVEL-STAGE` (synth, place, cts, groute,
  route, eco, final), `make own-checks`, `make signoff`.
- `make grid-estimate GRID=scripts/grids/NAME.tcl` compares partition power
  grids by their estimated drop and global route.
- `make LEVEL-congestion` draws the global router's congestion report as a
  heat map (`build/LEVEL/reports/8_congestion.png`).
