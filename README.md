# Angolar-ISU

Angolar-ISU is the thread-issue cluster of a many-thread AI processor, in
ASAP7 at 1.1 GHz: six placements of one hardened issue partition
(`issue_partition`, 8 warps, 25 SRAMs) beside a spine of top logic
(`angolar_isu`). Access warps fill SRAM token queues that compute warps pop
as operands. Both levels have been taken to GDS once, with violations left, and the
partition has had a whole sign-off run. Timing, routing and IR drop are not
closed.

![Routed partition](doc/images/issue_partition_routed.png)

The routed partition of run 009 (M6 in cyan over the four SRAM columns).
The placed cluster is in `doc/images/angolar_isu_placed.png`.

## Targets and measured results

Figures come from commit `444618b` and earlier runs of the flow recorded in
`runs/runs.rst` (run 004) and from the own checks.

| Target | Goal | Measured | State |
| --- | --- | --- | --- |
| Rows issued per cycle, slowest partition | at least 0.99 | 0.9995 (`+test=workload`, RTL) | met in simulation |
| Partition cells | about 49,000 | 57,586 (run 004) | recorded |
| Top cells | about 33,000 | 34,057 (run 004) | recorded |
| SLVT share | at most 35% | 10.5% partition, 18.5% top | met |
| Placed slow-corner WNS, partition | no worse than -45 ps | +12.5 ps (run 004) | met |
| Placed slow-corner WNS, top | no worse than -45 ps | -314.7 ps (run 004, before the port-mask fix) | open |
| Partition start utilization | 62% | 61.7% | met |
| Row channels | at most 12 um | 8.64 um | met |
| SIGNOFF PASS, both levels | pass | not run whole | open |
| IR drop, idle power, BIST on final netlist | see requirements | not measured on a routed layout | open |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/specification.rst`),
the review table (`doc/design_review.rst`), two protocol models
(`make model`), the full RTL, the reference model and testbench (11 of 12
runs pass), constraints for both modes, the flow through detailed
placement at both levels, the floorplan check, scan stitching, and own
checks for scan shift, reset, BIST on the placed netlist and equivalence.

Open: the `park` run (listed in `signoff/pending`); the top's placed timing
after the last RTL change, which was not rerun; the partition's clock tree
(registers 630 to 730 ps deep) and its global-route overflow; detailed
routing, GDS, views, whole sign-off runs, IR and idle power; mutants and
coverage in CI; `signoff run --early` in CI (the partition's func mode
passed its early run, the shift mode needed port entries added since).
LANES = 8 elaborates but does not work, because a register is still two rows.

## Use

You need the installed `signoff` command, and the team's tools listed in
`tools/README.rst`.

- `make ci` is the test command that CI runs.
- `make bench`, `make model`, `make LEVEL-place`, `make own-checks`.
