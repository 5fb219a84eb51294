#!/usr/bin/env python3
"""Static drop map"""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply, ground):
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"drop_map: FAIL no supply pins in {path}")
    return points


def colour(share):
    # Blue at no drop, through green and yellow, to red at the limit
    share = max(0.0, min(1.0, share))
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (230, 210, 40)), (1.0, (210, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + part * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="VDD pin voltages (CSV)")
    parser.add_argument("--vss", required=True, help="VSS pin voltages (CSV)")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Bin the worst drop of each net
    limit = args.supply * args.limit_pct / 100.0
    columns = int(args.width / args.bin) + 1
    lines = int(args.height / args.bin) + 1
    panels = []
    for path, ground in ((args.vdd, False), (args.vss, True)):
        points = read_drops(path, args.supply, ground)
        worst = [[None] * columns for _ in range(lines)]
        for x, y, drop in points:
            column = min(columns - 1, max(0, int(x / args.bin)))
            line = min(lines - 1, max(0, int(y / args.bin)))
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
        top = max(drop for _, _, drop in points)
        where = max(points, key=lambda point: point[2])
        print(f"drop_map: {'VSS' if ground else 'VDD'} worst {1000 * top:.2f} mV "
              f"({100 * top / args.supply:.2f}%) at {where[0]:.1f} {where[1]:.1f} um, {len(points)} pins")
        panels.append(worst)

    # Draw the two nets side by side, north up, each pixel one bin
    scale = 3
    gap = 6
    width = 2 * columns * scale + gap
    rows = []
    for line in reversed(range(lines)):
        row = []
        for index, worst in enumerate(panels):
            for column in range(columns):
                drop = worst[line][column]
                rgb = (245, 245, 245) if drop is None else colour(drop / limit)
                row.extend(rgb * scale)
            if index == 0:
                row.extend((255, 255, 255) * gap)
        for _ in range(scale):
            rows.append(row)
    write_png(args.out, width, len(rows), rows)
    print(f"drop_map: wrote {args.out}, VDD left and VSS right, red at {args.limit_pct}% of {args.supply} V")


if __name__ == "__main__":
    main()
