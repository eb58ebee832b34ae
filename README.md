# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS. The RTL in the tree is that of commit
`8df34f5`: a four-row writeback port that passes on the oldest row whose
bank queue has room, so `wb<p>_ready` never falls in two cycles in a row
while the lanes present a row. The latest layouts are those of run 025p
(the partition, flow of commit `0cb99b7`, signed off whole with `--record`)
and 025t (the top on 025p's final views, same commit, signed off whole with
`--record`), both built from an empty build folder. Neither level is signed
off. 025p ended `SIGNOFF FAIL`: lvs finds 31 shorts (no open net), and
routing and drc fail, almost all of them in the pocket in front of the west
channel's north token queue (x 70 to 80 um, y 220 to 280 um), whose pins the
four-row writeback port's extra cells crowd; three pins break the slew limit,
and setup misses by 22.9 ps at SS; hold, parasitics and the drop pass.
025t ended `SIGNOFF FAIL`: drc fails on M4.S.2 twice inside partition 3,
in the same pocket; setup (-22.7 ps at SS), hold (-2.9 ps at FF), the
partitions' clock pins (14.2 ps over the views' minimum period), six
partition pins over the top's input slew limit and the partition's own
verdict stand open under their rows; lvs, routing, the drop (1.81%) and the
bench pass. The figures of runs 022p and 022t, of the RTL of commit
`55e8671`, stand in the table where no newer run measured them; the bar for
this layout, no figure worse than theirs, is not met
(`runs/025-router-run-on-and-no-marker-mending.rst`). The sustained mix
meets 0.99 rows per cycle under every register allocation that `make bench`
runs, on the RTL of the tree.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 025p (its ECO stage), drawn from its DEF with
every routing layer (M6 in cyan), over the four SRAM columns
(`flow/picture.tcl`). The routed cluster of run 025t, with the six
partitions beside the spine, is in `doc/images/angolar_isu_routed.png`. The global router's congestion of runs 013a to 016q,
020a, 020f, 020p, 021p and 024p (025p's global route is 024p's) is drawn in
`doc/images/issue_partition_congestion_*.png` (`scripts/congestion_map.py`).

## Targets and measured results

