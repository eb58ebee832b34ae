# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS with router violations left. The partition
has had a whole sign-off run and the top a run of every check but lvs, both
recorded in `runs/signoff.csv` (run 013a); neither is signed off. Since run 013 the partition's channels
are wider and its SRAMs stand apart, which cut the router's violations by
two thirds but lost setup, which is open.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 012b, drawn from its DEF with every routing layer
(M6 in cyan), over the four SRAM columns. The routed cluster of run 012b,
with the six partitions beside the spine, is in
`doc/images/angolar_isu_routed.png`. The global router's congestion of runs
013a and 013d (the present floorplan) is drawn in
`doc/images/issue_partition_congestion_013a.png` and `..._013d.png`.

## Targets and measured results

The figures come from run 013 (`runs/013-recorded-runs-and-wider-channels.rst`)
unless the Run column says otherwise. Trial 013a built both levels with the
flow of commit `7c362da` and ran `signoff` on both with `--record`: the
partition whole, the top with every check but lvs (see below). Trial 013d is
the partition of commit `99288f2`, the floorplan as it stands, signed off for
timing and slew only. Earlier runs are in `runs/runs.rst`.

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlist) | 013a | met |
| Testbench | all pass | 12 runs pass on the RTL, the synthesized and the final netlist, both levels | 013a | met |
| Coverage, lines and branches | 90% | partition 99.1% / 99.0%, top 99.6% / 99.6% | 013a | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 and 16, top 26 and 19 | 013a | met |
| Partition cells at synthesis | about 49,000 | 57,211 logic cells | 013a | recorded, over the estimate |
| SLVT share | at most 35% | 22.1% partition, 10.5% top (final layouts) | 013a | met |
| Partition start utilization | 62% | 62.2%, outline 205.632 x 285.120 um; 70.2% final | 013a | met |
| Row channels | at most 12 um | 8.64 um | 013a | met |
| Partition setup, slow corner | 0 ps or better | -10.8 ps, 104 endpoints (`mreq_ready` into the request queue); -123.4 ps with the present floorplan | 013a, 013d | open |
| Partition hold, all corners and modes | 0 ps or better | -22.4 ps at FF, 659 endpoints, SRAM write data inputs; SS met | 013a | open |
| Partition slew and load | sign-off's limits | 27 pins over at SS, worst 0.45 ns; 5 over the load limit; one clock pin 0.4 ps over 60 ps at TT | 013a | open |
| Top timing | 0 ps or better | setup -56.1 ps (`opnd2_ready` into a partition), partition clock pin 16.5 ps short of its minimum period, hold -4.0 ps at SS (2 endpoints), -22.0 ps at FF (639, writeback inputs into the partitions) | 013a | open |
| Flat timing | 0 ps or better | slow: setup -72.5 ps (partition outputs `opnd*_op`), hold +1.5 ps; fast: setup +162.3 ps, hold -19.6 ps (token queue SRAM address inside the partitions) | 013a | open |
| Detailed routing | no violation | partition 24,290 (013a), 7,430 with the present floorplan (013d); top 1,608 (013a) router violations left | 013 | open |
| Partition static IR drop | at most 0.5% | 0.389% VDD, 0.521% VSS at 91.7 mW | 013a | open |
| Top IR drop, from the bump pads | at most 1.9% | 1.9013% VDD, 1.785% VSS at 587.1 mW | 013a | open, by 0.0013% |
| IR drop of both levels at 1.25 times the workload | at most 3% | 3.03% (0.521% + 1.901%, scaled by 1.25, own script, since `signoff` has no setting that scales power) | 013a | open |
| Idle power | at most 15% of the workload | 2.8% | 013a | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the final netlists of both levels | 013a | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL | 013a | met |
| SIGNOFF PASS, both levels | pass | not signed off | 013a | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels (frozen at commit
`0fb0d99`, see the specification), the reference model and testbench (12 of
12 runs pass, also on the gate netlists), coverage and mutants at both levels,
constraints for `func` and `shift`, the flow at both levels from synthesis to
GDS with a floorplan check, scan stitching and a timing ECO stage, the early
sign-off checks of both placed levels, the equivalence and RTL checks,
clock-domain crossings and structure at both levels, the timing audit of both
routed levels (the top's finished within patience 4 in run 013a), and the own
checks for scan shift, reset from X, BIST and
TAP, idle power, equivalence and the design figures on the final layouts.
The partition has had a whole recorded sign-off run, the top a recorded run
of every check but lvs (run 013a).

Open, each with its row in `signoff/pending`:

- Routing. With the floorplan of run 011 the partition's global route left
  44% of the die over capacity and the router stopped with 24,290 violations
  (run 013a). Moving the inner-edge strip into the two channels (25 to
  32.4 um) and opening 2.88 um gaps between stacked SRAMs took global route
  from 61,463 overflowing track edges to 18,660 and the router to 7,430
  (run 013d; 4,485 after 17 rounds in 013e). What remains lies at the north
  mouth of the east channel (the select logic's scoreboard) and in that
  channel's upper half (a bank's write queue). The top's router leaves 1,608
  violations at the partitions' pins. DRC and LVS fail at both levels.
- Timing. With the present floorplan the partition misses setup by 123 ps:
  the global-route stage repairs to -47 ps, and the incremental route that
  follows detours the nets that still overflow, which costs 275 ps
  (run 013). Hold at the fast corner misses by 22 to 25 ps at the SRAM write
  data and token queue address inputs. The top misses at the partition
  boundary: `opnd*_ready` into the partitions (setup) and writeback data into
  them (hold at FF), since at SS the partitions' registers run 45 ps ahead of
  the spine's mean and at FF 81 ps behind it; the views' minimum period at
  the partition clock pins follows the partition's own setup miss.
- Slew and load: 27 partition pins over 320 ps at SS (0.45 ns), 2 at the top
  (0.34 ns); one partition clock pin at 60.4 ps against 60 ps at TT.
- Power and IR: the partition's VSS drops 0.521% against 0.5% in run 013a's
  placement (run 011's: 0.39%), at the north end of the west channel.
  The top's VDD drops 1.9013% against 1.9%, so both levels together
  reach 3.03% at 1.25 times the workload, against 3% (own check). The
  partition of the present floorplan drops 0.404% at 88.4 mW (run 013e); the
  top has not been run on it.
- The cluster's lvs does not fit in the machine: in the whole run of 013a the
  command's own process reached 42.6 GB resident (77 GB virtual) with a
  32 GB swap file added and was killed by the kernel after 39 minutes, which
  ended the run without a report. The top's recorded run therefore leaves
  lvs out. Sign-off takes a block of the project's own as checked once its
  own run has passed drc and lvs on the same GDS (`signoff help decks`);
  until the partition's do, the merge's check of each partition copy's place
  stands in for placement only.
- The partition has 57,211 logic cells, 17% over the planned 49,000, with
  LANES at 16. LANES = 8 elaborates but does not work.

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs. It synthesizes and places both
  levels, routes them with each route bounded to 15 minutes, and proves both
  routed netlists equal to the RTL (88 minutes on eight threads beside a
  sign-off run, from a clean clone at commit `99288f2` with an empty HOME; 48
  minutes on an idle machine at commit `cf1fcb0`).
- `make bench`, `make model`, `make LEVEL-STAGE` (synth, place, cts, groute,
  route, eco, final), `make own-checks`, `make signoff`.
- `make grid-estimate GRID=scripts/grids/NAME.tcl` compares partition power
  grids by their estimated drop and global route.
- `make LEVEL-congestion` draws the global router's congestion report as a
  heat map (`build/LEVEL/reports/8_congestion.png`).
