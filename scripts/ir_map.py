#!/usr/bin/env python3
# ============================================================================
# ir_map.py : picture of a static IR drop map from a per-pin voltage file
# ============================================================================
"""Draws the worst drop in each square of a layout as a PNG.

Reads a voltage file as OpenROAD's analyze_power_grid writes it (sign-off's
ir/NET.voltage.csv, or the IR split's top_NET.csv): a header, then
instance, terminal, layer, x, y (um) and voltage. Each square of BIN um gets
the worst drop among the pins in it, coloured from dark blue (no drop)
through green and yellow to red at the limit; squares over the limit are
white, and squares without pins black. The picture has north up and one
square per SCALE pixels.

Usage: ir_map.py VOLTAGES OUT.png --supply 0.7 --limit-pct 1.8
       [--ground] [--bin 4] [--scale 2] [--width 620 --height 340]
Prints the worst drop and its place, and the count of squares over the
limit. Fails on a file without a voltage line or with a line it can't read.
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Dark blue, blue, green, yellow, red for 0 .. 1 of the limit."""
    stops = [(0.0, (20, 20, 90)), (0.25, (30, 90, 230)), (0.5, (40, 190, 80)),
             (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = max(0.0, min(1.0, fraction))
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    """rows: height lists of width (r, g, b) tuples, top row first."""
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages")
    parser.add_argument("out")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--bin", type=float, default=4.0)
    parser.add_argument("--scale", type=int, default=2)
    parser.add_argument("--width", type=float, default=620.0)
    parser.add_argument("--height", type=float, default=340.0)
    args = parser.parse_args()

    columns = int(args.width / args.bin + 0.999)
    lines = int(args.height / args.bin + 0.999)
    worst = {}
    peak = (-1.0, None)
    count = 0
    with open(args.voltages, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) < 6:
            sys.exit(f"ir_map: {args.voltages} has no header of six columns")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_map: {args.voltages} line {number} can't be read: {row}")
            drop = volts if args.ground else args.supply - volts
            key = (min(columns - 1, max(0, int(x / args.bin))), min(lines - 1, max(0, int(y / args.bin))))
            if drop > worst.get(key, -1.0):
                worst[key] = drop
            if drop > peak[0]:
                peak = (drop, f"{row[0]}/{row[1]} at ({x:.2f}, {y:.2f}) um")
            count += 1
    if count == 0:
        sys.exit(f"ir_map: {args.voltages} holds no voltage line")

    limit = args.supply * args.limit_pct / 100.0
    over = 0
    rows = []
    for line in range(lines - 1, -1, -1):
        row = []
        for column in range(columns):
            drop = worst.get((column, line))
            if drop is None:
                pixel = (0, 0, 0)
            elif drop > limit:
                pixel = (255, 255, 255)
                over += 1
            else:
                pixel = colour(drop / limit)
            row.extend([pixel] * args.scale)
        rows.extend([row] * args.scale)
    write_png(args.out, columns * args.scale, lines * args.scale, rows)
    print(f"ir_map: {count} pins, worst drop {peak[0] * 1e3:.2f} mV ({peak[0] / args.supply * 100:.3f}%) "
          f"at {peak[1]}; limit {limit * 1e3:.2f} mV; {over} of {len(worst)} squares of {args.bin} um over it; "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
