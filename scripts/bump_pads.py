#!/usr/bin/env python3
"""Feed points of the cluster's bump pads."""

import argparse
import sys
import tomllib

# Strap offsets from the bump centre, as the top's grid places them
STRAP_OFFSETS = {"VDD": (-6.5, 3.5), "VSS": (-3.5, 6.5)}
STRAP_WIDTH = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("bumps", help="feed points that the power grid stage wrote")
parser.add_argument("output", help="TOML with the pads' feed points")
parser.add_argument("--pad", type=float, default=16.0, help="pad edge in um")
parser.add_argument("--step", type=float, default=1.0, help="spacing of points along a strap in um")
args = parser.parse_args()

try:
    with open(args.bumps, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"pads: FAIL, no feed points in {args.bumps} ({error})")

half = args.pad / 2
count = int(round(args.pad / args.step))
lines = ["[power]"]
for net, (first_offset, second_offset) in STRAP_OFFSETS.items():
    points = sources.get(net, [])
    if not points:
        sys.exit(f"pads: FAIL, {args.bumps} has no feed points for {net}")

    # Find each bump from its two straps
    # The stage writes three points on each strap of a bump, the middle one at the bump's height.
    straps = {}
    for layer, x, y in points:
        straps.setdefault((layer, round(x, 3)), []).append(y)
    rows = set()
    for (layer, x), heights in straps.items():
        heights.sort()
        if len(heights) % 3:
            sys.exit(f"pads: FAIL, the {net} strap at x {x} has {len(heights)} points, not threes")
        rows.update((layer, x, heights[index + 1]) for index in range(0, len(heights), 3))
    bumps = set()
    for layer, x, y in rows:
        centre = round(x - first_offset, 3)
        if (layer, round(centre + second_offset, 3), y) in rows:
            bumps.add((layer, centre, y))
    covered = {(layer, round(x + offset, 3), y) for layer, x, y in bumps for offset in (first_offset, second_offset)}
    unpaired = sorted(rows - covered)
    if unpaired:
        layer, x, y = unpaired[0]
        sys.exit(f"pads: FAIL, {net} points that lie on no bump's pair of straps: {len(unpaired)}, "
                 f"the first on {layer} at ({x}, {y})")

    # Spread points along both straps under the pad
    pad_points = []
    for layer, x, y in sorted(bumps):
        for offset in (first_offset, second_offset):
            if abs(offset) + STRAP_WIDTH / 2 > half:
                sys.exit(f"pads: FAIL, the {net} strap at {offset} um lies outside a {args.pad} um pad")
            for step in range(count + 1):
                pad_points.append(f'["{layer}", {x + offset:.3f}, {y - half + step * args.step:.3f}]')
    lines.append(f"sources.{net} = [{', '.join(pad_points)}]")
    print(f"pads: {net} {len(bumps)} bumps, {len(pad_points)} points on {args.pad:g} um pads")

with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"pads: wrote {args.output}")
