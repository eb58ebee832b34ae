"""Static drop of the cluster's M8 and M9 bump mesh"""

import argparse

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--width", type=float, default=525.0, help="die width in um")
parser.add_argument("--height", type=float, default=864.0, help="die height in um")
parser.add_argument("--power", type=float, default=0.437, help="power in W")
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--strap", type=float, default=2.0, help="strap width in um")
parser.add_argument("--offsets", default="-6.5,3.5,13.5,23.5,33.5", help="VDD straps from each bump line in um")
parser.add_argument("--bump-pitch", type=float, default=50.0)
parser.add_argument("--sheet", type=float, default=0.4, help="ohm a square of M8 and M9")
args = parser.parse_args()

# VDD strap lines in every bump pitch
columns = int(args.width // args.bump_pitch)
rows = int(args.height // args.bump_pitch)
first_x = (args.width - (columns - 1) * args.bump_pitch) / 2
first_y = (args.height - (rows - 1) * args.bump_pitch) / 2


offsets = [float(value) for value in args.offsets.split(",")]


def lines(first, size):
    found = []
    for line in range(-1, int(size // args.bump_pitch) + 1):
        for offset in offsets:
            position = first + line * args.bump_pitch + offset
            if 0.0 <= position <= size:
                found.append(position)
    return sorted(found)


xs = lines(first_x, args.width)
ys = lines(first_y, args.height)
count = len(xs) * len(ys)
print(f"grid: {len(xs)} M9 and {len(ys)} M8 VDD straps, {columns} x {rows} bumps")


def node(i, j):
    return i * len(ys) + j


# Conductance of the mesh, one node at each crossing
conductance = np.zeros((count, count))


def join(a, b, length):
    g = args.strap / (args.sheet * length)
    conductance[a, a] += g
    conductance[b, b] += g
    conductance[a, b] -= g
    conductance[b, a] -= g


for i in range(len(xs)):
    for j in range(len(ys)):
        if i + 1 < len(xs):
            join(node(i, j), node(i + 1, j), xs[i + 1] - xs[i])
        if j + 1 < len(ys):
            join(node(i, j), node(i, j + 1), ys[j + 1] - ys[j])


# Load by the area around each crossing
def spans(positions, size):
    edges = [0.0] + [(a + b) / 2 for a, b in zip(positions, positions[1:])] + [size]
    return [b - a for a, b in zip(edges, edges[1:])]


current = args.power / args.volts
area = np.outer(spans(xs, args.width), spans(ys, args.height)).ravel()
load = area * current / area.sum()

# Crossings under a VDD bump are held at the supply
held = np.zeros(count, bool)
for column in range(columns):
    for row in range(rows):
        if (column + row) % 2 == 0:
            bump_x = first_x + column * args.bump_pitch
            bump_y = first_y + row * args.bump_pitch
            for i, x in enumerate(xs):
                for j, y in enumerate(ys):
                    if abs(x - bump_x) <= 8.0 and abs(y - bump_y) <= 8.0:
                        held[node(i, j)] = True

free = ~held
drop = np.zeros(count)
drop[free] = np.linalg.solve(conductance[np.ix_(free, free)], load[free])
worst = drop.max()
print(f"drop: {1000 * worst:.2f} mV, {100 * worst / args.volts:.2f}% of {args.volts} V at {1000 * current:.0f} mA")
