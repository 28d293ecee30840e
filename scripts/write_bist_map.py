#!/usr/bin/env python3
"""Write the cluster's BIST macro map, macros numbered as BIST_CTRL's SEL."""

import argparse
import os
import re
import sys

from write_chain_order import Def, Lef, ViewError, check_tile_size, compose, read_lines, tile_placements

MACRO_COUNT = 96

# orientations that swap a macro's width and height
TURNED = {"W", "E", "FW", "FE"}

COLUMNS = ["macro", "tile", "instance", "holds", "bank", "way", "words", "bits", "master",
           "x_um", "y_um", "width_um", "height_um", "orientation"]

RTL_DIR = "rtl"


def source(module):
    return os.path.join(RTL_DIR, f"{module}.sv")


def rtl_text(module):
    return "\n".join(read_lines(source(module), "RTL"))


def require(pattern, text, module, what):
    match = re.search(pattern, text, re.S | re.M)
    if not match:
        raise ViewError(f"{source(module)}: cannot find {what}")
    return match


def parameters(text):
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if re.fullmatch(r"[\w\s+*/()-]+", expression):
            try:
                values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
            except (NameError, SyntaxError, ZeroDivisionError):
                pass
    return values


def instances(text, module):
    """Instances of module in text, each as (name, {port: expression})."""
    found = []
    for match in re.finditer(rf"^\s*{module}\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)^\s*\);", text, re.M | re.S):
        ports = dict(re.findall(r"^\s*\.(\w+)\s*\((.*?)\)\s*,?\s*$", match.group(2), re.M))
        found.append((match.group(1), ports))
    return found


def single(found, module, where):
    if len(found) != 1:
        raise ViewError(f"{source(where)}: {len(found)} instances of {module}, expected one")
    return found[0]


def port(ports, name, module, instance):
    if name not in ports:
        raise ViewError(f"{source(module)}: {instance} has no connection on {name}")
    return re.sub(r"\s+", " ", ports[name].strip())


def macro_of(wrapper):
    text = rtl_text(wrapper)
    match = require(r"^\s*(fake\w+)\s+(\w+)\s*\(", text, wrapper, "the SRAM macro")
    return match.group(2), match.group(1)


def indexed(expression, pattern, module, instance):
    match = re.fullmatch(pattern, expression)
    if not match:
        raise ViewError(f"{source(module)}: {instance} connects {expression}, expected {pattern}")
    return int(match.group(1))


