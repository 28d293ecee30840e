#!/usr/bin/env python3
"""Place the fails of the netlist simulations' logs on the die through the BIST macro map and the chain order."""

import argparse
import csv
import re
import sys

BIST_FAIL = re.compile(r"^BIST macro (\d+) \(\S+\) failed at address (\d+) bit (\d+)$")
SRAM_PLANTED = re.compile(r"^sram model: .* in \S*?\.(u_tile_\d+)\.(\S+)\.fault_setup$")
MISCOMPARE = re.compile(r"^MISCOMPARE chain (\d+) unload cycle (\d+): ")


class LocateError(Exception):
    pass


def read_view(path, key_columns):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise LocateError(f"{path}: {error.strerror}")
    with handle:
        rows = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
        if rows.fieldnames is None or not set(key_columns) <= set(rows.fieldnames):
            raise LocateError(f"{path}: columns {rows.fieldnames}, need {key_columns}")
        view = {}
        for row in rows:
            key = tuple(row[column] for column in key_columns)
            if key in view:
                raise LocateError(f"{path}: {key_columns} {key} appears twice")
            view[key] = row
    return view


def read_log(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise LocateError(f"{path}: {error.strerror}")


# Every MBIST log that planted a fault must name one failing macro, and the map must place that macro at the instance
# that the SRAM model planted it in.
def locate_bist(map_path, log_paths):
    bist_map = read_view(map_path, ["macro"])
    lines = []
    for path in log_paths:
        log = read_log(path)
        planted = [match.groups() for match in map(SRAM_PLANTED.match, log) if match]
        fails = [match.groups() for match in map(BIST_FAIL.match, log) if match]
        if not planted and not fails:
            continue
        if len(planted) != 1 or len(fails) != 1:
            raise LocateError(f"{path}: {len(planted)} planted faults and {len(fails)} BIST fail lines, expected one each")
        macro, address, bit = fails[0]
        row = bist_map.get((macro,))
        if row is None:
            raise LocateError(f"{path}: macro {macro} is not in {map_path}")
        planted_instance = "/".join(planted[0])
        if row["instance"] != planted_instance:
            raise LocateError(f"{path}: macro {macro} is {row['instance']} in the map, the fault was planted in "
                              f"{planted_instance}")
        lines.append([path, macro, address, bit, row["tile"], row["instance"], row["holds"], row["x_um"], row["y_um"],
                      row["orientation"]])
    return ["log", "macro", "address", "bit", "tile", "instance", "holds", "x_um", "y_um", "orientation"], lines


def locate_scan(order_path, log_paths):
    order = read_view(order_path, ["chain", "unload_cycle"])
    lines = []
    for path in log_paths:
        for match in map(MISCOMPARE.match, read_log(path)):
            if not match:
                continue
            chain, cycle = match.groups()
            row = order.get((chain, cycle))
            if row is None:
                raise LocateError(f"{path}: no flop of chain {chain} unloads at cycle {cycle} in {order_path}")
            lines.append([path, chain, cycle, row["position"], row["instance"], row["cell"], row["x_um"], row["y_um"]])
    return ["log", "chain", "unload_cycle", "position", "instance", "cell", "x_um", "y_um"], lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bist-map", help="BIST macro map (ge_cluster.bist_map.tsv)")
    parser.add_argument("--mbist-log", nargs="*", default=[], help="MBIST simulation logs")
    parser.add_argument("--chain-order", help="chain order (ge_cluster.chain_order.tsv)")
    parser.add_argument("--capture-log", nargs="*", default=[], help="scan capture simulation logs")
    parser.add_argument("--output", required=True, help="table of located fails to write")
    arguments = parser.parse_args()
    if arguments.mbist_log and not arguments.bist_map:
        sys.exit("locate_fails: --mbist-log needs --bist-map")
    if arguments.capture_log and not arguments.chain_order:
        sys.exit("locate_fails: --capture-log needs --chain-order")

    tables = []
    try:
        if arguments.mbist_log:
            header, lines = locate_bist(arguments.bist_map, arguments.mbist_log)
            if not lines:
                raise LocateError("no MBIST log holds a planted fault")
            tables.append((header, lines))
        if arguments.capture_log:
            tables.append(locate_scan(arguments.chain_order, arguments.capture_log))
    except LocateError as error:
        sys.exit(f"locate_fails: {error}")

    with open(arguments.output, "w") as handle:
        for header, lines in tables:
            handle.write("\t".join(header) + "\n")
            for line in lines:
                handle.write("\t".join(line) + "\n")
            handle.write("\n")
    with open(arguments.output) as handle:
        print(handle.read(), end="")


if __name__ == "__main__":
    main()
