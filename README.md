# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS. The partition has had whole recorded
sign-off runs (latest run 016q, commit `cb38099`), the top a recorded run of
every check but lvs (run 013a, on the partition of that time); neither is
signed off. Since run 016 the partition's token queues stand back from their
channels' edges and its edge pins keep clear of the M6 straps: its router
closes the route, and sign-off finds 2 shorts and 4 drc markers, all at two
inner-edge pins beside the op buffer (015d: 3,575 rule items, 409 markers and
341 shorts). The operand and writeback ports keep 40 ps of their budget in
hand, which took the top's hold misses on the writeback inputs away.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 016q, drawn from its DEF with every routing layer
(M6 in cyan), over the four SRAM columns. The routed cluster of run 012b,
with the six partitions beside the spine, is in
`doc/images/angolar_isu_routed.png`. The global router's congestion of runs
013a to 016q is drawn in `doc/images/issue_partition_congestion_*.png`
(016p and 016q are the present floorplan).

## Targets and measured results

The partition's figures come from run 016q (`runs/016-queue-setback-and-port-margins.rst`),
a whole `signoff` run with `--record` on the flow of commit `cb38099`, and
the top's from run 013a (`runs/013-recorded-runs-and-wider-channels.rst`,
commit `7c362da`, every check but lvs) unless the Run column says otherwise.
Run 016qt is the top rebuilt on 016q's views by the flow of commit `e31326c`
and checked by `signoff --only power,ir,slack,electrical`; the own checks
ran on 016q and 016qt.
Earlier runs are in `runs/runs.rst`.

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlist) | 013a | met |
| Testbench | all pass | 12 runs pass on the RTL, the synthesized and the final netlist, both levels (016q, 013a); with `bist_upset` 13 runs pass on the RTL (commit `1af0b8f`) | 016q | met |
| Coverage, lines and branches | 90% | partition 99.1% / 99.0% by the design's bench alone, 100% / 100% with the probe bench (016q); top 99.6% / 99.6% by its bench alone (015dt) | 016q, 015dt | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 and 20 with the probe bench, 26 and 16 by the design's bench alone (016q); top 28 and 20 with the probe bench (`signoff --only mutants`, commit `1af0b8f`) | 016q, 1af0b8f | met |
| Partition cells at synthesis | about 49,000 | 57,184 logic cells | 016q | recorded, over the estimate |
| SLVT share | at most 35% | 20.7% partition, 16.5% top (final layouts) | 016q, 016qt | met |
| Partition start utilization | 62% | 62.2%, outline 205.632 x 285.120 um; 69.6% final | 016q | met |
| Row channels | at most 12 um | 8.64 um | 013a | met |
| Partition setup, slow corner | 0 ps or better | -61.2 ps, 922 endpoints (`lret_data` into the token queue's data register, `mreq_ready` into the memory request queue's output registers) | 016q | open |
| Partition hold, all corners and modes | 0 ps or better | met (+0.5 ps at FF) | 016q | met |
| Partition slew and load | sign-off's limits | 9 pins over at SS, worst 0.399 ns; 3 at TT, 1 at FF; every port has its buffer | 016q | open |
| Top timing | 0 ps or better | setup -68.8 ps (`opnd2_ready` into a partition, 26 endpoints), partition clock pins 41.3 ps short of their minimum period, hold -16.1 ps at FF on 63 endpoints (`op_data` into the op distributor's head register; -3.6 ps at TT); the writeback inputs meet hold; slew met | 016qt | open |
| Flat timing | 0 ps or better | slow: setup -50.5 ps (a partition's operand queue output register to `opnd*_data`), hold +8.5 ps; fast: setup +165.4 ps, hold +1.5 ps (the fast corner run by hand, since the check stops at the first failing corner) | 016q, 016qt | open |
| Detailed routing | no violation | partition: the router closes the route and its finish step leaves no marker; sign-off finds 2 shorts, VDD to two inner-edge pins beside the op buffer (016q); top 1,566 rule items (013a), 257 router markers after the finish step on 016q's views (016qt) | 016q, 013a | open |
| Partition static IR drop | at most 0.5% | 0.542% VDD, 0.542% VSS at 87.6 mW | 016q | open |
| Top IR drop, from the bump pads | at most 1.9% | 1.82% VDD, 1.71% VSS at 565.9 mW | 016qt | met |
| IR drop of both levels at 1.25 times the workload | at most 3% | 2.951% (0.542% + 1.819%, scaled by 1.25, own script, since `signoff` has no setting that scales power), run on 016q's report and 016qt's `--only` report | 016q, 016qt | met |
| Idle power | at most 15% of the workload | 3.1% | 016q, 016qt | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the final netlists of both levels | 016q, 016qt | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL | 016q, 016qt | met |
| SIGNOFF PASS, both levels | pass | not signed off | 016q, 013a | open |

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
structure at both levels, the timing audit of both routed levels, the
partition's hold and clock checks, and the own checks for
scan shift, reset from X, BIST and TAP, equivalence and the design figures on
run 016q's layouts and the top rebuilt on them (016qt). The partition has had
whole recorded sign-off runs (latest 016q), the top a recorded run of every
check but lvs (013a).

Not run on run 016q's layouts: a recorded run of the top, whose drc, lvs and
routing figures above are run 013a's, and the top's clock checks (in run
015dt they had not finished after 1 h 52 min); the own drop margin check,
which reads the top's whole-run report, ran on the partial run's report
instead (see the table).

Open, each with its row in `signoff/pending`:

- Routing. The partition's router closes its route, but sign-off finds 2
  shorts (VDD to `lret_data[104]` and `lret_data[289]` on M4), 4 drc markers
  and 1 lvs short, all at the two inner-edge pins just outside the pin gap
  beside the op buffer (run 016q), where the grid's M4 via pads at x 205.26 um
  reach past the gap. The top's router leaves 257
  markers after its finish step on 016q's views (016qt).
- Timing. The partition misses setup by 61.2 ps (922 endpoints, `lret_data`
  into the token queue's data register and `mreq_ready` into the memory
  request queue's output registers; run 016q; run 016p, one floorplan
  change earlier, missed by 3.3 ps on the same kind of path). The top,
  timed on 016q's views, misses setup into the partitions (`opnd2_ready`,
  -68.8 ps), the partitions' minimum period at their clock pins (-41.3 ps)
  and hold at FF on 63 `op_data` inputs (-16.1 ps); the writeback inputs,
  which missed hold by 24.7 ps in 015dt, now meet it. Flat timing fails at
  the slow corner by 50.5 ps (operand outputs) and passes at the fast one.
- Slew: 9 partition pins over 320 ps at SS (0.399 ns; 016q). Every port has
  its buffer, and the top's slew passes (016qt).
- Power and IR: the partition drops 0.542% on each rail against 0.5%, at
  repair buffers above the west channel's north mouth (016q; 0.435% in
  015d). The top on it drops 1.82% on VDD, within 1.9%, and 1.71% on VSS at
  the workload's power (016qt), and both levels together 2.951% at 1.25 times
  that power, within 3%.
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
- The partition has 57,184 logic cells, 17% over the planned 49,000, with
  LANES at 16. LANES = 8 elaborates but does not work.

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs. It synthesizes and places both
  levels, routes them with each route bounded to 15 minutes, and proves both
  routed netlists equal to the RTL (69 minutes on four threads, from a clean
  clone at commit `b2efacc` with an empty HOME).
- `make bench`, `make model`, `make LEVEL-STAGE` (synth, place, cts, groute,
  route, eco, final), `make own-checks`, `make signoff`.
- `make grid-estimate GRID=scripts/grids/NAME.tcl` compares partition power
  grids by their estimated drop and global route.
- `make LEVEL-congestion` draws the global router's congestion report as a
  heat map (`build/LEVEL/reports/8_congestion.png`).
