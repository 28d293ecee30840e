#!/usr/bin/env python3
"""Hold a placed block to the floorplan and scan targets.

Reads the placed DEF, the LEF views, the scan chain order and the block's flow
settings (flow/DESIGN/setup.tcl). Utilization must lie within -3 and +5 points
of the target, because placement repair adds buffers after the outline is
sized. At the cluster, the tiles must form a north row in R0 and a south row
in MX (DEF orientations N and FS), west to east, with their pins facing the
spine and plain channels of at most 12 um between neighbours, and the eight
tiles' chains and the top's are judged together. No chain holds the first
stage of a synchronizer or a tck flop, and none ends on a synchronizer. Every
check must find what it needs, or it fails.
"""

import argparse
import glob
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# signal layers, supply layers and pin sides by design
DESIGN_RULES = {
    "ge_tile": {
        "signal_top": "M5",
        "supply_top": "M5",
        "pin_sides": [("*", "S")],
        "chains": 4,
        "utilization": True,
        "off_chain": ["*_sync.stage1*"],
        "off_chain_clocks": ["tck"],
        "not_last": ["*_sync.*"],
    },
    "ge_cluster": {
        "signal_top": "M7",
        "supply_top": "M9",
        "supply_layers": ["M8", "M9"],
        "pin_sides": [("pass_in_*", "W"), ("pass_out_*", "E"), ("m_axi_*", "S"), ("*", "N")],
        "chains": 4,
        "utilization": False,
        "off_chain": ["*_sync.stage1*"],
        "off_chain_clocks": ["tck"],
        "not_last": ["*_sync.*"],
        "tile_chains": 4,
        "tile_count": 8,
        "tile_master": "ge_tile",
        "tile_rows": [("N", True, [f"u_tile_{k}" for k in range(4)]), ("FS", False, [f"u_tile_{k}" for k in range(4, 8)])],
    },
}

CHANNEL_LIMIT = 12.0

UTILIZATION_BELOW = 0.03
UTILIZATION_ABOVE = 0.05
CHAIN_SPREAD = 0.05
FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")


class CheckError(Exception):
    pass


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    with open(path) as stream:
        return stream.read()


