# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS. The partition's latest whole recorded sign-off run
is 019p, and the top's whole run 019t (the top rebuilt on 019p's views) had
not ended at landing. Both layouts are built from the RTL of commit
`c5d0d1e` (the RTL in the tree) with the flow unchanged since commits
`9829304` (partition) and `2fbf6f0` (top). The
partition passes every check but setup (-47.6 ps at the slow corner, on the
bank schedule into the SRAMs and the ready inputs into its output queues)
and port skew (5 of 4,394 port registers up to 3.8 ps over the limit). The
top routes with no router marker and misses setup by 33.9 ps on the operand
ready inputs into the partitions, and slew on 6 partition pins; see "What is
closed and what is open" for the rest of its run. Neither level is signed
off.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 019p, drawn from its DEF with every routing layer
(M6 in cyan), over the four SRAM columns. The routed cluster of run 019t,
with the six partitions beside the spine, is in
`doc/images/angolar_isu_routed.png`. The global router's congestion of runs
013a to 016q is drawn in `doc/images/issue_partition_congestion_*.png`.

## Targets and measured results

The figures come from runs 019p and 019t
(`runs/019-row-pairs-and-either-entry-drain.rst`), whole `signoff` runs with
`--record` on the layouts of the RTL of commit `c5d0d1e` (019t's as far as it
had run at landing), unless the Run column says otherwise. The own checks ran on the same layouts. Bench figures
come from `make bench` on that RTL. Earlier runs are in `runs/runs.rst`.

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlists); the mix with pop rows that read two registers and write one (`workload_pop_rows`, RTL only): 0.9992 with random lane latency, and with the register allocations that put a warp's rows in one macro pair under the former bank map (`+regs=pair`) 0.9990, or every row's read in one bank (`+regs=bank`) 0.9933 | 019p; `make bench` | met |
| Testbench | all pass | partition 15 items, top 16 items of the bench check pass on the RTL, and the gate simulation of the synthesized and final netlists (24 of 24 at each level); `make bench` passes its 24 runs and `make bench-powerup` 1,500 of 1,500 power-up states | 019p, 019t | met |
| Coverage, lines and branches | 90% | partition 99.1% / 99.0%, top 99.6% / 99.6%, by the design's bench alone | 019p, 019t | met |
| Mutants | 26 of 30, 14 of 20 in control | partition: 28 of 30 (93.3%) and 18 of 20 (90%) with the extra bench; by the design's bench alone 25 of 30 and 15 of 20 in the recorded run, 26 of 30 (86.7%) and 15 of 20 in a mutants run of its own with the bench of `6176c86`; top: 25 of 30 (83.3%) and 18 of 20 (90.0%) by the design's bench alone, one short of the first bar at a release; with the extra bench 26 caught and 1 hung of the 30 in the check's mutant list | 019p, 019t | met with the extra bench; the top open at a release |
| Partition cells at synthesis | about 49,000 | 57,675 logic cells | 019p | recorded, over the estimate |
| SLVT share | at most 35% | 20.0% partition, 14.2% top (final layouts) | 019p, 019t | met |
| Partition start utilization | 62% | 62.25%, outline 205.632 x 285.120 um; 69.72% final | 019p | met |
| Row channels | at most 12 um | 8.64 um | 019t | met |
| Partition setup, slow corner | 0 ps or better | -47.6 ps, 1,082 endpoints (the bank schedule through the drain choice into the SRAMs' enables and rows, and `mreq_ready` and `opnd_ready` into the enables of the 1,024-bit output registers) | 019p | open |
| Partition port skew | at most 45.45 ps at a port register | 49.2 ps, 5 of 4,394 port registers over (`stat_busy[3]` 49 ps ahead of the mean) | 019p | open |
| Partition hold, all corners and modes | 0 ps or better | met (+5.7 ps at FF) | 019p | met |
| Partition slew and load | sign-off's limits | met | 019p | met |
| Top timing | 0 ps or better | setup -33.9 ps at SS (`opnd3_ready` into a partition, 255 endpoints, the operand ready inputs), the partitions' clock pins 61.6 ps short of the minimum period that their views state; hold met (+10.7 ps at FF); slew over on 6 partition output pins (0.326 ns against 0.32 ns, `opnd_data[1395]` of two partitions); load met | 019t | open |
| Flat timing | 0 ps or better | slow: setup -62.9 ps (`opnd3_ready` into a partition's operand queue output register), hold +20.4 ps; fast: setup +156.6 ps, hold +8.2 ps (run by hand, since the check stops at the first failing corner) | 019p, 019t | open |
| Detailed routing | no violation | partition: routing, drc and lvs pass; top: the router leaves no marker, and sign-off's routing, drc (926 windows) and lvs pass | 019p, 019t | met |
| Partition static IR drop | at most 0.5% | 0.31% VDD, 0.32% VSS at 86.5 mW | 019p | met |
| Top IR drop, from the bump pads | at most 1.9% | 1.72% VDD, 1.75% VSS, each partition drawing its own run's 86.48 mW | 019t | met |
| IR drop of both levels at 1.25 times the workload | at most 3% | (0.32% + 1.75%) x 1.25 = 2.58%, from the two runs' drop figures by hand, since the own check reads the top's report, which its run writes at its end | 019p, 019t | open: the own check did not run |
| Idle power | at most 15% of the workload | 3.2% (cluster 11.4 mW idle, 356.3 mW in the workload, typical corner) | 019p, 019t | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the netlists of both levels (16 partition chains, 17 top chains; BIST reports the stuck SRAM) | 019p, 019t | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL (the own check and sign-off's equivalence) | 019p, 019t | met |
| CI gate on router markers and routed slack | fails unless listed | partition: 262 markers, setup -80.2 ps, hold -23.9 ps after detailed routing, before the ECO (CI routes the partition the same, at eight threads within its 900 s bound); top, built as CI builds it on the partition's placement views: 0 markers, -63.5 ps, -19.4 ps (measured outside CI on `c5d0d1e`'s RTL, eight threads, route bounded to 900 s); each held open by its row | 019p; CI's top flow replayed | open |
| SIGNOFF PASS, both levels | pass | not signed off | 019p, 019t | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels (frozen, with four
later changes for failing tests, see the specification), the reference model
and testbench, probes of the clock gates, SRAMs and bank write queues in an
extra bench, coverage at both levels, constraints for `func` and `shift`, the
flow at both levels from synthesis to GDS with a floorplan check, scan
stitching, an early memory clock branch in the partition, a timing ECO stage
with hold mending, the early sign-off checks of both placed levels,
equivalence, clock-domain crossings and structure at both levels, the CI
gate on router markers and routed slack, and the own checks for scan shift,
reset from X, BIST and TAP, idle power, equivalence and the design figures on
runs 019p and 019t. The sustained mix meets 0.99 rows per cycle with the
register allocations that the interface allows, one-pair and one-bank
allocations included. In its whole recorded run (019p, `SIGNOFF OPEN`, 25
checks pass) the partition passes routing, drc, lvs, the grid, its drop,
hold, slew and load, the gate simulation of both netlists, equivalence,
crossings and mutants.

Open, each with its row in `signoff/pending`:

- Partition setup (-47.6 ps, 1,082 endpoints; -27.1 ps in 018p). The bank
  write of `c5d0d1e` takes its macro row and enable from the drained entry,
  which the bank read decides, so the read address reaches the SRAM pins
  through the drain choice; the ready inputs into the enables of the
  1,024-bit output registers miss as before. Two changes that steered each
  pair's row and data from registers (019b, 019c) were laid out but routed
  worse in their placements (019c: 3,280 router markers, -137.9 ps) and were
  taken back, so the RTL and layout here are `c5d0d1e`'s.
- Top timing: setup -33.9 ps on the operand ready inputs into the
  partitions (255 endpoints), the partitions' clock pins 61.6 ps short of
  the minimum period that their views state (the partition's own miss), and
  slew 6 ps over on 6 partition output pins (019t). The port buffer item
  stays open as the floorplan intends (12,774 partition-facing ports meet a
  partition pin directly).
- The top's whole run 019t (`--record`, 12 jobs, started at commit
  `6176c86`) had not ended at landing: after two and a half hours it was
  still in its timing audit. By then it had reported pass for lock, size,
  design, structure, placement, bench, equivalence, coverage, crossings, RTL,
  gate simulation, grid, parasitics, corners, macros, power, mutants, lvs,
  ir, routing and drc, and open for slack and electrical (above). Its clock,
  SDC and exception checks and its recorded figures are not in this landing,
  so the top's latest recorded whole run is still 013a's, and the own drop
  margin check did not run (by hand 2.58%).
- Partition port skew: 5 of 4,394 port registers up to 3.8 ps over the
  45.45 ps limit in 019p.
- Mutants at a release: by the design's own bench alone the top catches 25
  of 30 in 019t, one short of the bar; the partition 25 of 30 in its recorded
  run, and 26 of 30 in a mutants run of its own on the later bench. The
  bench of commit `59d14ad`, not used by runs 019p and 019t, catches more of
  the bank scheduler's mutants (by hand, at sign-off's seed); see the
  verification document for the survivors that have no better test.
- Flat timing fails at the slow corner (-62.9 ps, an operand ready input
  into a partition's output register).
- The CI gate holds both levels open on their rows: the partition's detailed
  route leaves 262 markers that the ECO stage's repair clears, and neither
  level meets setup and hold after detailed routing, before the ECO.
- The partition has 57,675 logic cells, 18% over the planned 49,000, with
  LANES at 16. LANES = 8 elaborates but does not work.
- Known weaknesses of the tests: `bist_status_coherent` reads internal
  names through the probes; the single-seed `powerup` run of `make bench` is
  weak alone, and `make bench-powerup` is the real test; the runs added
  since the bench of `design.json` reached sign-off's limit of twelve runs
  (`tap_update_edge`, `powerup`, `workload_pop_rows` and its variants,
  `bist_status_coherent`, the random-state `tap_reset`) are not in it, so
  sign-off's gate simulation does not run them; `hazards` catches the
  urgent-write mutants of the bank scheduler at sign-off's seed, but with
  the default seed three of the five hand mutants pass it, so the catch
  rests on the random draw; the probes take a write into an empty queue's
  bank as BIST's and do not check it.

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs. It synthesizes and places both
  levels, routes them with each route bounded to 15 minutes, proves both
  routed netlists equal to the RTL (69 minutes on four threads, from a clean
  clone at commit `b2efacc` with an empty HOME; not run again from a clean
  clone on the flows of runs 017 to 019), runs `make bench` and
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
