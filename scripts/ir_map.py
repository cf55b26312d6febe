#!/usr/bin/env python3
"""Draw the static IR drop of one supply net from sign-off's per-pin voltages as a small PNG."""

import argparse
import csv
import struct
import sys
import zlib

CELL_UM = 1.0


def read_pins(path):
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            pins.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not pins:
        raise ValueError(f"{path} holds no pin voltages")
    return pins


def colour(fraction):
    """Blue for no drop through green and yellow to red at the limit and above."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv from sign-off's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="supply of the corner in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the rise above 0")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop that is drawn red, in % of the supply")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pins = read_pins(args.voltages)
    except (OSError, KeyError, ValueError) as error:
        print(f"ir_map: cannot run: {error}")
        return 2

    width = int(max(x for x, _, _ in pins) / CELL_UM) + 1
    height = int(max(y for _, y, _ in pins) / CELL_UM) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, volts in pins:
        drop = volts if args.ground else args.supply - volts
        column, row = int(x / CELL_UM), height - 1 - int(y / CELL_UM)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    limit = args.supply * args.limit_pct / 100.0
    rows = [[(0, 0, 0) if drop is None else colour(drop / limit) for drop in row] for row in worst]
    write_png(args.out, width, height, rows)
    peak = max(drop for row in worst for drop in row if drop is not None)
    print(f"ir_map: {len(pins)} pins, worst drop {1000 * peak:.1f} mV ({100 * peak / args.supply:.2f}%), "
          f"red at {args.limit_pct}% ({1000 * limit:.1f} mV), {width} x {height} pixels of {CELL_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
