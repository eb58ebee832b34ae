# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels reach GDS. The partition's latest whole recorded
sign-off run is 017p (commit `b10ccbe`): it passes routing, drc, lvs and the
drop check (0.30% and 0.31% against 0.5%), and misses setup and hold by a few
tens of picoseconds and slew on 10 pins. The flow after it (017r, 017s)
closes the slew and most of the hold. The top rebuilt on 017p's views
(017pt) routes with no router marker, and its whole run, which had not
ended at landing, passes routing, drc and lvs (see "What is closed and what
is open"). Neither level is signed off.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 017p, drawn from its DEF with every routing layer
(M6 in cyan), over the four SRAM columns. The routed cluster of run 017pt,
with the six partitions beside the spine, is in
`doc/images/angolar_isu_routed.png`. The global router's congestion of runs
013a to 016q is drawn in `doc/images/issue_partition_congestion_*.png`.

## Targets and measured results

The partition's figures come from run 017p
(`runs/017-row-end-keepouts-and-cluster-grid.rst`), a whole `signoff` run
with `--record` on the flow of commit `b10ccbe`, and the top's from run
017pt, the top rebuilt on 017p's views by the same commit, whose whole
`signoff` run had reported the checks named under "What is closed and what
is open" at landing, unless the Run column says otherwise. Runs 017r and
017s are the partition rebuilt from 017p's placement by commits `dd9e11c`
and `9bae7b8`, checked by `signoff --only slack,electrical`. The own checks
ran on 017p and 017pt. Earlier runs are in `runs/runs.rst`.

| Target | Goal | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlist) | 017p | met |
| Testbench | all pass | partition 15 items, top 16 items of the bench check pass on the RTL, the synthesized and the final netlists | 017p, 017pt | met |
| Coverage, lines and branches | 90% | partition 99.1% / 99.0%, top 99.6% / 99.6%, by the design's bench alone | 017p, 017pt | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 86.7% of all and 80.0% in control by the design's bench alone; top passes | 017p, 017pt | met |
| Partition cells at synthesis | about 49,000 | 57,184 logic cells | 017p | recorded, over the estimate |
| SLVT share | at most 35% | 22.0% partition, 25.0% top (final layouts) | 017p, 017pt | met |
| Partition start utilization | 62% | 62.2%, outline 205.632 x 285.120 um; 69.4% final | 017p | met |
| Row channels | at most 12 um | 8.64 um | 017pt | met |
| Partition setup, slow corner | 0 ps or better | -59.9 ps, 611 endpoints (`opnd_ready` and `mreq_ready` into the enables of the 1,024-bit output registers of the operand and memory request queues); -20.6 ps, 491 endpoints in 017s | 017p, 017s | open |
| Partition hold, all corners and modes | 0 ps or better | -10.8 ps at FF on 54 input ends (`wb_data` into the writeback port), -3.9 and -6.9 ps at SS and TT on `op_warp_mask[7]`; -1.3 ps at FF on one scan input in 017s | 017p, 017s | open |
| Partition slew and load | sign-off's limits | 10 pins over at SS, 9 of them scan enable pins, worst 0.370 ns; met in 017r and 017s | 017p, 017s | open |
| Top timing | 0 ps or better | setup -110.7 ps (`opnd2_ready` into a partition, 29 endpoints), the partitions' clock pins 32.2 ps short of their minimum period, hold -0.3 ps at FF on one `wb5_data` input | 017pt | open |
| Flat timing | 0 ps or better | slow: setup -93.1 ps (`opnd*_ready` into a partition's operand queue), hold +10.8 ps; fast: setup +166.7 ps, hold -12.6 ps (`wb*_data[415]`, the fast corner run by hand, since the check stops at the first failing corner) | 017p, 017pt | open |
| Detailed routing | no violation | partition: routing, drc and lvs pass (017p); top: the router's finish step leaves no marker, and sign-off's routing, drc (926 of the die's 4,628 windows, as the command samples them) and lvs pass (017pt) | 017p, 017pt | met |
| Partition static IR drop | at most 0.5% | 0.30% VDD, 0.31% VSS at 86.7 mW | 017p | met |
| Top IR drop, from the bump pads | at most 1.9% | not measured on 017pt: its run read 1.20% VDD and 1.21% VSS at 42.0 mW, the spine alone, since the partition report that it read carries no power (see below); 016qt, with the partitions traced, read 1.82% and 1.71% at 565.9 mW | 017pt, 016qt | open |
| IR drop of both levels at 1.25 times the workload | at most 3% | not run on 017, since the top's drop lacks the partitions' current; 2.951% on 016q and 016qt | 016q, 016qt | open |
| Idle power | at most 15% of the workload | 3.1% | 017p, 017pt | met |
| Scan shift, reset from X, BIST and TAP | pass | pass on the final netlists of both levels (16 partition chains, 17 top chains; BIST reports the stuck SRAM) | 017p, 017pt | met |
| Equivalence of the routed netlists | equal | both levels equal to the RTL | 017p, 017pt | met |
| SIGNOFF PASS, both levels | pass | not signed off | 017p, 017pt | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels (frozen at commit
`0fb0d99`, see the specification), the reference model and testbench, probes
of the clock gates and SRAMs in an extra bench, coverage and mutants at both
levels, constraints for `func` and `shift`, the flow at both levels from
synthesis to GDS with a floorplan check, scan stitching, an early memory
clock branch in the partition, a timing ECO stage with hold mending, the
early sign-off checks of both placed levels, equivalence, clock-domain
crossings and structure at both levels, and the own checks for scan shift,
reset from X, BIST and TAP, idle power, equivalence and the design figures on
run 017p's layouts and the top rebuilt on them (017pt). The partition passes
routing, drc, lvs, the grid and its drop in its whole recorded run (017p).

The top's whole run on 017pt (`signoff run` with `--record`, 10 threads)
passes lvs, with each partition taken as checked, routing and drc, which leaves
the `tool:` row of its lvs (run 013a had been killed at 42.6 GB) and the
routing and drc rows behind. For that, the partition's drc and lvs were run again
(`--only drc,lvs`, both pass) once their stale pending rows had gone, and
the top read that run's report. That report carries no power figure, so in
the top's power and ir checks the six partitions drew nothing (42.0 mW, the
spine alone): the top's ir item passed at 1.20% and 1.21%, which is no
measure of the cluster's drop. A partition run of its own with those rows
gone, as `make signoff` makes, gives the top both. At landing the run had
reported these checks, and was still in its timing audit (run 013a took
2 h 25 min): pass for size, structure, placement, design, bench,
crossings, coverage, equivalence, RTL, gate simulation, grid, parasitics,
power, corners, macros, mutants, ir (as above) and lvs; routing and drc
failed only on their stale rows (drc on 926 of 4,628 windows, 2 h 6 min
in); electrical (40 slew pins just over at SS, and the port buffers that
the floorplan leaves out) and slack are open. Its clock, exception and SDC
checks, and its recorded figures, are not in this landing,
so the top's recorded whole run is still 013a's.

Open, each with its row in `signoff/pending`:

- Partition timing. Every setup miss is a ready input into the enable of a
  1,024-bit output register (`opnd_ready` into the operand queue,
  `mreq_ready` into the memory request queue), which feeds about a thousand
  hold multiplexers through seven to nine buffer stages. The miss moved
  between -20 and -61 ps from one placement to the next (016p to 017s), and
  no flow setting tried removes it. Hold misses by 10.8 ps at FF on 54 input
  ends in 017p. The flow after it (hold mending in the ECO stage, commit
  `9bae7b8`) leaves one scan input 1.3 ps short (017s, not a whole run).
- Partition slew: 10 pins over 320 ps at SS in 017p, 9 of them on the scan
  enable tree, which the ECO's repair does not see under case analysis. The
  tree and global route stages now repair to 280 ps, and 017r and 017s pass.
- Top timing. The top misses setup on the same ready pattern (`opnd*_ready`
  into the partitions, -110.7 ps), the partitions' clock pins are 32.2 ps
  short of the minimum period that their views state, and one writeback
  input misses hold by 0.3 ps at FF (017pt). Flat timing fails at both
  corners (017p, 017pt).
- The cluster's drop with the partitions' current, and with it the 3% item
  at 1.25 times the workload's power, was not measured on 017 (see above).
- Mutants: one partition survivor and two at the top remain, with their
  reasons in the verification document.
- The partition has 57,184 logic cells, 17% over the planned 49,000, with
  LANES at 16. LANES = 8 elaborates but does not work.

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs. It synthesizes and places both
  levels, routes them with each route bounded to 15 minutes, proves both
  routed netlists equal to the RTL (69 minutes on four threads, from a clean
  clone at commit `b2efacc` with an empty HOME; not run again on the flow of
  run 017), and then gates each routed level (`make check-routed`). The gate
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
  in its time. `make check-routed-bad-input`, also part of `make ci`, holds
  the gate to its cases in `tests/cases/routed`, bad inputs among them.
- `make bench`, `make model`, `make LEVEL-STAGE` (synth, place, cts, groute,
  route, eco, final), `make own-checks`, `make signoff`.
- `make grid-estimate GRID=scripts/grids/NAME.tcl` compares partition power
  grids by their estimated drop and global route.
- `make LEVEL-congestion` draws the global router's congestion report as a
  heat map (`build/LEVEL/reports/8_congestion.png`).
