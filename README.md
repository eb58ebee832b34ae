# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS. The latest layouts are those of run 021:
the partition (021p) and the top rebuilt on its views (021t), both from the
RTL of commit `55e8671` (the RTL in the tree) with the flow of commit
`699cae1`, each signed off whole with `--record`. Neither level is signed
off; "What is closed and what is open" lists what each run left open. The
sustained mix meets 0.99 rows per cycle under every register allocation in
the bench, one that puts every write's row in one bank into one macro pair
included. The partition misses setup by 20.5 ps at SS and meets every other
check that it is held to: its whole run ended `SIGNOFF FAIL` only because
the pending row of its clock checks, which passed, was still listed (25
checks pass; the row is gone now). The top misses setup by 24.2 ps at SS on the operand ready inputs into the partitions, whose timing inside the partition its views state, and meets hold, slew, the views' minimum period, drc, lvs and routing: its whole run ended `SIGNOFF OPEN` (26 checks pass; slack, electrical and levels open).

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 021p, drawn from its DEF with every routing layer
(M6 in cyan), over the four SRAM columns (`flow/picture.tcl`). The routed
cluster of run 021t, with the six partitions beside the spine, is in
`doc/images/angolar_isu_routed.png`. The global router's congestion of runs
013a to 016q, 020a, 020f, 020p and 021p is drawn in
`doc/images/issue_partition_congestion_*.png` (`scripts/congestion_map.py`).

## Targets and measured results

