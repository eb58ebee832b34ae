#!/usr/bin/env python3
"""Static drop of the cluster at 1.25 times the workload's power."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("partition", help="report.json of the partition's sign-off run")
parser.add_argument("top", help="report.json of the top's sign-off run")
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
args = parser.parse_args()


def level_drop(path):
    """Worst drop of one level, in percent of the supply, with the ir check's status."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"ir: FAIL, no report at {path} ({error})")
    figures = {name: value for name, value in report.get("figures", {}).items()
               if name.startswith("ir_drop_pct") and isinstance(value, (int, float))}
    status = report.get("checks", {}).get("ir", {}).get("status", "not run")
    if not figures:
        sys.exit(f"ir: FAIL, {path} has no ir_drop_pct figure (the ir check: {status})")
    worst = max(figures, key=figures.get)
    print(f"ir: {report.get('name', path)} {worst} {figures[worst]:.3f}%, ir check {status}, "
          f"run {report.get('verdict', 'without a verdict')}")
    return figures[worst]


# Add the levels' drops
# The partition's drop lies behind its supply pins, which the top's run holds ideal, so the two add.
partition = level_drop(args.partition)
top = level_drop(args.top)
total = partition + top

# Scale to the raised power
# signoff has no setting that scales the workload's power. The static drop of a resistive grid
# with fixed load currents is linear in those currents, so the measured drop is scaled instead.
scaled = args.scale * total
verdict = "PASS" if scaled <= args.limit else "FAIL"
print(f"ir: {partition:.3f}% + {top:.3f}% = {total:.3f}% at the workload's power")
print(f"ir: {scaled:.3f}% at {args.scale:g} times that power (scaled, not simulated), limit {args.limit:g}%, {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
