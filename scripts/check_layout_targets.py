#!/usr/bin/env python3
"""Layout targets that the sign-off command does not measure: utilization, channels, SLVT share, hold buffers, chain balance."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (CheckError, UTILIZATION_ABOVE, UTILIZATION_BELOW, component_box, parse_def,  # noqa: E402
                             parse_lefs, parse_settings, placed_side, read_chains)

# Fill and decap cells carry no logic and their number follows the free area,
# and taps are placed by rule, so none of them counts as a cell of the design.
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SLVT = re.compile(r"_ASAP7_75t_SL$")

# Hold repair names every buffer that it inserts holdN, in OpenROAD and in the router alike.
HOLD_BUFFER = re.compile(r"(^|[/.])hold\d+$")

SLVT_LIMIT = 0.35
HOLD_LIMIT = 0.10
CHAIN_SPREAD = 0.05
CHANNEL_LIMIT = 12.0
TILE_COUNT = 8
TILE_CHAINS = 4
TOP_CHAINS = 4

# Macro corners go on a 0.216 um step, so a planned channel can come out up to one step wider.
PLACEMENT_STEP = 0.216
TOUCH = 0.001


def row(check, level, figure, limit, passed, detail=""):
    verdict = passed if isinstance(passed, str) else ("PASS" if passed else "FAIL")
    return {"check": check, "level": level, "figure": figure, "limit": limit, "verdict": verdict, "detail": detail}


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def level_census(design, masters):
    """Cell counts and areas of one level, macros apart."""
    census = {"cells": 0, "slvt": 0, "hold": 0, "cell_area": 0.0, "hold_area": 0.0, "tap_area": 0.0, "macro_area": 0.0,
              "fill": 0, "taps": 0, "macros": []}
    for component in design["components"]:
        master = component["master"]
        box = component_box(component, masters)
        if masters[master]["block"]:
            census["macros"].append((component, box))
            census["macro_area"] += box_area(box)
        elif FILL.match(master):
            census["fill"] += 1
        elif TAP.match(master):
            census["taps"] += 1
            census["tap_area"] += box_area(box)
        else:
            census["cells"] += 1
            census["cell_area"] += box_area(box)
            if SLVT.search(master):
                census["slvt"] += 1
            if HOLD_BUFFER.search(component["name"]):
                census["hold"] += 1
                census["hold_area"] += box_area(box)
    if census["cells"] == 0:
        raise CheckError("no standard cells found")
    return census


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 0.27)


def utilization_rows(stage, design, census, settings):
    core = box_area(core_box(design))
    planned = (census["cell_area"] + census["tap_area"]) / (core - census["macro_area"])
    with_macros = (census["cell_area"] + census["tap_area"] + census["macro_area"]) / core
    target = float(settings["target_utilization"])
    if stage == "placement":
        lower = target / float(settings.get("layout_growth", 1.0))
        passed = "INFO"
        detail = f"cells and taps over the core less the macros, before the clock tree and hold repair; the floorplan expects about {100 * lower:.1f}%"
    else:
        passed = target - UTILIZATION_BELOW <= planned <= target + UTILIZATION_ABOVE
        detail = "cells and taps over the core less the macros, as the floorplan is sized"
    return [row(f"utilization ({stage})", "ge_tile", f"{100 * planned:.1f}%", f"{100 * target:.0f}% -{100 * UTILIZATION_BELOW:.0f}/+{100 * UTILIZATION_ABOVE:.0f}", passed,
                detail),
            row(f"utilization with macros ({stage})", "ge_tile", f"{100 * with_macros:.1f}%", "-", "INFO",
                "cells, taps and macros over the core, the sign-off placement figure")]


def neighbours(macros):
    """Each macro's nearest macro to the east and to the north that shares some of its extent."""
    pairs = []
    for first, first_box in macros:
        for axis in (0, 1):
            best = None
            for second, second_box in macros:
                if second is first:
                    continue
                across = 1 - axis
                shared = min(first_box[2 + across], second_box[2 + across]) - max(first_box[across], second_box[across])
                gap = second_box[axis] - first_box[2 + axis]
                if shared > TOUCH and gap > -TOUCH and (best is None or gap < best[0]):
                    best = (gap, second, second_box)
            if best:
                pairs.append((axis, first, best[1], best[0]))
    return pairs


