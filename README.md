# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS. The partition's latest whole recorded sign-off
run is 018p, and the top's whole run 018t (the top rebuilt on 018p's views)
had not ended at landing. They were built by
commits `9829304` and `2fbf6f0` (the top's slew settings; the partition's
flow is unchanged since `9829304`). The partition passes every check but
setup (-27.1 ps at the slow corner on the ready inputs into its output
queues) and port skew (5 of 4,394 port registers 2.5 ps over the limit);
the top (018t) routes with no router marker and passes its drop (1.76% and
1.80% against 1.9%), lvs, routing and gate simulation, and misses setup by
37.5 ps on the operand ready inputs into the partitions (see "What is
closed and what is open" for what its run had reported). Neither level is
signed off.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 018p, drawn from its DEF with every routing layer
(M6 in cyan), over the four SRAM columns. The routed cluster of run 018t,
with the six partitions beside the spine, is in
`doc/images/angolar_isu_routed.png`. The global router's congestion of runs
013a to 016q is drawn in `doc/images/issue_partition_congestion_*.png`.

## Targets and measured results

The figures come from runs 018p and 018t
(`runs/018-bank-pairs-and-tap-edge.rst`), whole `signoff` runs with
`--record` on the layouts of commits `9829304` (partition) and `2fbf6f0`
(top), unless the Run column says
otherwise. The own checks ran on the same layouts. Earlier runs are in
`runs/runs.rst`.

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlists); the mix with pop rows that read two registers and write one: 0.9973 with random lane latency (`workload_pop_rows`, RTL only) | 018p | met |
| Testbench | all pass | partition 15 items, top 16 items of the bench check pass on the RTL, and the gate simulation of the synthesized and final netlists; `make bench` passes its 21 runs and `make bench-powerup` 1,500 of 1,500 power-up states | 018p, 018t | met |
| Coverage, lines and branches | 90% | partition 99.1% / 99.0%, top 99.6% / 99.6%, by the design's bench alone | 018p, 018t | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 (93.3%) and 19 of 20 in control with the extra bench, 25 of 30 and 16 of 20 by the design's bench alone (sign-off's bars 85% and 70%: met with the extra bench, but the design's bench alone, which binds at a release, misses the first by one mutant; the new survivors of this draw are listed in the verification document) ; top 27 of 30 (90%) and 18 of 20 with the extra bench, 83.3% and 90.0% by the design's bench alone, in a mutants run of its own on 018t, since the recorded run's mutants check ended in an error (the TAP probe did not build on the flattened top; it is now bound into the TAP module) | 018p, 018t | met with the extra bench; open at a release |
| Partition cells at synthesis | about 49,000 | 58,044 logic cells | 018p | recorded, over the estimate |
| SLVT share | at most 35% | 22.1% partition, 16.3% top (final layouts) | 018p, 018t | met |
| Partition start utilization | 62% | 62.28%, outline 205.632 x 285.120 um; 69.89% final | 018p | met |
| Row channels | at most 12 um | 8.64 um | 018t | met |
| Partition setup, slow corner | 0 ps or better | -27.1 ps, 875 endpoints (`mreq_ready` and `opnd_ready` into the enables of the 1,024-bit output registers of the memory request and operand queues) | 018p | open |
| Partition port skew | at most 45.45 ps at a port register | 47.9 ps, 5 of 4,394 port registers over (`bist_fail[19]` 48 ps ahead of the mean) | 018p | open |
| Partition hold, all corners and modes | 0 ps or better | met | 018p | met |
| Partition slew and load | sign-off's limits | met | 018p | met |
| Top timing | 0 ps or better | setup -37.5 ps at SS (`opnd3_ready` into a partition, 18 endpoints, the operand ready inputs), the partitions' clock pins 7.1 ps short of the minimum period that their views state; hold met (+8.3 ps at FF); slew and load met | 018t | open |
| Flat timing | 0 ps or better | slow: setup -31.1 ps (a partition's operand queue output register to its `opnd*_data` port), hold +20.6 ps; fast: setup +171.7 ps, hold +3.9 ps (run by hand, since the check stops at the first failing corner) | 018p, 018t | open |
| Detailed routing | no violation | partition: routing, drc and lvs pass; top: the router leaves no marker, and sign-off's routing and lvs pass (its drc had not ended at landing) | 018p, 018t | met at the partition; top drc open |
| Partition static IR drop | at most 0.5% | 0.32% VDD, 0.25% VSS at 88.9 mW | 018p | met |
| Top IR drop, from the bump pads | at most 1.9% | 1.76% VDD, 1.80% VSS, each partition drawing its own run's 88.93 mW | 018t | met |
| IR drop of both levels at 1.25 times the workload | at most 3% | (0.32% + 1.80%) x 1.25 = 2.65%, from the two runs' drop figures by hand, since the own check reads the top's report, which its run writes at its end | 018p, 018t | open: the own check did not run |
| Idle power | at most 15% of the workload | 3.1% | 018p, 018t | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the netlists of both levels (16 partition chains, 17 top chains; BIST reports the stuck SRAM) | 018p, 018t | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL | 018p, 018t | met |
| CI gate on router markers and routed slack | fails unless listed | partition: 284 markers, setup -43.5 ps, hold -24.8 ps after detailed routing, before the ECO; top, built in CI's flow on the partition's placement views: 0 markers, -56.8 ps, -13.7 ps (on the routed partition's views -35.7 and -0.8 ps); each held open by its row | CI's flow (commit `8adde89`, `make placed-all routed-all check-routed`, 8 threads), 018t | open |
| SIGNOFF PASS, both levels | pass | not signed off | 018p, 018t | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels (frozen, with three
later changes for failing tests, see the specification), the reference model
and testbench, probes of the clock gates and SRAMs in an extra bench,
coverage at both levels, constraints for `func` and `shift`, the
flow at both levels from synthesis to GDS with a floorplan check, scan
stitching, an early memory clock branch in the partition, a timing ECO stage
with hold mending, the early sign-off checks of both placed levels,
equivalence, clock-domain crossings and structure at both levels, the CI
gate on router markers and routed slack, and the own checks for scan shift,
reset from X, BIST and TAP, idle power, equivalence and the design figures on
runs 018p and 018t. In its whole recorded run (018p) the partition passes
routing, drc, lvs, the grid, its drop, hold, slew and load, the gate
simulation of both netlists, equivalence, crossings and mutants.

Open, each with its row in `signoff/pending`:

- Partition setup. Every miss is a ready input into the enable of a
  1,024-bit output register (`mreq_ready` into the memory request queue,
  `opnd_ready` into the operand queue), which feeds about a thousand hold
  multiplexers through a buffer tree. The miss moved between -20 and -61 ps
  from one placement to the next (016p to 017s) and is -27.1 ps in 018p,
  after a longer ECO repair at high effort; no flow setting tried removes it.
- Top timing: setup -37.5 ps on the operand ready inputs into the
  partitions (18 endpoints), and the partitions' clock pins 7.1 ps short of
  the minimum period that their views state (018t); hold, slew and load are
  met. The port buffer item stays open as the floorplan intends (12,774
  partition-facing ports meet a partition pin directly).
- The top's whole run 018t (`--record`, 10 threads, started at commit
  `2fbf6f0`) had not ended at landing: it was in its drc windows and timing
  audit. By then it had reported pass for lock, size, design, structure,
  placement, bench, equivalence, coverage, crossings, RTL, gate simulation,
  grid, parasitics, power, macros, corners, lvs, ir and routing; open for
  slack and electrical (above); and an error for mutants (above). Its clock,
  SDC, exception and drc checks and its recorded figures are not in this
  landing, so the top's latest recorded whole run is still 013a's, and the
  own drop margin check did not run (by hand 2.65%).
- Partition port skew: 5 of 4,394 port registers are up to 2.5 ps over the
  45.45 ps limit in 018p (the tree of the `bist_fail` outputs).
- Mutants at a release: the design's own bench catches 25 of 30 of this
  draw at either level, one short of the bar; with the extra bench 28 and
  27 of 30. Four survivors of this draw have no better test yet: the bank
  row copy that decides an operand's block, the age limit of a write queue
  entry (at both levels) and a bank's waiting flag (caught by the extra
  bench only); see the verification document.
