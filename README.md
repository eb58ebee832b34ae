# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS. The latest layouts are those of runs
021p (the partition, signed off again as 022p) and 022t (the top rebuilt
from its ECO stage on 021p's views), from the RTL of commit `55e8671` (the
RTL in the tree), the partition with the flow of commit `699cae1` and the
top with that of commit `a367760`, each signed off whole with `--record`.
Neither level is signed off; "What is closed and what is open" lists what
each run left open. The sustained mix meets 0.99 rows per cycle under every
register allocation in the bench, one that puts every write's row in one
bank into one macro pair included. The partition misses setup by 20.5 ps at
SS and meets every other check that it is held to: its whole run 022p ended
`SIGNOFF OPEN` (26 checks pass; slack open). The top misses setup by 23.3 ps
at SS, inside the spine's request path and on the operand ready inputs into
the partitions, and meets hold, slew, the views' minimum period, drc, lvs
and routing: its whole run 022t ended `SIGNOFF OPEN` (26 checks pass; slack,
electrical and levels open). Flat timing across both levels misses setup by
22.3 ps at the slow corner.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 021p, drawn from its DEF with every routing layer
(M6 in cyan), over the four SRAM columns (`flow/picture.tcl`). The routed
cluster of run 022t, with the six partitions beside the spine, is in
`doc/images/angolar_isu_routed.png`. The global router's congestion of runs
013a to 016q, 020a, 020f, 020p and 021p is drawn in
`doc/images/issue_partition_congestion_*.png` (`scripts/congestion_map.py`).

## Targets and measured results

