# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels have been taken to GDS once, with violations left, and the
partition has had a whole sign-off run; the top's whole run was stopped
before its last checks (run 010). Timing, routing and IR drop are not
closed.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 009 (M6 in cyan over the four SRAM columns).
The placed cluster is in `doc/images/angolar_isu_placed.png`.

## Targets and measured results

Figures come from run 010 (`runs/010-first-full-pass.rst`), made with the flow
of commit `34e88d4`, the whole sign-off runs of both levels recorded there,
and the testbench at commit `eef867c`. Earlier runs are in `runs/runs.rst`.

| Target | Goal | Measured | State |
| --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL and gate netlist) | met |
| Testbench, 12 runs | all pass | 12 pass (sign-off bench and gatesim, both levels) | met |
| Coverage, lines and branches | 90% | 99.6% top, 99.1% / 99.0% partition | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 and 16, top 26 and 19 | met |
| Partition cells at synthesis | about 49,000 | 57,661 (run 010) | recorded, over the estimate |
| Top cells at synthesis | about 33,000 | 33,973 (run 010) | recorded |
| SLVT share | at most 35% | 13.9% partition, 0.8% top at synthesis | met |
| Partition start utilization | 62% | 61.7%, outline 205.632 x 285.120 um | met |
| Row channels | at most 12 um | 8.64 um | met |
| Partition setup, slow corner | 0 ps or better | -12.8 ps, one endpoint (sign-off, run 010) | open |
| Partition hold, all corners and modes | 0 ps or better | -24.7 ps func, -72.2 ps shift | open |
| Top hold | 0 ps or better | -83 ps (wb5 to u_partition5, sign-off) | open |
| Detailed routing | no violation | partition 3,365, top 1,216 router violations left | open |
| Partition power at the workload | recorded | 89.4 mW (35.4 mW in SRAMs) | recorded |
| Partition static IR drop | at most 0.5% | 1.26% VDD, 1.06% VSS | open |
| Top IR drop, idle power, flat timing | see requirements | not measured (see below) | open |
| SIGNOFF PASS, both levels | pass | SIGNOFF FAIL on both levels | open |

## What is closed and what is open

Closed: the specification and interface document, the review table, two
protocol models (`make model`), the RTL of both levels, the reference model
and testbench (12 of 12 runs pass, also on the gate netlists), coverage and
mutants at both levels, constraints for `func` and `shift`, the flow at both
levels from synthesis to GDS with a floorplan check, scan stitching and a
timing ECO stage, the early sign-off checks of both placed levels, equivalence
of the partition's final netlist to its RTL, and `make signoff`, which builds
both levels and runs both whole sign-off runs and the own checks.

Open, each with its row in `signoff/pending`:

- Routing. Detailed routing is cut off with violations left at both levels
  (partition 3,365, top 1,216), so DRC and LVS fail. The partition needs
  more room on M6, the only horizontal layer over its SRAMs, in the south
  band and at the channels' pin edges (run 008 and run 010). The top's
  violations lie at the partitions' M6 pins.
- Timing. The partition misses setup by 12.8 ps and hold by up to 72 ps in
  shift. The top misses hold by 83 ps on the writeback and operand feeds,
  because the partitions' registers are clocked about 100 ps before the
  spine's mean; its clock tree needs a latency target for the partition
  pins. `scan_en` has no buffer tree at either level.
- IR drop. The partition's drop is 1.26% against 0.5%, so its grid needs
  denser M5 straps. The top's drop did not run: its bump feed points lie on
  no M9 wire of the final layout.
- The top's timing audit and the partition's (sdc, exceptions,
  constrained, clocks) did not finish within their 60-minute time-out on the
  routed layouts. Both passed on the placed layouts.
- The top's equivalence and RTL checks fail on the partitions' scan inputs,
  which the top's stitching changes. Clock-domain crossings from the BIST
  handshake to the TAP are not listed yet, and the AXI port's unread address
  and data bits and its constant response bit are not yet listed as allowed.
- Own checks on the final layouts (scan shift, four-state reset, BIST and
  TAP, idle power, figures, flat timing) have not run on them yet.
- No run has been recorded in `runs/signoff.csv`, and the partition's
  outline is not yet a goal among the limits. RTL freeze is not declared.
- The partition has 57,661 cells, 18% over the planned 49,000, with LANES
  at 16. LANES = 8 elaborates but does not work.

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs.
- `make bench`, `make model`, `make LEVEL-STAGE` (synth, place, cts, groute,
  route, eco, final), `make own-checks`, `make signoff`.