- Flat timing fails at the slow corner (-31.1 ps, a partition's operand
  queue output to its port).
- The CI gate holds both levels open on their rows: the partition's detailed
  route leaves 284 markers that the ECO stage's repair clears, and neither
  level meets setup and hold after detailed routing, before the ECO.
- The top's recorded run 018t has its mutants check in error (mended
  since, and passed in a run of its own, see above).
- The partition has 58,044 logic cells, 18% over the planned 49,000, with
  LANES at 16. LANES = 8 elaborates but does not work.
- Known weaknesses of the tests: `bist_status_coherent` reads internal
  names through the probes; the single-seed `powerup` run of `make bench` is
  weak alone, and `make bench-powerup` is the real test; the runs added
  since the bench of `design.json` reached sign-off's limit of twelve runs
  (`tap_update_edge`, `powerup`, `workload_pop_rows` and its variants,
  `bist_status_coherent`, the random-state `tap_reset`) are not in it, so
  sign-off's gate simulation does not run them.

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs. It synthesizes and places both
  levels, routes them with each route bounded to 15 minutes, proves both
  routed netlists equal to the RTL (69 minutes on four threads, from a clean
  clone at commit `b2efacc` with an empty HOME; not run again from a clean
  clone on the flows of runs 017 and 018), runs `make bench` and
  `make bench-powerup`, and then gates each routed level (`make check-routed`). The gate
  counts the markers in the router's report and times the extracted route at
  the slow and fast corners. A level fails on any marker and on any negative
  setup or hold slack, unless `signoff/pending` holds a row
  `own:check-routed-LEVEL:ITEM` (ITEM is `markers`, `setup` or `hold`) whose
  reason names a figure that covers the run. For markers this is the first
  count written as `N markers`, which must be at least the count left. For
  slack it is the first negative figure in ps (`-42.0 ps`), which the worst
  slack over both corners must not fall below. A row without such a figure
  holds nothing open, and a row for an item that passes fails the gate, as
  does a missing, stale or unreadable report. The 15-minute route can end
  with markers, and these fail CI until a row lists them or the route closes
  in its time. CI builds the top on the partition's placement views, since
  it routes the partition without its ECO and views, so the top's rows hold
  CI's figures, which are worse than those of the full build.
  `make check-routed-bad-input`, also part of `make ci`, holds
  the gate to its cases in `tests/cases/routed`, bad inputs among them.
- `make bench`, `make model`, `make LEVEL-STAGE` (synth, place, cts, groute,
  route, eco, final), `make own-checks`, `make signoff`.
- `make grid-estimate GRID=scripts/grids/NAME.tcl` compares partition power
  grids by their estimated drop and global route.
- `make LEVEL-congestion` draws the global router's congestion report as a
  heat map (`build/LEVEL/reports/8_congestion.png`).
