# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS. The latest layouts are those of run 020:
the partition (020p) and the top rebuilt on its views (020t), both from the
RTL of commit `55e8671` (the RTL in the tree) with the flow of commit
`5822c79`, each signed off whole with `--record`. Neither level is signed
off; "What is closed and what is open" lists what each run left open. The
sustained mix now meets 0.99 rows per cycle under every register allocation
in the bench, one that puts every write's row in one bank into one macro
pair included, but the layouts of this RTL miss more than those of run 019:
the partition misses setup by 94.2 ps, hold by 8.9 ps at FF and slew on 4
pins, and its route leaves 9 shorts that lvs reports; the top misses setup
by 118.0 ps and hold by 9.3 ps at FF. Both runs ended: 020p `SIGNOFF FAIL`
(22 checks pass), 020t `SIGNOFF OPEN` (26 pass).

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 020p, drawn from its DEF with every routing layer
(M6 in cyan), over the four SRAM columns (`flow/picture.tcl`). The routed
cluster of run 020t, with the six partitions beside the spine, is in
`doc/images/angolar_isu_routed.png`. The global router's congestion of runs
013a to 016q, 020a, 020f and 020p is drawn in
`doc/images/issue_partition_congestion_*.png` (`scripts/congestion_map.py`).

## Targets and measured results

