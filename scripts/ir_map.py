#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py                                   Static drop map of one rail
# ----------------------------------------------------------------------------
# Reads signoff's ir/NET.voltage.csv (one row per cell supply pin, with its
# location in um and its voltage), takes the worst drop in each tile and
# writes the map as a PNG: white at no drop, through yellow and red to black
# at the scale's top. Prints the worst tile and how many tiles lie over
# the limit. Standard library only.
import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, nominal, ground):
    drops = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"IR MAP FAIL: unparsed row in {path}: {row} ({error})")
            drops.append((x, y, volts if ground else nominal - volts))
    if not drops:
        sys.exit(f"IR MAP FAIL: no rows in {path}")
    return drops


def colour(fraction):
    # white -> yellow -> red -> black
    fraction = max(0.0, min(1.0, fraction))
    if fraction < 1 / 3:
        t = fraction * 3
        return (255, 255, int(255 * (1 - t)))
    if fraction < 2 / 3:
        t = (fraction - 1 / 3) * 3
        return (255, int(255 * (1 - t)), 0)
    t = (fraction - 2 / 3) * 3
    return (int(255 * (1 - t)), 0, 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="signoff's ir/NET.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the voltage")
    parser.add_argument("--nominal", type=float, default=0.7, help="supply in V")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--tile", type=float, default=4.0, help="tile in um")
    parser.add_argument("--scale-mv", type=float, default=20.0, help="drop at the colour scale's top")
    parser.add_argument("--limit-pct", type=float, default=1.5, help="limit, in % of the supply")
    parser.add_argument("--pixels", type=int, default=2, help="pixels per tile")
    args = parser.parse_args()

    columns = int(args.width / args.tile) + 1
    rows = int(args.height / args.tile) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in read_drops(args.csv, args.nominal, args.ground):
        column = min(columns - 1, max(0, int(x / args.tile)))
        row = min(rows - 1, max(0, int(y / args.tile)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    limit_mv = args.nominal * args.limit_pct * 10.0
    pixels = []
    filled = [value for line in worst for value in line if value is not None]
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            value = worst[row][column]
            line.extend([(200, 200, 255) if value is None else colour(value * 1000 / args.scale_mv)] * args.pixels)
        pixels.extend([line] * args.pixels)
    write_png(args.png, pixels, columns * args.pixels, rows * args.pixels)

    peak = max(filled) * 1000
    over = sum(1 for value in filled if value * 1000 > limit_mv)
    print(f"IR MAP {args.csv}: {len(filled)} tiles of {args.tile} um, worst {peak:.2f} mV "
          f"({peak / args.nominal / 10:.2f}%), {over} tiles over {limit_mv:.2f} mV; scale 0 to {args.scale_mv} mV")


if __name__ == "__main__":
    main()