The figures come from runs 021p and 021t
(`runs/021-memory-lead-trim-and-marker-mend.rst`), whole `signoff` runs with
`--record` on the layouts of the RTL of commit `55e8671` and the flow of
commit `699cae1`, unless the Run column says otherwise. The own checks ran on
the same layouts. Bench figures come from `make bench` on that RTL. Earlier
runs are in `runs/runs.rst`; run 020's figures (the same RTL, the flow of
`5822c79`) stand beside these in the run record.

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlists); the mix with pop rows that read two registers and write one (`workload_pop_rows`, RTL only): 1.0000 with random lane latency; 0.9995 with every register of a warp in one macro pair under the former bank map (`+regs=pair`); 0.9993 with every row reading bank 0 (`+regs=bank`); with every write's row in bank 0 in one macro pair (`+regs=onepair`) 0.9998, 0.9998 and 0.9982 at lane latencies of 1 to 16, 24 and 40 cycles out of order | 021p; `make bench` | met for the bench's allocations |
| Testbench | all pass | partition 15 items, top 16 items of the bench check pass on the RTL, and the gate simulation of the synthesized and final netlists (24 of 24 at the partition, 24 of 24 at the top); `make bench` passes its 27 runs and `make bench-powerup` 1,500 of 1,500 power-up states (run 020, same RTL) | 021p, 021t | met |
| Coverage, lines and branches | 90% | partition 99.2% / 99.0%, top 99.6% / 99.6%, by the design's bench alone | 021p, 021t | met |
| Mutants | 26 of 30, 14 of 20 in control | partition: 28 of 30 (93.3%) and 17 of 20 (85%) with the extra bench, 25 of 30 and 15 of 20 by the design's bench alone; top: 27 of 30 (90%) and 17 of 20 (85%) with the extra bench, 25 of 30 and 17 of 20 by the design's bench alone | 021p, 021t | met with the extra bench; open at a release (each level one short of the first bar by the design's bench alone) |
| Partition cells at synthesis | about 49,000 | 57,714 logic cells | 021p | recorded, over the estimate |
| SLVT share | at most 35% | 23.8% partition, 16.0% top (final layouts) | 021p, 021t | met |
| Partition start utilization | 62% | 62.26%, outline 205.632 x 285.120 um; 70.02% final | 021p | met |
| Row channels | at most 12 um | 8.64 um | 021t | met |
| Partition setup, slow corner | 0 ps or better | -20.5 ps (`mreq_ready` into the memory request queue's 1,024-bit output register through a tree of 14 inverters; 453 endpoints, 2.6 ns in all) | 021p | open |
| Partition port skew | at most 45.45 ps at a port register | 30.2 ps at SS, 24.7 ps at TT, 27.9 ps at FF; 0 of 4,394 port registers over | 021p | met |
| Partition hold, all corners and modes | 0 ps or better | +3.1 ps at FF | 021p | met |
| Partition slew and load | sign-off's limits | met (13 of 13 items) | 021p | met |
| Top timing | 0 ps or better | setup -24.2 ps at SS (`opnd3_ready` into partition 3's `opnd_ready` pin, 38 endpoints, 0.31 ns in all: the operand ready inputs, whose timing inside the partition its views state); hold +4.6 ps at FF; the partitions' clock pins meet the minimum period that their views state (0.3 ps to spare); slew and load met | 021t | open |
| Flat timing | 0 ps or better | slow: setup -31.9 ps (`opnd3_ready` into partition 3's operand queue output register, behind a hold buffer of 36 ps at its D pin), hold +19.5 ps; fast: setup +163.3 ps, hold +5.7 ps (run by hand, since the check stops at the first failing corner) | 021p, 021t | open |
| Detailed routing | no violation | partition: sign-off's routing (0 router violations), drc (0 on 122 windows) and lvs pass; top: the router leaves no marker, and sign-off's routing, drc (926 windows) and lvs pass | 021p, 021t | met |
| Partition static IR drop | at most 0.5% | 0.38% VDD, 0.34% VSS at 87.0 mW | 021p | met |
| Top IR drop, from the bump pads | at most 1.9% | 1.72% VDD, 1.76% VSS, each partition drawing its own run's 87.0 mW | 021t | met |
| IR drop of both levels at 1.25 times the workload | at most 3% | (0.382% + 1.759%) x 1.25 = 2.68% (`make check-ir-margin`, scaled, not simulated) | 021p, 021t | met |
| Idle power | at most 15% of the workload | 3.3% (cluster 11.7 mW idle, 355.5 mW in the workload, typical corner) | 021p, 021t | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the netlists of both levels (16 partition chains, 17 top chains; BIST reports the stuck SRAMs) | 021p, 021t | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL (the own check and sign-off's equivalence) | 021p, 021t | met |
| CI gate on router markers and routed slack | fails unless listed | partition, routed as CI and the full build route it (eight iterations): 433 markers, setup -33.8 ps, hold -18.4 ps, before the ECO; top, built as CI builds it on the partition's placement views: 0 markers, setup -79.7 ps, hold -20.7 ps (CI's own run on commit 247b468, which failed on the -67.0 ps row of an earlier replay); each held open by its row | 021p; CI on 247b468 | open |
| SIGNOFF PASS, both levels | pass | not signed off: 021p `SIGNOFF FAIL` (25 pass; slack open; clocks failed only on its stale pending row), 021t `SIGNOFF OPEN` (26 pass; slack, electrical and levels open) | 021p, 021t | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels (frozen, with the
later changes for failing tests that the specification lists), the
reference model and testbench, probes of the clock gates, SRAMs and bank
write queues in an extra bench, coverage at both levels, constraints for
`func` and `shift`, the flow at both levels from synthesis to GDS with a
floorplan check, scan stitching, an early memory clock branch in the
partition with its lead trimmed, a timing ECO stage with hold mending, port
buffer and marker mending, the early sign-off checks of both placed levels,
equivalence, clock-domain crossings and structure at both levels, the CI
gate on router markers and routed slack, and the own checks for scan shift,
reset from X, BIST and TAP, idle power, equivalence and the design figures
on runs 021p and 021t, and the drop of both levels at 1.25 times the workload (2.68%). The sustained mix meets 0.99 rows per cycle
under every register allocation in the bench: spread, one macro pair a
warp, every row in one bank, and every write's row of a bank in one macro
pair. Other allocations are not measured. In its whole recorded run (021p)
the partition passes every check but its setup: drc, lvs, routing,
electrical, clocks (port skew 30.2 ps), hold, its drop, the grid, the gate
simulation of both netlists, equivalence, crossings, coverage, mutants, the
SDC, exception and constraint checks. Its run's verdict reads `FAIL` because
the pending row of its clock checks from run 020p was still listed when the
run started; the row is removed, and the run was not repeated.

Open, each with its row in `signoff/pending`:

- Partition setup: -20.5 ps at SS (021p), `mreq_ready` into the memory
  request queue's output register, and the other ready inputs into the
  output queues (453 endpoints): each ready input drives the hold select of
  about a thousand output register bits through a tree of 14 inverters.
  The table of the repair that asked for this layout, against 018p / 018t:
  partition setup -20.5 ps (-27.1), flat timing -31.9 ps (-31.1, so 0.8 ps
  worse), the partitions' clock pins at the top meet the minimum period of their views (0.3 ps to spare) (7.1 ps
  short), top slew met (met).
- Top (021t, `SIGNOFF OPEN`, 26 checks pass, drc, lvs, routing, clocks
  and ir among them): setup -24.2 ps at SS, `opnd3_ready` into partition 3's
  `opnd_ready` pin (38 endpoints), the partition's own input timing as its
  view states it; hold, slew and the views' minimum period are met. The port
  buffer item stays open as the floorplan intends (12,774 partition-facing
  ports meet a partition pin directly), and levels stays open while the
  partition's run is not PASS.
- Flat timing fails at the slow corner: setup -31.9 ps, `opnd3_ready` into
  partition 3's operand queue output register, where a BUFx2 that hold
  repair put at the D pin adds 36 ps; hold passes at both corners.
- Mutants at a release: by the design's own bench alone the partition
  catches 25 of 30, one short of the bar, and the top 25 of 30. The
  survivors of the bank scheduler's urgent-write block have no better test:
  no bench run reaches the age limit, which is the only urgency left (see
  the verification document).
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
  interface document states.
- `flow/route_mend.tcl` is no stage of the flow: it routes again the nets
  that a sign-off routing report names, and ran by hand on run 020p's ECO
  database at commit `84e9e99`. The layouts of run 021 do not need it (the
  ECO stage's marker mending does that work, and sign-off's routing passes).

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs. It synthesizes and places both
  levels, routes them with each route bounded to eight of the router's
  iterations (which ends at the same layout on any machine at CI's eight
  threads; the partition's flow bounds its own route there too), proves both
  routed netlists equal to the RTL (69 minutes on four threads, from a clean
  clone at commit `b2efacc` with an empty HOME; not run again from a clean
  clone on the flows of runs 017 to 021), runs `make bench` and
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
