#!/usr/bin/env python3
"""Share of the tracks used at global route in the spine, by direction, band and 20 um of x."""

import argparse
import csv
import sys
from collections import defaultdict

HORIZONTAL = {"M2", "M4", "M6"}
BANDS = (("north edge", 196.0, 204.2), ("middle", 136.0, 196.0), ("south edge", 128.5, 136.0))


def read_use(path):
    totals = defaultdict(lambda: [0.0, 0.0])
    rows = 0
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["layer", "x_um", "y_um", "capacity", "usage"]:
            sys.exit(f"{path}: not a gcell use table")
        for layer, x, y, capacity, usage in reader:
            rows += 1
            for band, low, high in BANDS:
                if low <= float(y) < high:
                    key = ("H" if layer in HORIZONTAL else "V", band, int(float(x) // 20) * 20)
                    totals[key][0] += float(capacity)
                    totals[key][1] += float(usage)
    if rows == 0:
        sys.exit(f"{path}: no gcells")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="gcell_use.tsv of one or more layouts, compared column by column")
    parser.add_argument("--x-from", type=int, default=220)
    parser.add_argument("--x-to", type=int, default=480)
    args = parser.parse_args()
    uses = [read_use(path) for path in args.tables]
    print("direction, band, then x: use in % of each table")
    for direction in ("H", "V"):
        for band, _, _ in BANDS:
            cells = []
            for x in range(args.x_from, args.x_to, 20):
                shares = []
                for use in uses:
                    capacity, usage = use.get((direction, band, x), (0.0, 0.0))
                    if capacity == 0:
                        sys.exit(f"no capacity at {direction} {band} x {x}")
                    shares.append(f"{100 * usage / capacity:.0f}")
                cells.append(f"{x}:{'/'.join(shares)}")
            print(direction, band, " ".join(cells))


if __name__ == "__main__":
    main()