def channel_rows(level, census, masters, planned):
    """Every gap between neighbouring macros. A plain channel has no macro pins on
    either side and is held to 12 um. A channel that pins face is one the plan
    sizes by the nets that leave it, and must have its planned width."""
    rows = []
    plain = []
    faults = []
    for axis, west, east, gap in neighbours(census["macros"]):
        facing = {0: ("E", "W"), 1: ("N", "S")}[axis]
        sides = [placed_side(masters[c["master"]]["pin_side"] or "?", c["orient"]) for c in (west, east)]
        pins = sides[0] == facing[0] or sides[1] == facing[1]
        where = f"{west['name']} to {east['name']}"
        if not pins:
            plain.append(gap)
            if gap > CHANNEL_LIMIT + TOUCH:
                faults.append(f"{gap:.3f} um from {where}")
            continue
        kind = planned.get((west["master"], east["master"], axis))
        if kind is None:
            rows.append(row("pin channel", level, f"{gap:.3f} um", "none planned", False, f"{where}, pins facing, not a channel of the plan"))
            continue
        name, widths, reason = kind
        width = min(widths, key=lambda planned_width: abs(gap - planned_width))
        passed = width - TOUCH <= gap <= width + PLACEMENT_STEP + TOUCH
        rows.append(row(name, level, f"{gap:.3f} um", f"{width:.3f} um", passed, f"{where}: {reason}"))
    summary = f"{len(plain)} channels of {min(plain, default=0):.3f} to {max(plain, default=0):.3f} um"
    rows.insert(0, row("plain channels", level, f"{max(plain, default=0):.3f} um", f"{CHANNEL_LIMIT:.1f} um", bool(plain) and not faults,
                       f"{summary} {faults[:3]}" if faults else summary))
    return rows


def chain_rows(tile_chains, top_chains):
    """The 36 chains of the cluster: each tile's four, eight times, with any top
    flops that the top appends to them, and the top's own."""
    lengths = {}
    for tile in range(TILE_COUNT):
        for chain, members in tile_chains.items():
            lengths[TILE_CHAINS * tile + chain] = len(members)
    for chain, members in top_chains.items():
        lengths[chain] = lengths.get(chain, 0) + len(members)
    wanted = TILE_COUNT * TILE_CHAINS + TOP_CHAINS
    if sorted(lengths) != list(range(wanted)) or min(lengths.values()) == 0:
        return [row("chain balance", "cluster", f"{len(lengths)} chains", f"{wanted} chains", False, f"chains {sorted(lengths)[:40]}")]
    mean = sum(lengths.values()) / len(lengths)
    longest = max(lengths, key=lengths.get)
    over = lengths[longest] / mean - 1
    return [row("chain balance", "cluster", f"{100 * over:.2f}% over", f"{100 * CHAIN_SPREAD:.0f}% over", over <= CHAIN_SPREAD,
                f"longest chain {longest} of {lengths[longest]} against a mean of {mean:.1f} over {len(lengths)} chains")]


def share_rows(tile, top):
    """SLVT share of cells and hold-buffer share of cell area at each level and over the cluster."""
    cluster = {key: tile[key] * TILE_COUNT + top[key] for key in ("cells", "slvt", "hold", "cell_area", "hold_area")}
    rows = []
    for level, census in (("ge_tile", tile), ("ge_cluster", top), ("cluster", cluster)):
        slvt = census["slvt"] / census["cells"]
        rows.append(row("SLVT share", level, f"{100 * slvt:.2f}%", f"{100 * SLVT_LIMIT:.0f}%", slvt <= SLVT_LIMIT,
                        f"{census['slvt']} of {census['cells']} cells"))
    for level, census in (("ge_tile", tile), ("ge_cluster", top), ("cluster", cluster)):
        hold = census["hold_area"] / census["cell_area"]
        rows.append(row("hold buffers", level, f"{100 * hold:.2f}%", f"under {100 * HOLD_LIMIT:.0f}%", hold < HOLD_LIMIT,
                        f"{census['hold']} buffers, {census['hold_area']:.1f} of {census['cell_area']:.1f} um2; every mode's share is at most this"))
    return rows


def kit_masters(platform, extra_lefs):
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeram_256x128")]
    if len(lefs) < 5:
        raise CheckError(f"kit LEF views not found under {platform}")
    return parse_lefs(lefs + extra_lefs)


def planned_channels(tile_settings, grid_settings):
    record = "fakeram_256x128"
    bins = "fakeregfile_128x64"
    return {
        "ge_tile": {
            (record, record, 0): ("record channel", [float(width) for width in tile_settings["record_channels"].strip("{}").split()],
                                  "a facing pair of record RAMs sends its 533 pin nets out of this channel"),
            (bins, bins, 0): ("bin channel", [float(tile_settings["bin_channel"])],
                              "a facing pair of bin RAM columns sends its bank's pin nets out of this channel"),
        },
        "ge_cluster": {
            ("ge_tile", "ge_tile", 1): ("spine", [float(grid_settings["spine_height"])],
                                        "the top's own logic and the buses along the cluster, between the facing tile rows"),
        },
    }


