#!/usr/bin/env python3
"""Router markers and slack of a routed level."""

import argparse
import collections
import os
import re
import sys

RULE = """\
The level fails on any marker in the router's report, and on a negative
worst setup or hold slack at any corner given, unless signoff/pending holds a
row own:check-routed-LEVEL:ITEM, with ITEM markers, setup or hold, whose reason
names a figure that covers the run. For markers that figure is the first count
written before the word "markers" (3,365 markers), and it covers a run with at
most that many. For setup and hold it is the first negative slack in ps
(-42.0 ps), and it covers a worst slack at or above it over every corner. A
row without such a figure, a row whose figure the run exceeds, two rows for
one item, and a row for an item that passes all fail the level. A missing or
stale report, or a line that this script cannot read, fails it too."""

ITEMS = ("markers", "setup", "hold")
MARKER = re.compile(r"violation type: (.+?)\s*$")
SOURCES = re.compile(r"\s+srcs:.*$")
BOX = re.compile(r"\s+bbox = \(\s*-?[\d.]+,\s*-?[\d.]+\s*\) - \(\s*-?[\d.]+,\s*-?[\d.]+\s*\) on Layer (\S+)\s*$")
SLACK = re.compile(r"worst slack (max|min) (-?\d+(?:\.\d+)?)\s*$")
COUNT_FIGURE = re.compile(r"(\d[\d,]*) markers\b")
SLACK_FIGURE = re.compile(r"(-\d+(?:\.\d+)?) ?ps\b")

parser = argparse.ArgumentParser(description=__doc__, epilog=RULE,
                                 formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("level")
parser.add_argument("markers", help="the detailed route's marker report (-output_drc)")
parser.add_argument("--slack", action="append", default=[], metavar="CORNER=FILE", required=True,
                    help="report_worst_slack -max and -min of the routed level at one corner")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--newer-than", metavar="FILE",
                    help="the route's input stamp, which the marker report must not predate")
args = parser.parse_args()
failures = []
open_items = []


def fail(message):
    print(f"routed: {args.level} FAIL, {message}")
    failures.append(message)


def read_lines(path, what):
    """Lines of a report, or None after a failure."""
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"no {what} ({error})")
        return None


def count_markers(path):
    """Markers of the router's report by type and layer, or None if it can't be read."""
    lines = read_lines(path, "marker report")
    if lines is None:
        return None
    if args.newer_than:
        if not os.path.exists(args.newer_than):
            fail(f"no stamp {args.newer_than} to date the marker report by")
            return None
        if os.path.getmtime(path) < os.path.getmtime(args.newer_than):
            fail(f"{path} is older than {args.newer_than}, so it is not this route's")
            return None
    kinds = collections.Counter()
    kind = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        marker = MARKER.match(line)
        box = BOX.match(line)
        if marker:
            if kind is not None:
                fail(f"{path}:{number}: the marker above has no bbox line")
                return None
            kind = marker.group(1)
        elif kind is not None and SOURCES.match(line):
            continue
        elif kind is not None and box:
            kinds[(kind, box.group(1))] += 1
            kind = None
        else:
            fail(f"{path}:{number}: line not read: {line.strip()[:80]}")
            return None
    if kind is not None:
        fail(f"{path}: the last marker has no bbox line")
        return None
    return kinds


def read_slack(spec):
    """Corner name and its worst setup and hold slack in ps, or None if they can't be read."""
    corner, _, path = spec.partition("=")
    if not corner or not path:
        fail(f"--slack {spec} is not CORNER=FILE")
        return None
    lines = read_lines(path, f"{corner} slack report")
    if lines is None:
        return None
    found = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = SLACK.match(line)
        if not match or match.group(1) in found:
            fail(f"{path}:{number}: line not read: {line.strip()[:80]}")
            return None
        found[match.group(1)] = float(match.group(2))
    if set(found) != {"max", "min"}:
        fail(f"{path} lacks the worst {' and '.join(sorted({'max', 'min'} - set(found)))} slack")
        return None
    return corner, found["max"], found["min"]


def pending_rows():
    """Reasons of the pending rows of this level's items."""
    rows = collections.defaultdict(list)
    lines = read_lines(args.pending, "pending list")
    for line in lines or []:
        fields = line.split(None, 1)
        for item in ITEMS:
            if fields and fields[0] == f"own:check-routed-{args.level}:{item}":
                rows[item].append(fields[1].strip() if len(fields) > 1 else "")
    return rows


def judge(item, measured, missed, figure_pattern, covers, unit):
    """Pass an item, or let a pending row with a covering figure hold it open."""
    key = f"own:check-routed-{args.level}:{item}"
    reasons = rows.get(item, [])
    if len(reasons) > 1:
        fail(f"{key} has {len(reasons)} pending rows")
        return
    if not missed:
        if reasons:
            fail(f"{item} {measured}{unit} passes, so the pending row {key} must be removed")
        else:
            print(f"routed: {args.level} {item} PASS, {measured}{unit}")
        return
    if not reasons:
        fail(f"{item} {measured}{unit}, and {args.pending} has no row {key}")
        return
    match = figure_pattern.search(reasons[0])
    if not match:
        fail(f"{item} {measured}{unit}, and the pending row {key} names no figure")
        return
    figure = float(match.group(1).replace(",", ""))
    if not covers(measured, figure):
        fail(f"{item} {measured}{unit}, worse than the {match.group(0)} of the pending row {key}")
        return
    print(f"routed: {args.level} {item} OPEN, {measured}{unit}, within the {match.group(0)} of the pending row")
    open_items.append(item)


# Read the reports
kinds = count_markers(args.markers)
slacks = [read_slack(spec) for spec in args.slack]
rows = pending_rows()

# Judge the markers
if kinds is not None:
    total = sum(kinds.values())
    print(f"routed: {args.level} {total} markers in {args.markers}")
    for (kind, layer), count in kinds.most_common(5):
        print(f"routed:   {count} {kind} on {layer}")
    judge("markers", total, total > 0, COUNT_FIGURE, lambda run, figure: run <= figure, " markers")

# Judge the slack
if slacks and None not in slacks:
    for corner, setup, hold in slacks:
        print(f"routed: {args.level} {corner} setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps")
    setup = min(slack[1] for slack in slacks)
    hold = min(slack[2] for slack in slacks)
    judge("setup", setup, setup < 0, SLACK_FIGURE, lambda run, figure: run >= figure, " ps")
    judge("hold", hold, hold < 0, SLACK_FIGURE, lambda run, figure: run >= figure, " ps")

if failures:
    print(f"routed: {args.level} FAIL")
    sys.exit(1)
if open_items:
    print(f"routed: {args.level} OPEN, {', '.join(open_items)} on the pending list")
else:
    print(f"routed: {args.level} PASS")
