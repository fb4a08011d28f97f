#!/usr/bin/env python3
# IR-drop map of the sign-off grid analysis

import argparse
import csv
import os
import struct
import sys
import zlib

# Colour scale from no drop (dark blue) to the worst drop (red)
SCALE = [(0.00, (20, 30, 120)), (0.25, (30, 120, 220)), (0.50, (60, 200, 120)),
         (0.75, (240, 210, 40)), (1.00, (220, 30, 30))]
BACKGROUND = (245, 245, 245)
GAP = 20
BAR = 16


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def read_drops(path, supply):
    drops = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit("ir_map: %s has no column %r" % (path, field))
        for row in reader:
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        sys.exit("ir_map: %s holds no nodes" % path)
    return drops


def bin_drops(drops, width, height, pitch):
    columns = int(width / pitch) + 1
    rows = int(height / pitch) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = min(columns - 1, max(0, int(x / pitch)))
        row = min(rows - 1, max(0, int(y / pitch)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of each rail on one colour scale.")
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv of the sign-off ir check")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv of the sign-off ir check")
    parser.add_argument("--supply", type=float, default=1.2, help="VDD supply in V (default 1.2)")
    parser.add_argument("--die", type=float, nargs=2, default=(1823.52, 1149.12), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, default=8.0, help="um per pixel (default 8)")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    # Bin each rail's node drops into pixels, keeping the worst drop of each
    print("ir_map: reading %s and %s" % (args.vdd, args.vss))
    rails = [("VDD", read_drops(args.vdd, args.supply)), ("VSS", read_drops(args.vss, 0.0))]
    worst = max(drop for _, drops in rails for _, _, drop in drops)
    if worst <= 0:
        sys.exit("ir_map: no node shows a drop")
    grids = [bin_drops(drops, args.die[0], args.die[1], args.pitch) for _, drops in rails]

    # Place the rails side by side, north up, with the scale bar below
    rows = len(grids[0])
    columns = len(grids[0][0])
    width = 2 * columns + 3 * GAP
    height = rows + 3 * GAP + BAR
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for index, grid in enumerate(grids):
        left = GAP + index * (columns + GAP)
        for row in range(rows):
            line = pixels[GAP + rows - 1 - row]
            for column in range(columns):
                drop = grid[row][column]
                line[left + column] = (255, 255, 255) if drop is None else colour(drop / worst)
    for column in range(width - 2 * GAP):
        rgb = colour(column / (width - 2 * GAP - 1))
        for row in range(BAR):
            pixels[rows + 2 * GAP + row][GAP + column] = rgb

    write_png(args.out, pixels)
    for name, drops in rails:
        rail_worst = max(drop for _, _, drop in drops)
        print("ir_map: %s worst drop %.3f mV over %d nodes" % (name, 1000 * rail_worst, len(drops)))
    print("ir_map: scale 0 to %.3f mV, VDD left and VSS right, %.1f um per pixel, written to %s"
          % (1000 * worst, args.pitch, os.path.relpath(args.out)))


if __name__ == "__main__":
    main()
