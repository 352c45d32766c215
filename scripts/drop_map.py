#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

SUPPLY = 0.7


def read_drops(path, net):
    # VDD drops below the supply and VSS rises above ground
    drops = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
    if not drops:
        sys.exit(f"drop_map: no pins in {path}")
    print(f"drop_map: {len(drops)} pins read from {path}", flush=True)
    return drops


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map from sign-off's voltage files")
    parser.add_argument("folder", help="sign-off's ir folder")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--tile", type=float, default=0.5, help="tile size in um")
    parser.add_argument("--scale", type=float, default=21.0, help="drop in mV shown red")
    args = parser.parse_args()

    # Draw each rail side by side, VDD on the left, worst drop in each tile
    panels = []
    for net in ("VDD", "VSS"):
        path = Path(args.folder) / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"drop_map: {path} is missing")
        drops = read_drops(path, net)
        width = int(max(x for x, _, _ in drops) / args.tile) + 2
        height = int(max(y for _, y, _ in drops) / args.tile) + 2
        grid = [[None] * width for _ in range(height)]
        for x, y, drop in drops:
            column = int(x / args.tile)
            row = height - 1 - int(y / args.tile)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        worst = max(drop for _, _, drop in drops)
        print(f"drop_map: {net} worst {worst:.2f} mV, red at {args.scale:.1f} mV", flush=True)
        panels.append(grid)

    gap = 4
    height = max(len(grid) for grid in panels)
    width = sum(len(grid[0]) for grid in panels) + gap
    pixels = []
    for row in range(height):
        line = []
        for index, grid in enumerate(panels):
            if index:
                line.extend([(0, 0, 0)] * gap)
            for value in (grid[row] if row < len(grid) else [None] * len(grid[0])):
                line.append((255, 255, 255) if value is None else colour(value / args.scale))
        pixels.append(line)
    write_png(args.out, width, height, pixels)
    print(f"drop_map: wrote {args.out}, {width} x {height} pixels", flush=True)


if __name__ == "__main__":
    main()