The figures come from runs 022p and 022t
(`runs/022-partition-clock-leaf-trim.rst`), whole `signoff` runs with
`--record` on the layouts of the RTL of commit `55e8671`, the partition's
from the flow of commit `699cae1` (the layout of run 021p) and the top's
from that of commit `a367760`, unless the Run column says otherwise. The own checks ran on
the same layouts. Bench figures come from `make bench` on that RTL. Earlier
runs are in `runs/runs.rst`; run 021's figures stand beside these in its run
record (`runs/021-memory-lead-trim-and-marker-mend.rst`).

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlists); the mix with pop rows that read two registers and write one (`workload_pop_rows`, RTL only): 1.0000 with random lane latency; 0.9995 with every register of a warp in one macro pair under the former bank map (`+regs=pair`); 0.9993 with every row reading bank 0 (`+regs=bank`); with every write's row in bank 0 in one macro pair (`+regs=onepair`) 0.9998, 0.9998 and 0.9982 at lane latencies of 1 to 16, 24 and 40 cycles out of order | 021p; `make bench` | met for the bench's allocations |
| Testbench | all pass | partition 15 items, top 16 items of the bench check pass on the RTL with the bench of commit `602dbbb` (`signoff --only lock,design,bench,coverage,mutants` at each level), and the gate simulation of the synthesized and final netlists (`signoff --only gatesim`, 24 of 24 at the partition, 24 of 24 at the top, on a rebuild of commit `4734b80` whose layouts equal those of 021p and 022t); `make bench` passes its 27 runs and `make bench-powerup` 1,500 of 1,500 power-up states with the bench of `602dbbb` | 022p, 022t; bench of `602dbbb` | met |
| Coverage, lines and branches | 90% | partition 99.2% / 99.0%, top 99.6% / 99.6%, by the design's bench alone | 022p, 022t | met |
| Mutants | 26 of 30, 14 of 20 in control | partition: 28 of 30 (93.3%) and 17 of 20 (85%) with the extra bench, 25 of 30 and 15 of 20 by the design's bench alone; top: 27 of 30 (90%) and 18 of 20 (90%) with the extra bench, 25 of 30 and 18 of 20 by the design's bench alone (`signoff --only lock,design,bench,coverage,mutants` at each level on the bench of commit `602dbbb`; the same counts as 022p and as the top's mutants run on the bench of `8aba679`, whose `hazards` run catches survivor 107; 022t's whole run, before it, 17 of 20) | bench of `602dbbb` | met with the extra bench; open at a release (each level one short of the first bar by the design's bench alone) |
| Partition cells at synthesis | about 49,000 | 57,714 logic cells | 022p | recorded, over the estimate |
| SLVT share | at most 35% | 23.8% partition, 16.0% top (final layouts) | 021p, 022t | met |
| Partition start utilization | 62% | 62.26%, outline 205.632 x 285.120 um; 70.02% final | 022p | met |
| Row channels | at most 12 um | 8.64 um | 022t | met |
| Partition setup, slow corner | 0 ps or better | -20.5 ps (`mreq_ready` into the memory request queue's 1,024-bit output register through a tree of 14 inverters; 453 endpoints, 2.6 ns in all) | 022p | open |
| Partition port skew | at most 45.45 ps at a port register | 30.2 ps at SS, 24.7 ps at TT, 27.9 ps at FF; 0 of 4,394 port registers over | 022p | met |
| Partition hold, all corners and modes | 0 ps or better | +3.1 ps at FF | 022p | met |
| Partition slew and load | sign-off's limits | met (13 of 13 items) | 022p | met |
| Top timing | 0 ps or better | setup -23.3 ps at SS (the request merge's full flag into the first request relay inside the spine, 44 endpoints, 0.34 ns in all; the operand ready inputs into the partitions, whose timing inside the partition its views state, at -21.9 ps); hold +7.6 ps at FF; the partitions' clock pins meet the minimum period that their views state (0.3 ps to spare); slew and load met | 022t | open |
| Flat timing | 0 ps or better | slow: setup -22.3 ps (`opnd0_ready` into partition 0's operand queue output register; the operand ready inputs into every partition), hold +19.5 ps; fast: setup +171.9 ps, hold +5.7 ps (run by hand, since the check stops at the first failing corner) | 021p, 022t | open |
| Detailed routing | no violation | partition: sign-off's routing (0 router violations), drc (0 on 122 windows) and lvs pass; top: the router leaves no marker, and sign-off's routing, drc (926 windows) and lvs pass | 022p, 022t | met |
| Partition static IR drop | at most 0.5% | 0.38% VDD, 0.34% VSS at 87.0 mW | 022p | met |
| Top IR drop, from the bump pads | at most 1.9% | 1.72% VDD, 1.76% VSS, each partition drawing its own run's 87.0 mW | 022t | met |
| IR drop of both levels at 1.25 times the workload | at most 3% | (0.382% + 1.759%) x 1.25 = 2.68% (`make check-ir-margin`, scaled, not simulated) | 022p, 022t | met |
| Idle power | at most 15% of the workload | 3.3% (cluster 11.7 mW idle, 355.5 mW in the workload, typical corner) | 021p, 022t | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the netlists of both levels (16 partition chains, 17 top chains; BIST reports the stuck SRAMs) | 021p, 022t | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL (the own check and sign-off's equivalence) | 021p, 022t | met |
| CI gate on router markers and routed slack | fails unless listed | partition, routed as CI and the full build route it (eight iterations): 433 markers, setup -33.8 ps, hold -18.4 ps, before the ECO; top, built as CI builds it on the partition's placement views: 0 markers, setup -79.7 ps, hold -20.7 ps (CI's own run on commit 247b468, which failed on the -67.0 ps row of an earlier replay); each held open by its row | 021p; CI on 247b468, and clean clones of 39fd1de and 4734b80 through `.ci/run` (passed, the same figures) | open |
| SIGNOFF PASS, both levels | pass | not signed off: 022p `SIGNOFF OPEN` (26 pass; slack open), 022t `SIGNOFF OPEN` (26 pass; slack, electrical and levels open) | 022p, 022t | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels (frozen, with the
later changes for failing tests that the specification lists), the
reference model and testbench, probes of the clock gates, SRAMs and bank
write queues in an extra bench, coverage at both levels, constraints for
`func` and `shift`, the flow at both levels from synthesis to GDS with a
floorplan check, scan stitching, an early memory clock branch in the
partition with its lead trimmed, a timing ECO stage with hold mending, port
buffer and marker mending and, at the top, a trim of early partition clock
pins, the early sign-off checks of both placed levels, equivalence,
clock-domain crossings and structure at both levels, the CI gate on router
markers and routed slack, and the own checks for scan shift, reset from X,
BIST and TAP, idle power, equivalence and the design figures on runs 021p
and 022t, and the drop of both levels at 1.25 times the workload (2.68%).
The sustained mix meets 0.99 rows per cycle under every register allocation
in the bench: spread, one macro pair a warp, every row in one bank, and
every write's row of a bank in one macro pair. Other allocations are not
measured. In its whole recorded run (022p) the partition passes every check
but its setup: drc, lvs, routing, electrical, clocks (port skew 30.2 ps),
hold, its drop, the grid, the gate simulation of both netlists,
equivalence, crossings, coverage, mutants, the SDC, exception and
constraint checks. Against runs 018p / 018t, the layouts before the last
two repairs of the write queue, no figure is worse: partition setup
-20.5 ps (-27.1 ps), flat timing at the slow corner -22.3 ps (-31.1 ps), the
partitions' clock pins at the top meet the minimum period of their views
with 0.3 ps to spare (7.1 ps short), and the top's slew is met (met).

Open, each with its row in `signoff/pending`:

- Partition setup: -20.5 ps at SS (022p), `mreq_ready` into the memory
  request queue's output register, and the other ready inputs into the
  output queues (453 endpoints): each ready input drives the hold select of
  about a thousand output register bits through a tree of 14 inverters.
- Top (022t, `SIGNOFF OPEN`, 26 checks pass, drc, lvs, routing, clocks
  and ir among them): setup -23.3 ps at SS, the request merge's full flag
  into the first request relay inside the spine (44 endpoints), and the
  operand ready inputs into the partitions at -21.9 ps, the partition's own
  input timing as its view states it; hold, slew and the views' minimum
  period are met. The port buffer item stays open as the floorplan intends
  (12,774 partition-facing ports meet a partition pin directly), and levels
  stays open while the partition's run is not PASS (022t read 021p's
  report, whose verdict was `FAIL` on a stale pending row; 022p's is
  `OPEN`).
- Flat timing fails at the slow corner: setup -22.3 ps, `opnd0_ready` into
  partition 0's operand queue output register, and the operand ready inputs
  into every partition; hold passes at both corners.
- Mutants at a release: by the design's own bench alone the partition
  catches 25 of 30, one short of the bar, and the top 25 of 30. The
  survivors that change only the bank scheduler's urgent-write block, an
  idle SRAM's pins, or logic that no legal input reaches have no test; the
  verification document gives the reasoning for each, which is not a proof.
  The top's survivor 107 is now caught by the end of `hazards`, measured in
  a `signoff --only mutants` run, not in a whole run.
- The CI gate holds both levels open on their rows: neither level meets
  setup and hold after detailed routing, before the ECO, and the partition's
  eight-iteration route leaves markers (433, most of them end-of-line
  keep-outs at the fixed edge pins) that the ECO stage takes up.
- The partition has 57,714 logic cells, 18% over the planned 49,000, with
  LANES at 16. LANES = 8 elaborates but does not work.
- Known weaknesses of the tests: `bist_status_coherent` reads internal
  names through the probes; the single-seed `powerup` run of `make bench` is
  weak alone, and `make bench-powerup` is the real test; the runs added
  since the bench of `design.json` reached sign-off's limit of twelve runs
  (`tap_update_edge`, `powerup`, `workload_pop_rows` and its variants,
  `bist_status_coherent`, the random-state `tap_reset`) are not in it, so
  sign-off's gate simulation does not run them; no run makes a queued write
  urgent, so the urgent-write block is exercised only by reasoning; the
  probes take a write into an empty queue's bank as BIST's and do not check
  it. `wb_ready` may stay low for up to seven cycles in a row, which the
  interface document states. The write readies are not required to rise
  in the first 24 cycles after a release, only forbidden to rise unasked.
- Rebuild: commit `4734b80` built from an empty build folder, the partition
  at eight threads and then the top at six, gave 021p's ECO stage exactly
  (-22.5 ps, hold +5.7 ps, 104,624 instances) and 022t's (-21.8 ps, hold
  +6.3 ps, 86,919 instances, partition 3's pin trimmed from 412.0 to
  419.0 ps). The top takes the partition's views from whatever stage the
  partition has reached when the top's make starts: a first top of that
  rebuild, started while the partition's final stage was still writing its
  views, synthesized on other views and read -39.0 ps at its ECO stage.
  `make signoff` builds the levels one after the other.
- `flow/route_mend.tcl` is no stage of the flow: it routes again the nets
  that a sign-off routing report names, and ran by hand on run 020p's ECO
  database at commit `84e9e99`. The layouts of runs 021 and 022 do not need it (the
  ECO stage's marker mending does that work, and sign-off's routing passes).

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs. It synthesizes and places both
  levels, routes them with each route bounded to eight of the router's
  iterations (which ends at the same layout on any machine at CI's eight
  threads; the partition's flow bounds its own route there too), proves both
  routed netlists equal to the RTL (38 minutes through `.ci/run` at eight
  threads, from a clean clone at commit `4734b80` with an empty HOME, with
  the figures of CI's own run), runs `make bench` and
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
  does a missing, stale or unreadable report. The bounded route can end
  with markers, and these fail CI until a row lists them. CI builds the top
  on the partition's placement views, since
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