The figures come from runs 020p and 020t
(`runs/020-pair-rows-from-registers-and-routes-first.rst`), whole `signoff`
runs with `--record` on the layouts of the RTL of commit `55e8671` and the
flow of commit `5822c79`, unless the Run column says otherwise. The own
checks ran on the same layouts. Bench figures come from `make bench` on that
RTL. Earlier runs are in `runs/runs.rst`; run 019's figures (the RTL of
`c5d0d1e`) stand beside these in the run record.

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlists); the mix with pop rows that read two registers and write one (`workload_pop_rows`, RTL only): 1.0000 with random lane latency; 0.9995 with every register of a warp in one macro pair under the former bank map (`+regs=pair`); 0.9993 with every row reading bank 0 (`+regs=bank`); with every write's row in bank 0 in one macro pair (`+regs=onepair`) 0.9998, 0.9998 and 0.9982 at lane latencies of 1 to 16, 24 and 40 cycles out of order | 020p; `make bench` | met for the bench's allocations |
| Testbench | all pass | partition 15 items, top 16 items of the bench check pass on the RTL, and the gate simulation of the synthesized and final netlists (24 of 24 at the partition, 24 of 24 at the top); `make bench` passes its 27 runs and `make bench-powerup` 1,500 of 1,500 power-up states | 020p, 020t | met |
| Coverage, lines and branches | 90% | partition 99.2% / 99.0%, top 99.6% / 99.6%, by the design's bench alone | 020p, 020t | met |
| Mutants | 26 of 30, 14 of 20 in control | partition: 28 of 30 (93.3%) and 17 of 20 (85%) with the extra bench, 25 of 30 and 15 of 20 by the design's bench alone; top: 27 of 30 (90%) and 17 of 20 (85%) with the extra bench, 25 of 30 and 17 of 20 by the design's bench alone | 020p, 020t | met with the extra bench; open at a release (each level one short of the first bar by the design's bench alone) |
| Partition cells at synthesis | about 49,000 | 57,714 logic cells | 020p | recorded, over the estimate |
| SLVT share | at most 35% | 25.1% partition, 18.1% top (final layouts) | 020p, 020t | met |
| Partition start utilization | 62% | 62.26%, outline 205.632 x 285.120 um; 69.61% final | 020p | met |
| Row channels | at most 12 um | 8.64 um | 020t | met |
| Partition setup, slow corner | 0 ps or better | -94.2 ps (one path through a buffer at the east channel's edge that drives 168 ps of wire to an SRAM row pin; -61.8 ps next; 826 endpoints, 10.7 ns in all) | 020p | open |
| Partition port skew | at most 45.45 ps at a port register | 63.1 ps at SS, 186 of 4,394 port registers over (`u_tokens.data_q[223]`, 63 ps behind the mean) | 020p | open |
| Partition hold, all corners and modes | 0 ps or better | -8.9 ps at FF on 10 operand queue output registers | 020p | open |
| Partition slew and load | sign-off's limits | slew over on 4 pins (0.4635 ns against 0.32 ns, beside the same strip as the shorts); load met | 020p | open |
| Top timing | 0 ps or better | setup -118.0 ps at SS (`mem_req_ready` into the gate enable of the three-way request merge's skid, 140 endpoints), output setup -34.8 ps (`mem_req_data`, 8 ports), the partitions' clock pins 103.3 ps short of the minimum period that their views state (the partition's own miss); hold -9.3 ps at FF (`opnd5_ready` into a partition, 288 endpoints); slew over on 6 partition output pins (0.3264 ns against 0.32 ns, `opnd_data[1337]`); load met | 020t | open |
| Flat timing | 0 ps or better | slow: setup -127.5 ps (`mem_req_ready` into the gate enable of the top's three-way request merge), hold +11.4 ps; fast: setup +105.2 ps, hold -13.8 ps (run by hand, since the check stops at the first failing corner) | 020p, 020t | open |
| Detailed routing | no violation | partition: 9 shorts and 5 other markers in one strip of 5 x 19 um along an SRAM's pin edge at the east channel fail routing and lvs; drc passes (122 windows); top: the router leaves no marker, and sign-off's routing, drc (926 windows) and lvs pass | 020p, 020t | open |
| Partition static IR drop | at most 0.5% | 0.32% VDD, 0.29% VSS at 86.3 mW | 020p | met |
| Top IR drop, from the bump pads | at most 1.9% | 1.71% VDD, 1.75% VSS, each partition drawing its own run's 86.3 mW | 020t | met |
| IR drop of both levels at 1.25 times the workload | at most 3% | (0.318% + 1.746%) x 1.25 = 2.58% (`make check-ir-margin`, scaled, not simulated) | 020p, 020t | met |
| Idle power | at most 15% of the workload | 3.2% (cluster 11.5 mW idle, 356.2 mW in the workload, typical corner) | 020p, 020t | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the netlists of both levels (16 partition chains, 17 top chains; BIST reports the stuck SRAMs) | 020p, 020t | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL (the own check and sign-off's equivalence) | 020p, 020t | met |
| CI gate on router markers and routed slack | fails unless listed | partition, routed as CI routes it (bounded to 900 s, replayed outside CI): 713 markers, setup -60.5 ps, hold -26.9 ps, before the ECO; top, built as CI builds it on the partition's placement views: 0 markers, -75.6 ps, -20.5 ps; each held open by its row | CI's flow replayed | open |
| SIGNOFF PASS, both levels | pass | not signed off: 020p `SIGNOFF FAIL` (routing, lvs and electrical fail; slack and clocks open), 020t `SIGNOFF OPEN` (26 pass; slack, electrical and levels open) | 020p, 020t | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels (frozen, with the
later changes for failing tests that the specification lists), the
reference model and testbench, probes of the clock gates, SRAMs and bank
write queues in an extra bench, coverage at both levels, constraints for
`func` and `shift`, the flow at both levels from synthesis to GDS with a
floorplan check, scan stitching, an early memory clock branch in the
partition, a timing ECO stage with hold mending, the early sign-off checks
of both placed levels, equivalence, clock-domain crossings and structure at
both levels, the CI gate on router markers and routed slack, and the own
checks for scan shift, reset from X, BIST and TAP, idle power, equivalence
and the design figures on runs 020p and 020t, and the drop of both levels
at 1.25 times the workload (2.58%). The sustained mix meets 0.99
rows per cycle under every register allocation in the bench: spread, one
macro pair a warp, every row in one bank, and every write's row of a bank in
one macro pair. Other allocations are not measured. In its whole recorded
run (020p) the partition passes drc, its drop, the grid, the gate
simulation of both netlists, equivalence, crossings, coverage, mutants, the
SDC, exception and constraint checks.

Open, each with its row in `signoff/pending`:

- The partition's layout of `55e8671` misses more than run 019p's did
  (`c5d0d1e`): setup -94.2 ps against -47.6 ps, hold -8.9 ps at FF, port
  skew 63.1 ps on 186 port registers, slew on 4 pins, and 9 shorts with 5
  other markers that fail routing and lvs, all in one strip along an SRAM's
  pin edge at the east channel. The worst setup path (a buffer in that
  strip driving an SRAM row pin 70 um away over 168 ps of wire) and both
  slew pins lie there too. The detailed route ended at -61.5 ps with 493
  markers; the ECO stage's repair rounds 2 and 3 were undone. No ECO stage
  of the flow has re-routed that strip. The bank schedule no longer reaches the
  SRAM pins through the drain choice (the path of 019p's miss); the worst
  paths are the bank queue tags through the urgent-write block into the
  SRAM rows and the ready inputs into the output queues.
- Top (020t, `SIGNOFF OPEN`, 26 checks pass, drc and lvs among them):
  setup -118.0 ps at SS, `mem_req_ready` into the gate enable of the
  three-way request merge's skid (140 endpoints; 019t missed by 33.9 ps on
  the operand ready inputs), output setup -34.8 ps on 8 `mem_req_data`
  ports, the partitions' clock pins 103.3 ps short of the minimum period that
  their views state (the partition's own miss), hold -9.3 ps at FF on the
  operand ready inputs into the partitions (288 endpoints), and slew 6 ps
  over on 6 partition output pins. The port buffer item stays open as the
  floorplan intends (12,774 partition-facing ports meet a partition pin
  directly), and levels stays open while the partition's run is not PASS.
- Flat timing fails at both corners: setup -127.5 ps at the slow corner
  (`mem_req_ready` into a gate enable of the top's request merge), hold
  -13.8 ps at the fast corner.
- Mutants at a release: by the design's own bench alone the partition
  catches 25 of 30, one short of the bar, and the top 25 of 30. The survivors of
  the bank scheduler's urgent-write block have no better test: no bench run
  reaches the age limit, which is the only urgency left (see the
  verification document).
- The CI gate holds both levels open on their rows: neither level meets
  setup and hold after detailed routing, before the ECO, and CI's bounded
  route of the partition leaves markers that the ECO stage's repair clears
  in part.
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
  it. `wb_ready` may now stay low for up to seven cycles in a row where it
  was low for one at most, which the interface document states.

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs. It synthesizes and places both
  levels, routes them with each route bounded to 15 minutes, proves both
  routed netlists equal to the RTL (69 minutes on four threads, from a clean
  clone at commit `b2efacc` with an empty HOME; not run again from a clean
  clone on the flows of runs 017 to 020), runs `make bench` and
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
