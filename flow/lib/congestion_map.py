#!/usr/bin/env python3
"""Map of global-route overflow from the router's congestion report."""

import argparse
import re
import struct
import sys
import zlib

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion.*?capacity:(\d+) usage:(\d+).*?"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S,
)


def read_report(path):
    with open(path) as stream:
        text = stream.read()
    edges = []
    for match in ENTRY.finditer(text):
        direction = match.group(1)[0]
        capacity, usage = int(match.group(2)), int(match.group(3))
        x0, y0, x1, y1 = (float(value) for value in match.groups()[3:])
        edges.append((direction, capacity, usage, x0, y0, x1, y1))
    return edges


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / scale for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    macros = []
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6)}
    for master, x, y in re.findall(r"^\s*- \S+ (fake\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        width, height = sizes[master]
        macros.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    return die, macros


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def colour(ratio):
    """Yellow at full use, through orange to red at twice the capacity."""
    share = max(0.0, min(1.0, ratio - 1.0))
    return (255, int(230 * (1.0 - share)), 0)


def draw(path, edges, die, macros, scale):
    width = int(round((die[2] - die[0]) * scale)) + 1
    height = int(round((die[3] - die[1]) * scale)) + 1
    pixels = bytearray(width * height * 3)

    def put(x, y, rgb):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)

    for x0, y0, x1, y1 in macros:
        for step in range(int((x1 - x0) * scale) + 1):
            for y in (y0, y1):
                put(x0 + step / scale, y, (90, 130, 230))
        for step in range(int((y1 - y0) * scale) + 1):
            for x in (x0, x1):
                put(x, y0 + step / scale, (90, 130, 230))
        for step_x in range(1, int((x1 - x0) * scale), 4):
            for step_y in range(1, int((y1 - y0) * scale), 4):
                put(x0 + step_x / scale, y0 + step_y / scale, (40, 60, 110))

    worst = {}
    for direction, capacity, usage, x0, y0, x1, y1 in edges:
        key = (round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3))
        ratio = usage / capacity if capacity else 4.0
        worst[key] = max(worst.get(key, 0.0), ratio)
    for (x0, y0, x1, y1), ratio in worst.items():
        rgb = colour(ratio)
        for step_x in range(max(1, int(round((x1 - x0) * scale)))):
            for step_y in range(max(1, int(round((y1 - y0) * scale)))):
                put(x0 + step_x / scale, y0 + step_y / scale, rgb)
    write_png(path, pixels, width, height)


def table(edges, die, square):
    columns = int((die[2] - die[0]) // square) + 1
    rows = int((die[3] - die[1]) // square) + 1
    overflow = [[0] * columns for _ in range(rows)]
    for direction, capacity, usage, x0, y0, x1, y1 in edges:
        column = int(((x0 + x1) / 2 - die[0]) // square)
        row = int(((y0 + y1) / 2 - die[1]) // square)
        overflow[row][column] += usage - capacity
    lines = [f"overflow tracks by {square:g} um square, north row first"]
    lines.append("y \\ x " + " ".join(f"{column * square:6.0f}" for column in range(columns)))
    for row in reversed(range(rows)):
        lines.append(f"{row * square:5.0f} " + " ".join(f"{value:6d}" for value in overflow[row]))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--square", type=float, default=15.0)
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    args = parser.parse_args(argv)
    edges = read_report(args.report)
    die, macros = read_def(args.def_file)
    draw(args.image, edges, die, macros, args.scale)
    total = sum(usage - capacity for _, capacity, usage, *_ in edges)
    print(f"{len(edges)} gcell edges over capacity, {total} tracks over")
    print(table(edges, die, args.square))
    return 0


if __name__ == "__main__":
    sys.exit(main())