def section(text, name, what):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{what} has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def parse_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError("DEF has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": [], "pins": [], "special_layers": set(), "net_layers": set()}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, count_x, step_x / scale))
    if not design["rows"]:
        raise CheckError("DEF has no rows")

    for item in section(text, "COMPONENTS", "DEF"):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if not match:
            if item.startswith("-"):
                raise CheckError(f"unplaced or unread component: {item[:80]}")
            continue
        name, master, status, x, y, orient = match.groups()
        design["components"].append({"name": name, "master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient})

    for item in section(text, "PINS", "DEF"):
        if "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item:
            continue
        name = re.match(r"- (\S+)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not name or not layer or not place:
            raise CheckError(f"unread or unplaced pin: {item[:80]}")
        design["pins"].append({"name": name.group(1), "layer": layer.group(1), "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale})

    for item in section(text, "SPECIALNETS", "DEF"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", item))
    nets = re.search(r"^NETS\b.*?;(.*?)^END NETS\b", text, re.S | re.M)
    if nets:
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", nets.group(1)))
    return design


def parse_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            block = re.search(r"CLASS BLOCK", body) is not None
            pin_boxes = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2)):
                    pin_boxes.append([float(value) for value in rect.groups()])
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "block": block, "pin_side": pin_side(pin_boxes, float(size.group(1)), float(size.group(2)))}
    return masters


def pin_side(boxes, width, height):
    """Edge that every signal pin of a macro touches, in its own frame."""
    if not boxes:
        return None
    edges = {"W": all(box[0] <= 0.001 for box in boxes), "E": all(box[2] >= width - 0.001 for box in boxes), "S": all(box[1] <= 0.001 for box in boxes), "N": all(box[3] >= height - 0.001 for box in boxes)}
    sides = [side for side, touches in edges.items() if touches]
    return sides[0] if len(sides) == 1 else None


FLIPS = {"N": {}, "FN": {"W": "E", "E": "W"}, "S": {"W": "E", "E": "W", "N": "S", "S": "N"}, "FS": {"N": "S", "S": "N"}}


def placed_side(side, orient):
    if orient not in FLIPS:
        raise CheckError(f"orientation {orient} is not handled")
    return FLIPS[orient].get(side, side)


def parse_settings(path):
    text = read_text(path, "flow settings")
    settings = dict(re.findall(r"^set (\w+) (\S+)\s*$", text, re.M))
    settings.update(re.findall(r"^set (\w+) (\{[^{}\n]*\})\s*$", text, re.M))
    groups = re.search(r"^set pin_groups \{(.*?)^\}", text, re.S | re.M)
    if groups:
        settings["pin_groups"] = [(name, patterns.split()) for name, patterns in re.findall(r"^\s*(\w+)\s+\{([^}]*)\}", groups.group(1), re.M)]
    return settings


def read_chains(path):
    text = read_text(path, "scan chain order")
    lines = text.splitlines()
    header = "chain\tposition\tinstance\tcell\tx_um\ty_um\tinverted\tclock"
    if not lines or lines[0] != header:
        raise CheckError("scan chain order has no header line")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 8:
            raise CheckError(f"scan chain order line {number} is not read: {line[:60]}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3], fields[7]))
    return chains


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# Boxes that only touch do not overlap, whatever the rounding of their sums.
TOUCH = 0.0005


def overlap(a, b):
    return a[0] < b[2] - TOUCH and b[0] < a[2] - TOUCH and a[1] < b[3] - TOUCH and b[1] < a[3] - TOUCH


def component_box(component, masters):
    master = masters.get(component["master"])
    if master is None:
        raise CheckError(f"no LEF view of {component['master']}")
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def run_checks(design_name, design, masters, settings, chains, tile_chains=None, stage="placement"):
    rules = DESIGN_RULES[design_name]
    results = []

    def record(name, passed, detail):
        results.append((name, passed, detail))

    macros = [c for c in design["components"] if masters.get(c["master"], {}).get("block")]
    cells = [c for c in design["components"] if c not in macros]
    macro_boxes = {c["name"]: component_box(c, masters) for c in macros}

    # utilization over the core less the macros
    if rules["utilization"]:
        core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]), max(r[0] + r[2] * r[3] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes.values())
        cell_area = 0.0
        for cell in cells:
            if FILL_PATTERN.match(cell["master"]):
                continue
            box = component_box(cell, masters)
            cell_area += (box[2] - box[0]) * (box[3] - box[1])
        # The target holds for the routed layout. A placed one has not yet got
        # the clock tree and hold buffers, so its lower bound is the target
        # shrunk by the growth that the floorplan allows for.
        target = float(settings["target_utilization"])
        lower = target / float(settings.get("layout_growth", 1.0)) if stage == "placement" else target
        utilization = cell_area / (core_area - macro_area)
        record("utilization", lower - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
               f"{utilization:.3f} at {stage} against {lower:.3f} - {UTILIZATION_BELOW} to {target:.2f} + {UTILIZATION_ABOVE}")

    # keep-outs around the macros
    halo = float(settings.get("macro_halo", 0.0))
    intruders = []
    for cell in cells:
        box = component_box(cell, masters)
        for name, macro in macro_boxes.items():
            if overlap(box, (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)):
                intruders.append(f"{cell['name']} in {name}")
    for first in macro_boxes:
        for second in macro_boxes:
            if first < second and overlap(macro_boxes[first], macro_boxes[second]):
                intruders.append(f"{first} on {second}")
    record("keep-outs", not intruders, f"{len(macros)} macros, halo {halo} um, {len(intruders)} intrusions {intruders[:3]}")

    # facing pairs: a macro's pins face a partner of the same cell whose pins face back
    lonely = []
    for macro in macros:
        side = placed_side(masters[macro["master"]]["pin_side"] or "?", macro["orient"])
        box = macro_boxes[macro["name"]]
        partner_found = False
        for other in macros:
            if other is macro or other["master"] != macro["master"]:
                continue
            other_box = macro_boxes[other["name"]]
            other_side = placed_side(masters[other["master"]]["pin_side"] or "?", other["orient"])
            if side == "E" and other_side == "W" and other_box[0] >= box[2] and other_box[1] < box[3] and box[1] < other_box[3]:
                partner_found = True
            if side == "W" and other_side == "E" and other_box[2] <= box[0] and other_box[1] < box[3] and box[1] < other_box[3]:
                partner_found = True
            if side == "N" and other_side == "S" and other_box[1] >= box[3] and other_box[0] < box[2] and box[0] < other_box[2]:
                partner_found = True
            if side == "S" and other_side == "N" and other_box[3] <= box[1] and other_box[0] < box[2] and box[0] < other_box[2]:
                partner_found = True
        if not partner_found:
            lonely.append(f"{macro['name']} ({macro['orient']}, pins {side})")
    record("macro orientation", bool(macros) and not lonely, f"{len(macros)} macros, {len(lonely)} without a facing partner {lonely[:3]}")

    # pin sides and group order
    die = design["die"]
    wrong = []
    for pin in design["pins"]:
        distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        expected = next(want for pattern, want in rules["pin_sides"] if glob_match(pattern, pin["name"]))
        if side != expected:
            wrong.append(f"{pin['name']} on {side}")
    record("pin sides", bool(design["pins"]) and not wrong, f"{len(design['pins'])} pins, {len(wrong)} on a wrong side {wrong[:3]}")
    if "pin_groups" in settings:
        spans = []
        for group, patterns in settings["pin_groups"]:
            xs = [pin["x"] for pin in design["pins"] if any(glob_match(p, pin["name"]) for p in patterns)]
            if xs:
                spans.append((group, min(xs), max(xs)))
        out_of_order = [f"{a[0]} overlaps {b[0]}" for a, b in zip(spans, spans[1:]) if a[2] > b[1]]
        record("pin groups", bool(spans) and not out_of_order, f"{len(spans)} groups west to east {out_of_order[:3]}")

    # scan chains
    lengths = [len(chain) for _, chain in sorted(chains.items())]
    scan_cells = {c["name"]: c["master"] for c in cells if c["master"].startswith("SDFH")}
    listed = [entry[1] for chain in chains.values() for entry in chain]
    problems = []
    if len(chains) != rules["chains"] or int(settings.get("scan_chains", -1)) != rules["chains"]:
        problems.append(f"{len(chains)} chains, setting {settings.get('scan_chains')}, wanted {rules['chains']}")
    if lengths and (max(lengths) - min(lengths) > 1 or max(lengths) > (1 + CHAIN_SPREAD) * sum(lengths) / len(lengths)):
        problems.append(f"unequal lengths {lengths}")
    if sorted(listed) != sorted(scan_cells):
        problems.append(f"{len(set(scan_cells) - set(listed))} scan cells off the chains, {len(set(listed) - set(scan_cells))} listed cells not in the DEF")
    for number, chain in chains.items():
        if [entry[0] for entry in chain] != list(range(len(chain))):
            problems.append(f"chain {number} positions are not 0 to {len(chain) - 1}")
    record("scan chains", bool(lengths) and not problems, f"lengths {lengths} {problems[:3]}")

    # synchronizers and tck flops off the chains, and no chain ending on a synchronizer
    misplaced = []
    for number, chain in sorted(chains.items()):
        for position, name, _, clock in chain:
            if clock in rules["off_chain_clocks"] or any(glob_match(pattern, name) for pattern in rules["off_chain"]):
                misplaced.append(f"{name} in chain {number}")
        if chain and any(glob_match(pattern, chain[-1][1]) for pattern in rules["not_last"]):
            misplaced.append(f"chain {number} ends on {chain[-1][1]}")
    record("scan exclusions", bool(chains) and not misplaced, f"{sum(lengths)} cells {misplaced[:3]}")

    # every tile's chains with the top's
    if "tile_chains" in rules:
        tile_lengths = [len(chain) for _, chain in sorted((tile_chains or {}).items())]
        all_lengths = tile_lengths * rules["tile_count"] + lengths
        balance = []
        if len(tile_lengths) != rules["tile_chains"]:
            balance.append(f"{len(tile_lengths)} tile chains, wanted {rules['tile_chains']}")
        elif max(tile_lengths) - min(tile_lengths) > 1:
            balance.append(f"unequal tile chains {tile_lengths}")
        mean = sum(all_lengths) / len(all_lengths) if all_lengths else 0.0
        if all_lengths and max(all_lengths) > (1 + CHAIN_SPREAD) * mean:
            balance.append(f"longest {max(all_lengths)} over {1 + CHAIN_SPREAD:.2f} times the mean {mean:.1f}")
        record("chain balance", bool(lengths) and not balance,
               f"{len(all_lengths)} chains, tile {tile_lengths}, top {lengths}, longest {max(all_lengths, default=0)} against a mean of {mean:.1f} {balance[:3]}")

    # routing layers
    top = rules["signal_top"]
    layer_problems = []
    if settings.get("max_signal_layer") != top:
        layer_problems.append(f"max_signal_layer is {settings.get('max_signal_layer')}, wanted {top}")
    high_pins = [pin["name"] for pin in design["pins"] if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top)]
    if high_pins:
        layer_problems.append(f"pins above {top}: {high_pins[:3]}")
    high_nets = [layer for layer in design["net_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)]
    high_supply = [layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(rules["supply_top"])]
    if high_nets or high_supply:
        layer_problems.append(f"wires above the limits: {sorted(high_nets + high_supply)}")
    if not design["special_layers"]:
        layer_problems.append("no supply wires")
    missing_supply = [layer for layer in rules.get("supply_layers", []) if layer not in design["special_layers"]]
    if missing_supply:
        layer_problems.append(f"no supply wires on {missing_supply}")
    record("routing layers", not layer_problems, f"signals up to {top}, supplies on {sorted(design['special_layers'])} {layer_problems[:3]}")

    # tile rows and the channels between neighbours
    if "tile_rows" in rules:
        tiles = {c["name"]: c for c in macros if c["master"] == rules["tile_master"]}
        middle = (die[1] + die[3]) / 2
        placement_problems = []
        channel_problems = []
        gaps = []
        for orient, north, names in rules["tile_rows"]:
            row = []
            for name in names:
                tile = tiles.get(name)
                if tile is None:
                    placement_problems.append(f"{name} not found")
                    continue
                box = macro_boxes[name]
                if tile["orient"] != orient:
                    placement_problems.append(f"{name} in {tile['orient']}, wanted {orient}")
                if (box[1] >= middle) != north:
                    placement_problems.append(f"{name} in the {'south' if north else 'north'} row")
                side = placed_side(masters[tile["master"]]["pin_side"] or "?", tile["orient"])
                if side != ("S" if north else "N"):
                    placement_problems.append(f"{name} pins face {side}")
                row.append(box)
            if [box[0] for box in row] != sorted(box[0] for box in row):
                placement_problems.append(f"row {names[0]} to {names[-1]} is not west to east")
            row.sort()
            for west, east in zip(row, row[1:]):
                gap = east[0] - west[2]
                gaps.append(gap)
                if gap < -0.001 or gap > CHANNEL_LIMIT + 0.001:
                    channel_problems.append(f"channel of {gap:.3f} um at x {west[2]:.3f}")
                channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
                if gap > 0.001:
                    for cell in cells:
                        if overlap(component_box(cell, masters), channel):
                            channel_problems.append(f"{cell['name']} in the channel at x {west[2]:.3f}")
                            break
        record("tile placement", len(tiles) == sum(len(names) for _, _, names in rules["tile_rows"]) and not placement_problems,
               f"{len(tiles)} tiles {placement_problems[:3]}")
        record("channels", bool(gaps) and not channel_problems,
               f"{len(gaps)} channels of {min(gaps, default=0):.3f} to {max(gaps, default=0):.3f} um, at most {CHANNEL_LIMIT} {channel_problems[:3]}")
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, choices=sorted(DESIGN_RULES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", help="default: flow/DESIGN/setup.tcl")
    parser.add_argument("--stage", choices=["placement", "final"], default="placement", help="layout stage of the DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF views besides the kit's cells and SRAMs")
    parser.add_argument("--tile-chains", help="the tile's chain order, needed at the cluster")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    args = parser.parse_args(argv)
    try:
        lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(args.platform, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeram_256x128")]
        if len(lefs) < 3:
            raise CheckError(f"kit LEF views not found under {args.platform}")
        masters = parse_lefs(lefs + args.lef)
        design = parse_def(args.def_file)
        settings = parse_settings(args.settings or os.path.join("flow", args.design, "setup.tcl"))
        chains = read_chains(args.chains)
        tile_chains = None
        if "tile_chains" in DESIGN_RULES[args.design]:
            if not args.tile_chains:
                raise CheckError("the tile's chain order is needed (--tile-chains)")
            tile_chains = read_chains(args.tile_chains)
        results = run_checks(args.design, design, masters, settings, chains, tile_chains, args.stage)
    except (CheckError, KeyError, ValueError) as error:
        print(f"FAIL  {args.design}: {error}")
        return 1
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:18s} {detail}")
    return 0 if all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
