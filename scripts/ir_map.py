#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, net, supply):
    rows = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            rows.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not rows:
        sys.exit(f"{path}: no voltages")
    # the supplies are ideal: VDD drops below the supply, VSS rises above 0
    if net == "VDD":
        return [(x, y, supply - voltage) for x, y, voltage in rows]
    return [(x, y, voltage) for x, y, voltage in rows]


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the corner, V")
    parser.add_argument("--scale", type=float, required=True, help="drop at the top of the colour scale, % of supply")
    parser.add_argument("--pixel", type=float, default=1.0, help="um a bin")
    parser.add_argument("--zoom", type=int, default=3, help="pixels a bin, each way")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    drops = read_drops(args.voltages, args.net, args.supply)
    columns = max(1, round(args.width / args.pixel))
    rows = max(1, round(args.height / args.pixel))
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = min(columns - 1, max(0, int(x / args.pixel)))
        row = min(rows - 1, max(0, int((args.height - y) / args.pixel)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    full = args.scale / 100 * args.supply
    pixels = []
    for line in worst:
        wide = [(0, 0, 0) if drop is None else colour(min(1.0, drop / full)) for drop in line for _ in range(args.zoom)]
        pixels.extend([wide] * args.zoom)
    columns *= args.zoom
    rows *= args.zoom

    # colour scale along the bottom, 0 to the full scale from left to right
    bar = max(4, rows // 25)
    for _ in range(bar):
        pixels.append([colour(column / max(1, columns - 1)) for column in range(columns)])
    write_png(args.output, columns, rows + bar, pixels)

    peak = max(drop for _, _, drop in drops)
    print(f"{args.net}: worst drop {peak * 1000:.2f} mV ({peak / args.supply * 100:.3f}% of {args.supply} V), "
          f"scale 0 to {args.scale}%, {columns} x {rows + bar} pixels -> {args.output}")


if __name__ == "__main__":
    main()