def macro_numbering():
    """Tile-local macro number to (instance path, holds, bank, way, master), and the cluster's numbering."""
    package = parameters(rtl_text("ge_pkg"))
    for name in ("TILES", "BIN_RAMS", "RECORD_RAMS", "TILE_MACROS", "CLUSTER_MACROS"):
        if name not in package:
            raise ViewError(f"{source('ge_pkg')}: no value for {name}")

    # SEL m selects tile m / TILE_MACROS and macro m % TILE_MACROS there
    sequencer = rtl_text("ge_bist_sequencer")
    require(r"sel_tile\s*<=[^;]*request_sel\s*/\s*[^;]*TILE_MACROS", sequencer, "ge_bist_sequencer", "the tile of SEL")
    require(r"\bbist_sel\s*<=[^;]*request_sel\s*%\s*[^;]*TILE_MACROS", sequencer, "ge_bist_sequencer", "the macro of SEL")
    # the fail flags are registered in the same order before the selection
    require(r"\bfail_flag\s*<=\s*bist_fail\s*;", sequencer, "ge_bist_sequencer", "the fail flag register")
    require(r"fail_flag\[\s*TILE_MACROS\s*\*\s*t\s*\+:\s*TILE_MACROS\s*\]", sequencer, "ge_bist_sequencer", "the fail flags of a tile")

    # tile instances by the slice of the fail flags that they drive
    cluster = rtl_text("ge_cluster")
    tiles = {}
    for name, ports in instances(cluster, "ge_tile"):
        tile = indexed(port(ports, "bist_fail", "ge_cluster", name), r"bist_fail\[\s*(\d+)\s*\*\s*TILE_MACROS\s*\+:\s*TILE_MACROS\s*\]", "ge_cluster", name)
        address = indexed(port(ports, "bist_fail_addr", "ge_cluster", name), r"bist_fail_addr\[\s*(\d+)\s*\*\s*8\s*\+:\s*8\s*\]", "ge_cluster", name)
        if address != tile or tile in tiles:
            raise ViewError(f"{source('ge_cluster')}: {name} drives the fail flags of tile {tile} and the address of tile {address}")
        tiles[tile] = name
    if sorted(tiles) != list(range(package["TILES"])):
        raise ViewError(f"{source('ge_cluster')}: tiles {sorted(tiles)}, expected 0 to {package['TILES'] - 1}")

    # tile: engine fail flags are {record, bin}, and reach the port unchanged
    tile_text = rtl_text("ge_tile")
    engine_name, engine = single(instances(tile_text, "ge_bist_engine"), "ge_bist_engine", "ge_tile")
    engine_fail = port(engine, "bist_fail", "ge_tile", engine_name)
    require(rf"\bbist_fail\s*<=\s*{re.escape(engine_fail)}\s*;", tile_text, "ge_tile", "the fail flag register")
    engine_text = rtl_text("ge_bist_engine")
    parts = require(r"assign\s+bist_fail\s*=\s*\{([^}]*)\}\s*;", engine_text, "ge_bist_engine", "the fail flag order").group(1)
    parts = [part.strip() for part in parts.split(",")][::-1]
    if parts != ["bin_fail", "rec_fail"]:
        raise ViewError(f"{source('ge_bist_engine')}: fail flags are {{{', '.join(parts[::-1])}}}, expected {{rec_fail, bin_fail}}")
    bin_net = port(engine, "bin_fail", "ge_tile", engine_name)
    record_net = port(engine, "rec_fail", "ge_tile", engine_name)

    coalescer_name, coalescer = single(instances(tile_text, "ge_event_coalescer"), "ge_event_coalescer", "ge_tile")
    if port(coalescer, "bist_bin_fail", "ge_tile", coalescer_name) != bin_net:
        raise ViewError(f"{source('ge_tile')}: {coalescer_name} does not drive {bin_net}")
    update_name, update = single(instances(tile_text, "ge_vertex_update"), "ge_vertex_update", "ge_tile")
    if port(update, "bist_rec_fail", "ge_tile", update_name) != record_net:
        raise ViewError(f"{source('ge_tile')}: {update_name} does not drive {record_net}")

    # bin RAM k is way k % 4 of bank k / 4, as its write enable is decoded
    coalescer_text = rtl_text("ge_event_coalescer")
    macro_name, bin_master = macro_of("ge_bin_ram")
    local = {}
    for name, ports in instances(coalescer_text, "ge_bin_ram"):
        flag = indexed(port(ports, "bist_fail", "ge_event_coalescer", name), r"bist_bin_fail\[\s*(\d+)\s*\]", "ge_event_coalescer", name)
        enable = port(ports, "write_enable", "ge_event_coalescer", name)
        enable_match = re.fullmatch(r"(\w+)\[\s*(\d+)\s*\]", enable)
        if not enable_match:
            raise ViewError(f"{source('ge_event_coalescer')}: {name} write enable {enable} is not one bit of a vector")
        decode = require(rf"{enable_match.group(1)}\[i\]\s*=[^;]*\(\s*i\s*/\s*(\d+)\s*\)[^;]*\(\s*i\s*%\s*(\d+)\s*\)", coalescer_text,
                         "ge_event_coalescer", f"the bank and way decode of {enable_match.group(1)}")
        ram = int(enable_match.group(2))
        bank, way = ram // int(decode.group(1)), ram % int(decode.group(2))
        if flag in local:
            raise ViewError(f"{source('ge_event_coalescer')}: bin fail flag {flag} is driven by {name} and by {local[flag][0].split('.')[1]}")
        local[flag] = (f"{coalescer_name}.{name}.{macro_name}", "bin", bank, way, bin_master)
    if sorted(local) != list(range(package["BIN_RAMS"])):
        raise ViewError(f"{source('ge_event_coalescer')}: bin RAM flags {sorted(local)}, expected 0 to {package['BIN_RAMS'] - 1}")

    # record RAM k serves bank k, whose pipeline drives its address
    update_text = rtl_text("ge_vertex_update")
    require(r"\.ram_addr\s*\(\s*ram_addr\[b\]\s*\)", update_text, "ge_vertex_update", "the bank pipelines' addresses")
    macro_name, record_master = macro_of("ge_record_ram")
    records = 0
    for name, ports in instances(update_text, "ge_record_ram"):
        flag = indexed(port(ports, "bist_fail", "ge_vertex_update", name), r"bist_rec_fail\[\s*(\d+)\s*\]", "ge_vertex_update", name)
        bank = indexed(port(ports, "addr", "ge_vertex_update", name), r"ram_addr\[\s*(\d+)\s*\]", "ge_vertex_update", name)
        number = package["BIN_RAMS"] + flag
        if number in local:
            raise ViewError(f"{source('ge_vertex_update')}: record fail flag {flag} is driven by {name} and by {local[number][0].split('.')[1]}")
        local[number] = (f"{update_name}.{name}.{macro_name}", "record", bank, None, record_master)
        records += 1
    if sorted(local) != list(range(package["TILE_MACROS"])) or records != package["RECORD_RAMS"]:
        raise ViewError(f"{source('ge_vertex_update')}: tile macro numbers {sorted(local)}, expected 0 to {package['TILE_MACROS'] - 1}")
    return package, tiles, local