def run_checks(args):
    masters = kit_masters(args.platform, [args.tile_lef])
    tile_settings = parse_settings(os.path.join("flow", "ge_tile", "setup.tcl"))
    grid_settings = parse_settings(os.path.join("flow", "lib", "grid_plan.tcl"))
    planned = planned_channels(tile_settings, grid_settings)

    tile_design = parse_def(args.tile_def)
    tile = level_census(tile_design, masters)
    top_design = parse_def(args.cluster_def)
    top = level_census(top_design, masters)
    tiles = [c for c, _ in top["macros"] if c["master"] == "ge_tile"]
    if len(tiles) != TILE_COUNT:
        raise CheckError(f"{len(tiles)} tiles in the cluster, wanted {TILE_COUNT}")

    rows = []
    if args.placed_tile_def:
        placed = parse_def(args.placed_tile_def)
        rows += utilization_rows("placement", placed, level_census(placed, masters), tile_settings)
    rows += utilization_rows(args.stage, tile_design, tile, tile_settings)
    rows += channel_rows("ge_tile", tile, masters, planned["ge_tile"])
    rows += channel_rows("ge_cluster", top, masters, planned["ge_cluster"])
    rows += share_rows(tile, top)
    rows += chain_rows(read_chains(args.tile_chains), read_chains(args.cluster_chains))
    return rows


def floorplan_rows(path, level):
    """Rows of a floorplan check's output, which must hold at least one verdict."""
    if not os.path.isfile(path):
        return [row("floorplan check", level, "-", "-", False, f"output not found: {path}")]
    rows = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^(PASS|FAIL)\s+(\S.{0,17}?)\s{2,}(.*)$", line.rstrip()) or re.match(r"^(PASS|FAIL)\s+(\S+)\s*(.*)$", line.rstrip())
            if match:
                rows.append(row(f"floorplan: {match.group(2).strip()}", level, "-", "-", match.group(1) == "PASS", match.group(3)[:100]))
    return rows or [row("floorplan check", level, "-", "-", False, f"no verdict in {path}")]


def summary(args):
    rows = []
    for path in args.results:
        if not os.path.isfile(path):
            rows.append(row("results", "-", "-", "-", False, f"not found: {path}"))
            continue
        with open(path) as stream:
            found = json.load(stream)
        rows += found if found else [row("results", "-", "-", "-", False, f"no rows in {path}")]
    for entry in args.floorplan:
        level, path = entry.split("=", 1)
        rows += floorplan_rows(path, level)
    widths = [max(len(str(r[key])) for r in rows + [{"verdict": "verdict", "check": "check", "level": "level", "figure": "figure", "limit": "limit"}])
              for key in ("verdict", "check", "level", "figure", "limit")]
    lines = []
    header = ("verdict", "check", "level", "figure", "limit")
    lines.append("  ".join(name.ljust(width) for name, width in zip(header, widths)) + "  detail")
    for entry in rows:
        lines.append("  ".join(str(entry[key]).ljust(width) for key, width in zip(header, widths)) + "  " + entry["detail"])
    failed = sum(1 for entry in rows if entry["verdict"] == "FAIL")
    lines.append(f"{len(rows) - failed} rows passed or informative, {failed} failed")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    print(text, end="")
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="measure one stage of both levels")
    check.add_argument("--stage", default="final")
    check.add_argument("--tile-def", required=True)
    check.add_argument("--tile-chains", required=True)
    check.add_argument("--placed-tile-def", help="the placed tile, for its utilization")
    check.add_argument("--cluster-def", required=True)
    check.add_argument("--cluster-chains", required=True)
    check.add_argument("--tile-lef", required=True, help="the tile's LEF view, as the cluster places it")
    check.add_argument("--results", required=True)
    check.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    table = commands.add_parser("summary", help="one table of every result")
    table.add_argument("--results", nargs="*", default=[])
    table.add_argument("--floorplan", nargs="*", default=[], help="LEVEL=OUTPUT of a floorplan check")
    table.add_argument("--out")
    args = parser.parse_args(argv)
    if args.command == "summary":
        return summary(args)

    try:
        rows = run_checks(args)
    except (CheckError, KeyError, ValueError) as error:
        rows = [row("layout targets", "-", "-", "-", False, str(error))]
    os.makedirs(os.path.dirname(os.path.abspath(args.results)), exist_ok=True)
    with open(args.results, "w") as stream:
        json.dump(rows, stream, indent=1)
    for entry in rows:
        print(f"{entry['verdict']:4s}  {entry['check']:24s} {entry['level']:10s} {entry['figure']:>12s} against {entry['limit']:>12s}  {entry['detail']}")
    return 1 if any(entry["verdict"] == "FAIL" for entry in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