Rows whose Run column names 024p, 025p or 025t are of the tree's RTL
(`8df34f5`), 025p and 025t with the flow of commit `0cb99b7`; the others
come from runs 022p and 022t, of the RTL of `55e8671`, and stand until both
levels are signed off again. The figures come from runs 022p and 022t
(`runs/022-partition-clock-leaf-trim.rst`), whole `signoff` runs with
`--record` on the layouts of the RTL of commit `55e8671`, the partition's
from the flow of commit `699cae1` (the layout of run 021p) and the top's
from that of commit `a367760`, unless the Run column says otherwise. The own checks ran on
the same layouts. Bench figures come from `make bench` on that RTL. Earlier
runs are in `runs/runs.rst`; run 021's figures stand beside these in its run
record (`runs/021-memory-lead-trim-and-marker-mend.rst`).

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL; gate netlists of 022p/022t on the older RTL); the mix with pop rows that read two registers and write one (`workload_pop_rows`, RTL only): 1.0000 with random lane latency; 0.9993 with every register of a warp in one macro pair (`+regs=pair`); 0.9993 with every row reading bank 0 (`+regs=bank`); with every write's row in bank 0 in one macro pair (`+regs=onepair`) 0.9997, 0.9985 and 0.9967 at lane latencies of 1 to 16, 24 and 40 cycles out of order; one-source pops that write nothing through stretches of 1-cycle, 30-cycle and random 1-to-64-cycle lanes out of order (`+lanes=stretches`) 0.9998, 0.9998 and 1.0000; `+regs=onepair` at lanes of up to 64 cycles, run by hand, 0.95 to 0.96 (not met, not in `make bench`) | `make bench` on `8df34f5` | met for the bench's allocations up to 40-cycle lanes; open at 64-cycle lanes with the one-pair allocation |
| Testbench | all pass | `make bench` passes its 28 runs on the RTL of `8df34f5` (`wb<p>_ready` never low in two cycles in a row with a row presented, checked in every run), and the RTL of `8e94ab5` fails 8 of them on that check; `make bench-powerup` 1,500 of 1,500 power-up states; sign-off's bench passes at both levels (partition 15 of 15 in 025p's whole run, top 16 of 16 in 025t's whole run), and the gate simulation 24 of 24 at both levels (025p, 025t) | `make bench` on `8df34f5`, 025p, 025t | met |
| Coverage, lines and branches | 90% | on the tree's RTL, by the design's bench alone: partition 99.2% / 98.6% (025p), top 99.6% / 99.4% (`--only` run) | 025p, `--only` run | met |
| Mutants | 26 of 30, 14 of 20 in control | partition on the RTL of `8df34f5` (025p): 96.7% and 85% in control with the extra bench, 86.7% and 75% by the design's bench alone (024p: 90% and 80% in control), sign-off mutants passes; earlier, partition: 28 of 30 (93.3%) and 17 of 20 (85%) with the extra bench, 25 of 30 and 15 of 20 by the design's bench alone; top: 27 of 30 (90%) and 18 of 20 (90%) with the extra bench, 25 of 30 and 18 of 20 by the design's bench alone (025t's whole run on the tree's RTL: 25 of 30, 83.3%, by the design's bench alone, sign-off mutants passes) (`signoff --only lock,design,bench,coverage,mutants` at each level on the bench of commit `602dbbb`; the same counts as 022p and as the top's mutants run on the bench of `8aba679`, whose `hazards` run catches survivor 107; 022t's whole run, before it, 17 of 20) | 025p; bench of `602dbbb` | met with the extra bench; open at a release (each level one short of the first bar by the design's bench alone) |
| Partition cells at synthesis | about 49,000 | 60,021 logic cells | 025p | recorded, over the estimate |
| SLVT share | at most 35% | 23.8% partition, 16.0% top (final layouts) | 021p, 022t | met |
| Partition start utilization | 62% | 62.26%, outline 205.632 x 285.120 um; 70.6% final | 022p, 025p | met |
| Row channels | at most 12 um | 8.64 um | 022t | met |
| Partition setup, slow corner | 0 ps or better | -22.9 ps (`mreq_ready` into the memory request queue's `held` flag; 387 endpoints, 2.146 ns in all) | 025p | open |
| Partition port skew | at most 45.45 ps at a port register | 30.2 ps at SS, 24.7 ps at TT, 27.9 ps at FF; 0 of 4,394 port registers over | 022p | met |
| Partition hold, all corners and modes | 0 ps or better | +0.2 ps at FF, +6.8 ps at TT, +9.0 ps at SS, in func and shift | 025p | met |
| Partition slew and load | sign-off's limits | 3 pins over at SS (`u_mreq_queue.g_entry[0].g_slot[1].value[137]` D 0.356 ns, `rebuffer5462/A` 0.340 ns, at most 0.32), the first also at TT and FF; load and fanout pass | 025p | open |
| Top timing | 0 ps or better | 025t, whole sign-off: setup -22.7 ps at SS (`opnd1_ready` into partition 1, 33 endpoints, 0.234 ns in all), hold -2.9 ps at FF in func and shift (`wb4_data[336]` into partition 4, 32 endpoints), the partitions' clock pins 14.2 ps over the minimum period that their views state (all six); the ECO stage had read -34.6 ps and hold -2.3 ps | 025t | open |
| Flat timing | 0 ps or better | slow setup -45.7 ps (the request merge's `out_payload[96]` into the `mem_req_data[71]` output port), hold +11.3 ps; fast setup +146.5 ps, hold +2.6 ps (run by hand, since the check stops at the first failing corner) | 025p, 025t | open |
| Detailed routing | no violation | partition: lvs 31 shorts, no open net; routing 11 of 15 items fail (33 shorts, 29 of them on M6, and 22 end-of-line rules; 27 of the shorts in the pocket in front of the west channel's north token queue, x 70 to 80 um, y 230 to 290 um, 4 at the west channel's west edge near y 100 um, 2 near (10, 43) um); drc M4.S.2 4 times at (36.8, 97) um; top: the router leaves no marker, sign-off routing and lvs pass, drc fails on M4.S.2 twice at (435.5, 572.7) um, which lies inside partition 3 at its local (77.7, 270.3) um, the same pocket | 025p, 025t | open |
| Partition static IR drop | at most 0.5% | 0.33% (2.29 mV) at 89.2 mW, sign-off ir passes | 025p | met |
| Top IR drop, from the bump pads | at most 1.9% | 1.81% (12.6 mV), sign-off ir passes | 025t | met |
| IR drop of both levels at 1.25 times the workload | at most 3% | (0.327% + 1.806%) x 1.25 = 2.67% (`make check-ir-margin`, scaled, not simulated) | 025p, 025t | met |
| Idle power | at most 15% of the workload | 3.2% (cluster 12.0 mW idle, 371.7 mW in the workload, typical corner) | 025p, 025t | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the final netlists of both levels (16 partition chains, 17 top chains; BIST reports the stuck SRAMs) | 025p, 025t | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL (the own check, and sign-off's equivalence of the partition) | 025p, 025t | met |
| CI gate on router markers and routed slack | fails unless listed | partition, routed as CI routes it (eight iterations; the full build runs on to the router's own end): 928 markers, setup -66.1 ps, hold -33.2 ps at FF, before the ECO; top on the partition's placement views, replayed as CI builds it at six threads: 0 markers, setup -112.7 ps, hold -36.2 ps at FF; each held open by its row, wider than at 022 (partition 440 markers, -35.0 ps and -20.0 ps; top -82.0 ps and -23.0 ps), which is a miss | 024p (CI's route is unchanged), the replay | open |
| SIGNOFF PASS, both levels | pass | not signed off: 025p `SIGNOFF FAIL` (lvs, routing, drc, electrical fail; slack open); 025t `SIGNOFF FAIL` (drc fails; slack, electrical and levels open) | 025p, 025t | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels (frozen, with the
later changes for failing tests that the specification lists), the
reference model and testbench, probes of the clock gates, SRAMs and bank
write queues in an extra bench, coverage at both levels, constraints for
`func` and `shift`, the flow at both levels from synthesis to GDS with a
floorplan check, scan stitching, an early memory clock branch in the
partition with its lead trimmed, a timing ECO stage with hold mending and
port buffer mending and, at the top, a trim of early partition clock pins,
the early sign-off checks of both placed levels, equivalence, clock-domain
crossings and structure at both levels, the CI gate on router markers and
routed slack, and the own checks for scan shift, reset from X, BIST and
TAP, idle power, equivalence and the design figures, which pass on the
final netlists of 025p and 025t. The sustained mix meets 0.99 rows per
cycle under every register allocation in the bench: spread, one macro pair
a warp, every row in one bank, and every write's row of a bank in one macro
pair, at lanes of up to 40 cycles; the one-pair allocation at lanes of up
to 64 cycles reads 0.95 to 0.96. Other allocations are not measured. In its
whole recorded run (025p) the partition passes placement, size, design,
structure, the grid, crossings, macros, equivalence, the RTL checks,
parasitics, corners, the bench (15 of 15), coverage, the gate simulation
of both netlists (24 of 24), power, its drop (0.33%) and mutants, and
meets hold at every corner and mode. In its
whole recorded run (025t) the top passes every item but drc, slack,
electrical and levels: lvs, routing, parasitics, the grid, the drop, the
bench (16 of 16), the gate simulation (24 of 24), coverage and mutants among
them.

Open, each with its row in `signoff/pending`:

- Partition (025p, `SIGNOFF FAIL`): lvs finds 31 shorts, and routing
  and drc fail. 27 of the router-listed shorts lie in the 8.64 um pocket in
  front of the pins of the west channel's north token queue (x 70 to 80 um,
  y 230 to 290 um), where the global router's overflow is highest (15,655
  edges in all against 6,202 in 021p): the four-row writeback port's extra
  cells fill that pocket with the cells and wires of the queue's
  neighbours. The router, run on to its own end, left 23 shorts on M6
  there; keeping cells out of a strip in front of the queue pins made the
  route worse (trials 025b and 025c), and new routes for the shorted nets
  made more violations than they mended. These failures have no row in
  `signoff/pending`. Three pins break the slew limit (one request queue
  data input at up to 0.356 ns) and setup misses by 22.9 ps at SS
  (`mreq_ready` into the request queue's `held` flag). The top (025t) on
  these views misses setup by 22.7 ps and hold by 2.9 ps, its partition
  clock pins come 14.2 ps over the views' minimum period, and six partition
  `wb_data` pins read 0.1622 ns against the top's 0.16 ns input slew limit;
  its drc failure lies inside partition 3, in the same pocket.
- Flat timing fails at the slow corner: setup -45.7 ps, the request merge's
  output register into the `mem_req_data` output ports; hold passes at both
  corners.
- Mutants at a release: by the design's own bench alone the partition
  catches 26 of 30 and 15 of 20 in control on the tree's RTL (025p), which
  meets the bar; the top catches 25 of 30 (83.3%), one short, on the tree's
  RTL too (`signoff --only lock,design,bench,coverage,mutants`, mutants passes
  there with the extra bench). The
  survivors that change only the bank scheduler's urgent-write block, an
  idle SRAM's pins, or logic that no legal input reaches have no test; the
  verification document gives the reasoning for each, which is not a proof.
  The top's survivor 107 is now caught by the end of `hazards`, measured in
  a `signoff --only mutants` run, not in a whole run.
- The CI gate holds both levels open on their rows: neither level meets
  setup and hold after detailed routing, before the ECO, and the partition's
  route as CI bounds it (eight iterations) leaves 928 markers (most of them
  end-of-line keep-outs at the fixed edge pins, and 60 shorts on M6). The
  full build's route runs on to the router's own end, so CI's partition
  route is no longer the build's. The rows are wider than at 022
  (partition 950 markers against 440, setup -70.0 ps against -35.0 ps, hold
  -35.0 ps against -20.0 ps; top setup -115.0 ps against -82.0 ps, hold
  -38.0 ps against -23.0 ps), which is a miss. The top's rows come from a
  replay of CI's top at six threads; CI runs eight.
- The partition has 60,021 cells at synthesis, 22% over the planned
  49,000, with LANES at 16. LANES = 8 elaborates but does not work.
- Known weaknesses of the tests: `bist_status_coherent` reads internal
  names through the probes; the single-seed `powerup` run of `make bench` is
  weak alone, and `make bench-powerup` is the real test; the runs added
  since the bench of `design.json` reached sign-off's limit of twelve runs
  (`tap_update_edge`, `powerup`, `workload_pop_rows` and its variants,
  `bist_status_coherent`, the random-state `tap_reset`) are not in it, so
  sign-off's gate simulation does not run them; no run makes a queued write
  urgent, so the urgent-write block is exercised only by reasoning; the
  probes take a write into an empty queue's bank as BIST's and do not check
  it. The `+lanes=stretches` run never sees `wb<p>_ready` fall on this
  RTL, so it checks the rate alone (the random-lane runs check the rule);
  each sustained run uses one seed; the one-pair allocation at lanes of up
  to 64 cycles reads 0.95 to 0.96, which by reasoning comes from its seven
  rotating destination registers coming round while their writes are still
  pending. The write readies are not required to rise
  in the first 24 cycles after a release, only forbidden to rise unasked.
- Rebuild: run 025 was built from an empty build folder on a new machine
  at commit `0cb99b7`'s settings, the partition at eight threads and the
  top at six. The partition's detailed route and ECO stage ran in a copy of
  the build folder, the route with the router's bound of 64 iterations
  given from the environment before the commit set it; the stage stamps
  were then brought up to the commit. Earlier, commit `4734b80` rebuilt
  from an empty folder gave 021p's and 022t's ECO stages exactly. The top
  takes the partition's views from whatever stage the partition has
  reached when the top's make starts, so `make signoff` builds the levels
  one after the other.
- `flow/route_mend.tcl` and `flow/marker_mend.tcl` are in the tree but not
  used by the layout of run 025. The route mend routes again the nets that
  a sign-off routing report names; it ran by hand on run 020p's ECO
  database at commit `84e9e99`, and on 025p's first ECO try (53 shorts,
  864 violations after it). The marker mending ran in the ECO stage of
  runs 021p to 024p (commit `a9b0404`), and the partition's settings now
  give it no pass.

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