def write_map(arguments):
    global RTL_DIR
    RTL_DIR = arguments.rtl
    package, tiles, local = macro_numbering()
    lef = Lef(arguments.lef)
    tile_def = Def(arguments.tile_def)
    cluster_def = Def(arguments.cluster_def)
    width, height = check_tile_size(tile_def, arguments.tile_lef)
    placements = tile_placements(cluster_def, tile_def, width, height)
    for tile, name in tiles.items():
        if name != f"u_tile_{tile}":
            raise ViewError(f"{source('ge_cluster')}: tile {tile} is instance {name}")

    # every SRAM of the tile must have a number
    mapped = set()
    macros = []
    for number in range(package["CLUSTER_MACROS"]):
        tile, index = divmod(number, package["TILE_MACROS"])
        path, holds, bank, way, master = local[index]
        candidates = [path, path.replace(".", "/")]
        found = [candidate for candidate in candidates if candidate in tile_def.components]
        if not found:
            raise ViewError(f"{tile_def.path}: macro {number} ({path}) missing")
        instance = found[0]
        mapped.add(instance)
        placed_master, location = tile_def.components[instance]
        if placed_master != master:
            raise ViewError(f"{tile_def.path}: {instance} is a {placed_master}, the RTL has {master}")
        if location is None:
            raise ViewError(f"{tile_def.path}: {instance} is not placed")
        size = re.search(r"(\d+)x(\d+)$", master)
        if not size:
            raise ViewError(f"cannot read words and bits from {master}")
        x, y, inner = location
        macro_width, macro_height = lef.size(master)
        if inner in TURNED:
            macro_width, macro_height = macro_height, macro_width
        x0, y0 = tile_def.um(x), tile_def.um(y)
        placement, outer = placements[tile]
        box = placement.box(x0, y0, x0 + macro_width, y0 + macro_height)
        macros.append([str(number), str(tile), f"u_tile_{tile}/{instance}", holds, str(bank), "-" if way is None else str(way),
                       size.group(1), size.group(2), master, f"{box[0]:.3f}", f"{box[1]:.3f}",
                       f"{box[2] - box[0]:.3f}", f"{box[3] - box[1]:.3f}", compose(outer, inner)])
    unmapped = sorted(name for name, (master, _) in tile_def.components.items() if master.startswith("fake") and name not in mapped)
    if unmapped:
        raise ViewError(f"{tile_def.path}: SRAMs without a macro number: {' '.join(unmapped)}")
    numbers = [row[0] for row in macros]
    paths = [row[2] for row in macros]
    if len(set(numbers)) != len(numbers) or len(set(paths)) != len(paths):
        raise ViewError(f"{len(set(numbers))} distinct macro numbers and {len(set(paths))} distinct macros in {len(macros)} rows")
    if len(macros) != MACRO_COUNT:
        raise ViewError(f"{len(macros)} macros, expected {MACRO_COUNT}")

    header = [
        f"# Generated by scripts/write_bist_map.py from {arguments.rtl}, {arguments.cluster_def} and {arguments.tile_def}. Do not edit.",
        "# macro is the SEL number of BIST_CTRL. Placement is the macro's lower-left corner and size in cluster um.",
        "\t".join(COLUMNS),
    ]
    temporary = arguments.output + ".partial"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(temporary, "w") as stream:
        stream.write("\n".join(header) + "\n")
        for row in macros:
            stream.write("\t".join(row) + "\n")
    os.replace(temporary, arguments.output)
    print(f"BIST macro map: {len(macros)} macros in {len(tiles)} tiles: {arguments.output}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="SRAM LEF views, for macro sizes")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args(argv)
    try:
        write_map(arguments)
    except ViewError as error:
        print(f"write_bist_map: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
