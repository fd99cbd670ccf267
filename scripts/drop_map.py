#!/usr/bin/env python3
# =====================================================================
# drop_map.py   static drop map of one supply net
# =====================================================================

import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_points(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]),
                           float(row["Voltage"])))
    if not points:
        raise SystemExit(f"{path}: no voltages")
    return numpy.array(points)


# Blue at no drop, through green and yellow, to red at the scale's top
def colour(fraction):
    stops = numpy.array([[0, 40, 160], [0, 170, 80], [240, 220, 0], [220, 0, 0]], float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return ((1 - weight) * stops[low] + weight * stops[low + 1]).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of sign-off's drop analysis")
    parser.add_argument("output")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--width", type=float, default=495.072)
    parser.add_argument("--height", type=float, default=659.880)
    parser.add_argument("--bin", type=float, default=4.0, help="um a pixel")
    parser.add_argument("--scale", type=float, default=2.0, help="% of supply at red")
    parser.add_argument("--net", default="VDD")
    args = parser.parse_args()

    points = read_points(args.voltages)
    if args.net.upper().startswith("VSS") or points[:, 2].mean() < args.supply / 2:
        drop = points[:, 2]
    else:
        drop = args.supply - points[:, 2]
    percent = 100 * drop / args.supply

    columns = int(numpy.ceil(args.width / args.bin))
    rows = int(numpy.ceil(args.height / args.bin))
    grid = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip((points[:, 0] / args.bin).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - (points[:, 1] / args.bin).astype(int), 0, rows - 1)
    order = numpy.argsort(percent)
    grid[row[order], column[order]] = percent[order]

    pixels = colour(numpy.nan_to_num(grid, nan=0.0) / args.scale)
    pixels[numpy.isnan(grid)] = (30, 30, 30)
    write_png(args.output, pixels)
    worst = int(numpy.argmax(percent))
    print(f"{args.output}: worst {percent[worst]:.2f} % at ({points[worst, 0]:.1f}, "
          f"{points[worst, 1]:.1f}) um, red at {args.scale:.1f} %, {args.bin:g} um a pixel")


if __name__ == "__main__":
    sys.exit(main())
