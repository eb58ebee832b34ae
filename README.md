# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS. The RTL in the tree is that of commit
`8df34f5`: a four-row writeback port that passes on the oldest row whose
bank queue has room, so `wb<p>_ready` never falls in two cycles in a row
while the lanes present a row. The latest layouts are those of run 024p
(the partition, flow of commit `a9b0404`, signed off whole with `--record`)
and 024t (the top on 024p's final views, laid out to GDS, not signed off).
Neither level is signed off. 024p ended `SIGNOFF FAIL`: lvs (90 shorts and
one open), routing, drc, parasitics (the open net) and slew (2 pins) fail,
all at the north end of the west channel, which the new writeback port
fills; setup misses by 32.9 ps at SS and hold by 2.8 ps at FF. 024t's ECO
stage reads -24.7 ps at SS, hold +9.6 ps and no router marker; its whole
run and flat timing were not run. The figures of runs 022p and 022t below
are of the RTL of commit `55e8671` and no longer of the tree's RTL; the bar
for this layout, no figure worse than theirs, is not met
(`runs/024-skid-row-counts-and-partition-tree-distance.rst`). The sustained
mix meets 0.99 rows per cycle under every register allocation that `make
bench` runs, on the RTL of the tree.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 024p (its ECO stage), drawn from its DEF with
every routing layer (M6 in cyan), over the four SRAM columns
(`flow/picture.tcl`). The routed cluster of run 022t, with the six
partitions beside the spine, is in `doc/images/angolar_isu_routed.png`
(024t is not drawn). The global router's congestion of runs 013a to 016q,
020a, 020f, 020p, 021p and 024p is drawn in
`doc/images/issue_partition_congestion_*.png` (`scripts/congestion_map.py`).

## Targets and measured results

Rows whose Run column names 024p or 024t are of the tree's RTL (`8df34f5`);
the others come from runs 022p and 022t, of the RTL of `55e8671`, and stand
until both levels are signed off again. The figures come from runs 022p and 022t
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
| Testbench | all pass | `make bench` passes its 28 runs on the RTL of `8df34f5` (`wb<p>_ready` never low in two cycles in a row with a row presented, checked in every run), and the RTL of `8e94ab5` fails 8 of them on that check; `make bench-powerup` 1,500 of 1,500 power-up states; sign-off's bench passes at both levels (partition 15 of 15 in 024p's whole run, top 16 of 16 in `signoff --only lock,design,bench,coverage,mutants`), and the partition's gate simulation 24 of 24 (024p); the top's gate simulation was not run on the tree's RTL | `make bench` on `8df34f5`, 024p | met, the top's gate simulation not run |
| Coverage, lines and branches | 90% | on the tree's RTL, by the design's bench alone: partition 99.2% / 98.6% (024p), top 99.6% / 99.4% (`--only` run) | 024p, `--only` run, 022p | met |
| Mutants | 26 of 30, 14 of 20 in control | partition on the RTL of `8df34f5` (024p): 96.7% and 90% in control with the extra bench, 86.7% and 80% by the design's bench alone, sign-off mutants passes; earlier, partition: 28 of 30 (93.3%) and 17 of 20 (85%) with the extra bench, 25 of 30 and 15 of 20 by the design's bench alone; top: 27 of 30 (90%) and 18 of 20 (90%) with the extra bench, 25 of 30 and 18 of 20 by the design's bench alone (`signoff --only lock,design,bench,coverage,mutants` at each level on the bench of commit `602dbbb`; the same counts as 022p and as the top's mutants run on the bench of `8aba679`, whose `hazards` run catches survivor 107; 022t's whole run, before it, 17 of 20) | 024p; bench of `602dbbb` | met with the extra bench; open at a release (each level one short of the first bar by the design's bench alone) |
| Partition cells at synthesis | about 49,000 | 60,021 logic cells | 024p | recorded, over the estimate |
| SLVT share | at most 35% | 23.8% partition, 16.0% top (final layouts) | 021p, 022t | met |
| Partition start utilization | 62% | 62.26%, outline 205.632 x 285.120 um; 70.02% final | 022p | met |
| Row channels | at most 12 um | 8.64 um | 022t | met |
| Partition setup, slow corner | 0 ps or better | -32.9 ps (`op_data[31]` into `u_intake.arrival_data[31]`, one path 13 ps below the next; 352 endpoints, 1.714 ns in all; at the ECO stage the next ends read -19.6 ps and `mreq_ready` into the request queue -19.4 ps) | 024p | open |
| Partition port skew | at most 45.45 ps at a port register | 30.2 ps at SS, 24.7 ps at TT, 27.9 ps at FF; 0 of 4,394 port registers over | 022p | met |
| Partition hold, all corners and modes | 0 ps or better | -2.8 ps at FF in func and shift (a scan input, `pending_bits[34]` to a bank queue tag's SI) | 024p | open |
| Partition slew and load | sign-off's limits | 2 pins over at SS (`bist_fail[16]` D 0.350 ns, `rebuffer3054/A` 0.321 ns, at most 0.32) | 024p | open |
| Top timing | 0 ps or better | 024t at its ECO stage (not signed off): setup -24.7 ps at SS, TNS -415 ps, hold +9.6 ps, no router marker. 022t on the older RTL: setup -23.3 ps at SS, hold +7.6 ps at FF | 024t (flow), 022t | open |
| Flat timing | 0 ps or better | not run on 024p and 024t; 021p/022t on the older RTL: slow setup -22.3 ps, hold +19.5 ps | 021p, 022t | open |
| Detailed routing | no violation | partition: lvs 90 shorts and 1 open (net837), routing 21 of 24 items fail, drc M4.S.2, M6.S.2 and V5 spacing, all at x 75 to 86 um, y 230 to 285 um (the north end of the west channel); top 024t: the router leaves no marker, sign-off not run | 024p, 024t | open |
| Partition static IR drop | at most 0.5% | 0.33% (2.29 mV) at 89.3 mW, sign-off ir passes | 024p | met |
| Top IR drop, from the bump pads | at most 1.9% | 1.72% VDD, 1.76% VSS, each partition drawing its own run's 87.0 mW | 022t | met |
| IR drop of both levels at 1.25 times the workload | at most 3% | (0.382% + 1.759%) x 1.25 = 2.68% (`make check-ir-margin`, scaled, not simulated) | 022p, 022t | met |
| Idle power | at most 15% of the workload | 3.3% (cluster 11.7 mW idle, 355.5 mW in the workload, typical corner) | 021p, 022t | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the netlists of both levels (16 partition chains, 17 top chains; BIST reports the stuck SRAMs) | 021p, 022t | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL (the own check and sign-off's equivalence) | 021p, 022t | met |
| CI gate on router markers and routed slack | fails unless listed | partition, routed as CI and the full build route it (eight iterations): 928 markers, setup -66.1 ps, hold -33.2 ps at FF, before the ECO; top on the partition's placement views, replayed as CI builds it at six threads: 0 markers, setup -112.7 ps, hold -36.2 ps at FF; each held open by its row | 024p, the replay | open |
| SIGNOFF PASS, both levels | pass | not signed off: 024p `SIGNOFF FAIL` (lvs, routing, drc, parasitics, electrical fail; slack open); 024t's whole run not run | 024p | open |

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
every write's row of a bank in one macro pair, at lanes of up to 40 cycles;
the one-pair allocation at lanes of up to 64 cycles reads 0.95 to 0.96.
Other allocations are not measured. In its whole recorded run (024p) the partition passes placement, size,
design, structure, the grid, crossings, equivalence, the RTL checks,
coverage, corners, the bench (15 of 15), macros, the gate simulation of
both netlists (24 of 24), power, its drop and mutants. Against runs 022p /
022t, the layouts of the RTL before the four-row writeback port, figures are
worse: partition setup -32.9 ps (-20.5 ps), partition hold -2.8 ps
(+3.1 ps), and lvs, routing, drc and slew fail (pass); the top's ECO stage
reads -24.7 ps (-21.8 ps). The own checks (scan shift, reset from X, BIST
and TAP, idle power, IR at 1.25 times the workload, equivalence, flat
timing) were not run on 024p and 024t.

Open, each with its row in `signoff/pending`:

- Partition (024p, `SIGNOFF FAIL`): lvs finds 90 shorts and one open net
  (net837), and routing, drc and parasitics fail on the same spots, all at
  x 75 to 86 um, y 230 to 285 um, the north end of the west channel. The
  global router's overflow rose from 6,202 edges (021p) to 15,655 with the
  four-row writeback port, and the map shows the west channel full at its
  ends; the ECO stage's marker mending left 258 nets in markers where it
  found 112. Setup -32.9 ps at SS (`op_data[31]`; the request queue's ready
  paths -19.4 ps at the ECO stage), hold -2.8 ps at FF on a scan input, and
  two pins over the slew limit. These failures have no row in
  `signoff/pending`; the slack row covers setup and, by its key, the hold
  miss, though its reason speaks of setup.
- Top (024t): laid out to GDS on 024p's views, its ECO stage at -24.7 ps
  and hold +9.6 ps with no router marker; its whole sign-off run and flat
  timing were not run. Its pending rows (slack, port buffers, levels) are
  those of 022t.
- Flat timing fails at the slow corner: setup -22.3 ps, `opnd0_ready` into
  partition 0's operand queue output register, and the operand ready inputs
  into every partition; hold passes at both corners.
- Mutants at a release: by the design's own bench alone the partition
  catches 26 of 30 and 16 of 20 in control on the tree's RTL (024p), which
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
  eight-iteration route leaves 928 markers (most of them end-of-line
  keep-outs at the fixed edge pins, and 60 shorts on M6) that the ECO stage
  only partly takes up. The top's rows come from a replay of CI's top at six
  threads; CI runs eight.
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
  it. The `+lanes=stretches` run never sees `wb<p>_ready` fall on this
  RTL, so it checks the rate alone (the random-lane runs check the rule);
  each sustained run uses one seed; the one-pair allocation at lanes of up
  to 64 cycles reads 0.95 to 0.96, which by reasoning comes from its seven
  rotating destination registers coming round while their writes are still
  pending. The write readies are not required to rise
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
  ECO stage's marker mending does that work, and sign-off's routing passes). It was not run on 024p, whose sign-off routing fails.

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
