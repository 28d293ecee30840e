#!/usr/bin/env python3
"""Draws the static drop of one supply net as a PNG map, from the voltage file of an IR run."""

import argparse
import csv
import struct
import sys
import zlib

import numpy

# blue, cyan, green, yellow, red from no drop to the full scale
COLOUR_STOPS = numpy.array([[40, 60, 200], [40, 200, 220], [60, 190, 60], [240, 220, 40], [220, 40, 30]], dtype=float)
BACKGROUND = (32, 32, 32)


def read_drops(path, supply, reference, factor):
    """Location and drop in percent of the supply of every supply pin in the file."""
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"{path}: not a voltage file of an IR run")
        for number, fields in enumerate(reader, start=2):
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                sys.exit(f"{path} line {number} not read: {fields}")
            drop = supply - voltage if supply > 0 else voltage
            points.append((x, y, 100.0 * factor * drop / reference))
    if not points:
        sys.exit(f"{path} holds no pin")
    return numpy.array(points)


def colours(values):
    """Colour of each value on a scale from 0 to 1."""
    position = numpy.clip(values, 0.0, 1.0) * (len(COLOUR_STOPS) - 1)
    lower = numpy.minimum(position.astype(int), len(COLOUR_STOPS) - 2)
    fraction = (position - lower)[:, None]
    return (COLOUR_STOPS[lower] * (1.0 - fraction) + COLOUR_STOPS[lower + 1] * fraction).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the run")
    parser.add_argument("--supply", type=float, required=True, help="net voltage, 0 for a ground net")
    parser.add_argument("--reference", type=float, default=0.7, help="supply that the drop is a share of")
    parser.add_argument("--factor", type=float, default=1.0, help="load factor that the drop is scaled by")
    parser.add_argument("--full-scale", type=float, required=True, help="drop in percent drawn red")
    parser.add_argument("--width-um", type=float, required=True)
    parser.add_argument("--height-um", type=float, required=True)
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    parser.add_argument("--dot-um", type=float, default=0.0, help="size of the square drawn at each pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    points = read_drops(args.voltages, args.supply, args.reference, args.factor)

    # worst drop in each pixel, north up
    width = int(round(args.width_um * args.pixels_per_um))
    height = int(round(args.height_um * args.pixels_per_um))
    columns = numpy.clip((points[:, 0] * args.pixels_per_um).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - (points[:, 1] * args.pixels_per_um).astype(int), 0, height - 1)
    worst = numpy.full((height, width), -1.0)
    reach = int(args.dot_um * args.pixels_per_um / 2)
    for row_step in range(-reach, reach + 1):
        for column_step in range(-reach, reach + 1):
            numpy.maximum.at(worst, (numpy.clip(rows + row_step, 0, height - 1), numpy.clip(columns + column_step, 0, width - 1)), points[:, 2])

    # colour bar under the map, 0 at the left and the full scale at the right
    bar_height = max(6, height // 20)
    image = numpy.empty((height + 2 * bar_height, width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    drawn = worst >= 0
    image[:height][drawn] = colours(worst[drawn] / args.full_scale)
    image[height + bar_height:] = colours(numpy.linspace(0.0, 1.0, width))[None, :, :]
    write_png(args.out, image)
    print(f"{args.out}: {len(points)} pins, worst {points[:, 2].max():.3f}% against a full scale of {args.full_scale}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
