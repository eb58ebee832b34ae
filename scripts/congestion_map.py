#!/usr/bin/env python3
"""Draw the global router's congestion report as a heat map.

Usage: congestion_map.py REPORT DEF OUT.png [--scale PX_PER_UM] [--max N]

REPORT is the router's congestion report (8_congestion.rpt): each entry gives a
gcell box and 'congestion:N', the tracks by which its edge is short. The map
adds horizontal and vertical entries of each gcell and colours them from white
(none) over yellow to red (N or more, 8 unless --max says otherwise). The
report lists a sample of the entries when there are many, so the map shows
where overflow lies, not its total. The die's size comes from the DEF's
DIEAREA. Macros are not drawn. The picture is
written with zlib alone, so it needs no imaging package.
"""

import re
import struct
import sys
import zlib

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
CONGESTION = re.compile(r"congestion:(\d+)")


def read_entries(path):
    entries = []
    value = None
    with open(path) as report:
        for line in report:
            found = CONGESTION.search(line)
            if found:
                value = int(found.group(1))
                continue
            found = BOX.search(line)
            if found:
                if value is None:
                    sys.exit(f"congestion_map: FAIL, a box without a congestion figure in {path}: {line.strip()}")
                entries.append((tuple(float(v) for v in found.groups()), value))
                value = None
    if not entries:
        sys.exit(f"congestion_map: FAIL, no congestion entry in {path}")
    return entries


def read_die(path):
    units = None
    with open(path) as def_file:
        for line in def_file:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                if units is None:
                    sys.exit(f"congestion_map: FAIL, DIEAREA before UNITS in {path}")
                x0, y0, x1, y1 = (int(v) / units for v in found.groups())
                return x1 - x0, y1 - y0
    sys.exit(f"congestion_map: FAIL, no DIEAREA in {path}")


def colour(level):
    # white -> yellow -> red
    if level <= 0:
        return (255, 255, 255)
    if level < 0.5:
        return (255, 255, int(255 * (1 - 2 * level)))
    return (255, int(255 * (2 - 2 * level)), 0)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    report, def_path, out = argv[1], argv[2], argv[3]
    die_w, die_h = read_die(def_path)
    scale = 2.0
    top = 8
    if "--scale" in argv:
        scale = float(argv[argv.index("--scale") + 1])
    if "--max" in argv:
        top = int(argv[argv.index("--max") + 1])
    width, height = int(die_w * scale) + 1, int(die_h * scale) + 1
    grid = [[0] * width for _ in range(height)]
    entries = read_entries(report)
    for (x0, y0, x1, y1), value in entries:
        for y in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
            for x in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
                grid[y][x] += value
    rows = []
    for y in reversed(range(height)):
        row = []
        for x in range(width):
            row.extend(colour(min(1.0, grid[y][x] / top)))
        rows.append(row)
    write_png(out, width, height, rows)
    print(f"congestion_map: {len(entries)} entries, {width} x {height} px, wrote {out}")


if __name__ == "__main__":
    main(sys.argv)
