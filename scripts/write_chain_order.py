#!/usr/bin/env python3
"""Write the cluster's scan chain order for diagnosis."""

import argparse
import collections
import os
import re
import sys

TILE_COUNT = 8
TILE_CHAINS = 4
TOP_CHAINS = 4
CHAIN_COUNT = TILE_COUNT * TILE_CHAINS + TOP_CHAINS
TILE_PREFIX = "u_tile_"

CHAIN_COLUMNS = ["chain", "position", "instance", "cell", "x_um", "y_um", "inverted", "clock"]
OUTPUT_COLUMNS = CHAIN_COLUMNS + ["unload_cycle", "unload_inverted"]

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")

# (x, y) -> (a x + b y, c x + d y), DEF names
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}


class ViewError(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise ViewError(f"cannot read {what} {path}: {error.strerror}")


def statements(lines, start):
    """DEF statements of one section, each as one string without its ';'."""
    text = []
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            return
        text.append(line)
        if line.endswith(";"):
            yield " ".join(text)[:-1].strip()
            text = []


class Def:
    def __init__(self, path):
        self.path = path
        lines = read_lines(path, "DEF")
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.terminal_net = {}
        self.pins = set()
        sections = {}
        for index, line in enumerate(lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                self.design = words[1]
            elif words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise ViewError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                self.die = tuple(numbers)
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                sections[words[0]] = index + 1
        for what, value in (("DESIGN", self.design), ("UNITS", self.units), ("DIEAREA", self.die)):
            if value is None:
                raise ViewError(f"{path}: no {what} line")
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in sections:
                raise ViewError(f"{path}: no {section} section")

        for statement in statements(lines, sections["COMPONENTS"]):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement)
            if not match:
                raise ViewError(f"{path}: cannot read component: {statement[:120]}")
            name, master, rest = match.groups()
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if placed:
                location = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
            self.components[name] = (master, location)

        for statement in statements(lines, sections["PINS"]):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                raise ViewError(f"{path}: cannot read pin: {statement[:120]}")
            self.pins.add(match.group(1))

        # Connections come before the first option, so routing is never read.
        for statement in statements(lines, sections["NETS"]):
            match = re.match(r"-\s+(\S+)\s*([^+]*)", statement)
            if not match:
                raise ViewError(f"{path}: cannot read net: {statement[:120]}")
            name = match.group(1)
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            self.nets[name] = terminals
            for terminal in terminals:
                self.terminal_net[terminal] = name

    def um(self, value):
        return value / self.units

    def master(self, instance):
        return self.components[instance][0]


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        for path in paths:
            macro = None
            for line in read_lines(path, "LEF"):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None

    def size(self, master):
        if master not in self.sizes:
            raise ViewError(f"no LEF size for {master}")
        return self.sizes[master]


def transform(orientation):
    if orientation not in ORIENTATIONS:
        raise ViewError(f"unknown orientation {orientation}")
    return ORIENTATIONS[orientation]


def orientation_name(matrix):
    for name, value in ORIENTATIONS.items():
        if value == matrix:
            return name
    raise ViewError(f"no orientation for {matrix}")


def compose(outer, inner):
    a, b, c, d = transform(outer)
    e, f, g, h = transform(inner)
    return orientation_name((a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h))


class Placement:
    """Maps points of an object of the given size into its parent, as DEF places it."""

    def __init__(self, x, y, orientation, width, height, origin=(0.0, 0.0)):
        self.origin = origin
        self.matrix = transform(orientation)
        corners = [self.rotate(px, py) for px in (0.0, width) for py in (0.0, height)]
        self.offset = (x - min(corner[0] for corner in corners), y - min(corner[1] for corner in corners))

    def rotate(self, x, y):
        a, b, c, d = self.matrix
        return (a * x + b * y, c * x + d * y)

    def point(self, x, y):
        rotated = self.rotate(x - self.origin[0], y - self.origin[1])
        return (rotated[0] + self.offset[0], rotated[1] + self.offset[1])

    def box(self, x0, y0, x1, y1):
        corners = [self.point(x, y) for x in (x0, x1) for y in (y0, y1)]
        return (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners))


def check_tile_size(tile_def, tile_lef_path):
    """The tile's die in its DEF must be the size the cluster placed from its LEF."""
    x0, y0, x1, y1 = tile_def.die
    width, height = tile_def.um(x1 - x0), tile_def.um(y1 - y0)
    lef = Lef([tile_lef_path])
    lef_width, lef_height = lef.size(tile_def.design)
    if abs(width - lef_width) > 1e-3 or abs(height - lef_height) > 1e-3:
        raise ViewError(f"{tile_def.path}: die {width:g} x {height:g} um differs from {tile_lef_path}: "
                        f"{lef_width:g} x {lef_height:g} um, so the two come from different runs")
    return width, height


def tile_placements(cluster_def, tile_def, width, height):
    placements = {}
    for index in range(TILE_COUNT):
        name = f"{TILE_PREFIX}{index}"
        if name not in cluster_def.components:
            raise ViewError(f"{cluster_def.path}: tile instance {name} missing")
        master, location = cluster_def.components[name]
        if master != tile_def.design:
            raise ViewError(f"{cluster_def.path}: {name} is a {master}, not a {tile_def.design}")
        if location is None:
            raise ViewError(f"{cluster_def.path}: {name} is not placed")
        x, y, orientation = location
        if orientation not in ORIENTATIONS:
            raise ViewError(f"{cluster_def.path}: {name} has the unknown orientation {orientation}")
        origin = (tile_def.um(tile_def.die[0]), tile_def.um(tile_def.die[1]))
        placements[index] = (Placement(cluster_def.um(x), cluster_def.um(y), orientation, width, height, origin), orientation)
    expected = {f"{TILE_PREFIX}{index}" for index in range(TILE_COUNT)}
    extra = sorted(name for name, (master, _) in cluster_def.components.items() if master == tile_def.design and name not in expected)
    if extra:
        raise ViewError(f"{cluster_def.path}: unexpected tile instances {' '.join(extra)}")
    return placements


def read_chains(path, expected):
    """Chain file rows by chain, in position order."""
    lines = read_lines(path, "chain file")
    if not lines or lines[0].split("\t") != CHAIN_COLUMNS:
        raise ViewError(f"{path}: header is not {' '.join(CHAIN_COLUMNS)}")
    chains = collections.defaultdict(dict)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(CHAIN_COLUMNS):
            raise ViewError(f"{path}:{number}: {len(fields)} fields, expected {len(CHAIN_COLUMNS)}")
        row = dict(zip(CHAIN_COLUMNS, fields))
        try:
            chain, position = int(row["chain"]), int(row["position"])
            float(row["x_um"]), float(row["y_um"])
            if row["inverted"] not in ("0", "1"):
                raise ValueError
        except ValueError:
            raise ViewError(f"{path}:{number}: cannot read row: {line}")
        if position in chains[chain]:
            raise ViewError(f"{path}:{number}: chain {chain} position {position} is duplicated")
        chains[chain][position] = row
    if sorted(chains) != sorted(expected):
        raise ViewError(f"{path}: chains {sorted(chains)}, expected {sorted(expected)}")
    ordered = {}
    for chain, rows in chains.items():
        missing = sorted(set(range(max(rows) + 1)) - set(rows))
        if missing:
            raise ViewError(f"{path}: chain {chain} position {missing[0]} is missing")
        ordered[chain] = [rows[position] for position in range(len(rows))]
    return ordered


class Tracer:
    """Follows a scan path through buffers and inverters, and through lockup latches."""

    def __init__(self, design):
        self.design = design

    def path(self, source, target, limit=4096):
        """Inversion and lockup latches from a driving terminal to a load terminal."""
        queue = collections.deque([(source, 0, [])])
        seen = {source}
        while queue:
            terminal, inversion, latches = queue.popleft()
            net = self.design.terminal_net.get(terminal)
            if net is None:
                continue
            loads = [load for load in self.design.nets[net] if load != terminal]
            if target in loads:
                return inversion, latches
            for instance, pin in loads:
                if instance == "PIN" or instance not in self.design.components:
                    continue
                master = self.design.master(instance)
                if BUFFER.match(master) and pin == "A":
                    step = ((instance, "Y"), inversion, latches)
                elif INVERTER.match(master) and pin == "A":
                    step = ((instance, "Y"), 1 - inversion, latches)
                elif LATCH.match(master) and pin == "D":
                    step = ((instance, "Q"), inversion, latches + [(instance, inversion)])
                else:
                    continue
                if step[0] not in seen and len(seen) < limit:
                    seen.add(step[0])
                    queue.append(step)
        return None

    def chain(self, start, rows, end):
        """Cells of one chain with the inversion at each cell's output, and the inversion at its end."""
        cells = []
        source = start
        inversion = 0

        def reach(target, label):
            nonlocal inversion
            found = self.path(source, target)
            if found is None:
                source_name = " ".join(source)
                raise ViewError(f"{self.design.path}: no scan path from {source_name} to {label}")
            step, latches = found
            for latch, latch_inversion in latches:
                cells.append({"instance": latch, "kind": "latch", "inverted": inversion ^ latch_inversion})
            inversion ^= step

        for row in rows:
            instance = row["instance"]
            if instance not in self.design.components:
                raise ViewError(f"{self.design.path}: chain {row['chain']} position {row['position']}: instance {instance} missing")
            if not SCAN_FLOP.match(self.design.master(instance)):
                raise ViewError(f"{self.design.path}: {instance} is a {self.design.master(instance)}, not a scan flop")
            reach((instance, "SI"), f"{instance} SI")
            inversion ^= 1
            cells.append({"instance": instance, "kind": "flop", "inverted": inversion, "row": row})
            source = (instance, "QN")
        reach(end, " ".join(end))
        return cells, inversion


def pin_terminal(name, index):
    return ("PIN", f"{name}[{index}]")


def cell_center(design, lef, instance):
    master, location = design.components[instance]
    if location is None:
        raise ViewError(f"{design.path}: {instance} is not placed")
    x, y, orientation = location
    width, height = lef.size(master)
    placement = Placement(design.um(x), design.um(y), orientation, width, height)
    return placement.point(width / 2, height / 2)


def check_pins(design, count):
    for name in ("scan_in", "scan_out"):
        found = sorted(int(pin[len(name) + 1:-1]) for pin in design.pins if re.fullmatch(rf"{name}\[\d+\]", pin))
        if found != list(range(count)):
            raise ViewError(f"{design.path}: {len(found)} {name} pins, expected {name}[0] to {name}[{count - 1}]")


def chain_rows(chain, cells, head, end, design, lef, placement=None, prefix=""):
    """Output rows of one chain. Cell inversions and end count from the design's own scan_in, and head is the
    inversion between the cluster's scan_in and it. placement maps the design's coordinates into the cluster."""
    flop_count = sum(1 for cell in cells if cell["kind"] == "flop")
    rows = []
    flop_index = 0
    clock = ""
    for position, cell in enumerate(cells):
        instance = cell["instance"]
        x, y = cell_center(design, lef, instance)
        if placement is not None:
            x, y = placement.point(x, y)
        inverted = head ^ cell["inverted"]
        if cell["kind"] == "flop":
            clock = cell["row"]["clock"]
            unload_cycle = str(flop_count - 1 - flop_index)
            unload_inverted = str(1 ^ end ^ cell["inverted"])
            flop_index += 1
        else:
            unload_cycle = "-"
            unload_inverted = "-"
        rows.append([str(chain), str(position), prefix + instance, design.master(instance),
                     f"{x:.3f}", f"{y:.3f}", str(inverted), clock, unload_cycle, unload_inverted])
    return rows


def check_lockups(chain, cells):
    """A chain may change clock only through a lockup latch."""
    previous = None
    for index, cell in enumerate(cells):
        if cell["kind"] != "flop":
            continue
        clock = cell["row"]["clock"]
        if previous is not None and clock != previous[1]:
            if not any(cells[k]["kind"] == "latch" for k in range(previous[0] + 1, index)):
                raise ViewError(f"chain {chain}: {cells[previous[0]]['instance']} ({previous[1]}) feeds "
                                f"{cell['instance']} ({clock}) without a lockup latch")
        previous = (index, clock)


def check_coverage(design, chains):
    on_chain = {row["instance"] for rows in chains.values() for row in rows}
    off_chain = sorted(name for name, (master, _) in design.components.items() if SCAN_FLOP.match(master) and name not in on_chain)
    if off_chain:
        raise ViewError(f"{design.path}: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")


def write_order(arguments):
    lef = Lef(arguments.lef)
    tile_def = Def(arguments.tile_def)
    cluster_def = Def(arguments.cluster_def)
    width, height = check_tile_size(tile_def, arguments.tile_lef)
    placements = tile_placements(cluster_def, tile_def, width, height)
    check_pins(tile_def, TILE_CHAINS)
    check_pins(cluster_def, CHAIN_COUNT)

    first_top_chain = TILE_COUNT * TILE_CHAINS
    tile_chains = read_chains(arguments.tile_chains, range(TILE_CHAINS))
    top_chains = read_chains(arguments.cluster_chains, range(first_top_chain, CHAIN_COUNT))
    if len(tile_chains) * TILE_COUNT + len(top_chains) != CHAIN_COUNT:
        raise ViewError(f"{len(tile_chains) * TILE_COUNT + len(top_chains)} chains, expected {CHAIN_COUNT}")

    check_coverage(tile_def, tile_chains)
    check_coverage(cluster_def, top_chains)

    tile_tracer = Tracer(tile_def)
    cluster_tracer = Tracer(cluster_def)
    traced_tile = {}
    for bit, rows in tile_chains.items():
        cells, inversion = tile_tracer.chain(pin_terminal("scan_in", bit), rows, pin_terminal("scan_out", bit))
        check_lockups(bit, cells)
        traced_tile[bit] = (cells, inversion)

    output = []
    for tile in range(TILE_COUNT):
        instance = f"{TILE_PREFIX}{tile}"
        for bit in range(TILE_CHAINS):
            chain = tile * TILE_CHAINS + bit
            # Buffers in the top between the scan pins and the tile count towards the chain's inversion.
            found = cluster_tracer.path(pin_terminal("scan_in", chain), (instance, f"scan_in[{bit}]"))
            if found is None or found[1]:
                raise ViewError(f"{cluster_def.path}: chain {chain} does not start at scan_in[{chain}] into {instance} scan_in[{bit}]")
            head = found[0]
            found = cluster_tracer.path((instance, f"scan_out[{bit}]"), pin_terminal("scan_out", chain))
            if found is None or found[1]:
                raise ViewError(f"{cluster_def.path}: chain {chain} does not end at scan_out[{chain}] from {instance} scan_out[{bit}]")
            cells, inversion = traced_tile[bit]
            tail = found[0]
            output.extend(chain_rows(chain, cells, head, inversion ^ tail, tile_def, lef, placements[tile][0], f"{instance}/"))

    for chain, rows in sorted(top_chains.items()):
        cells, inversion = cluster_tracer.chain(pin_terminal("scan_in", chain), rows, pin_terminal("scan_out", chain))
        check_lockups(chain, cells)
        output.extend(chain_rows(chain, cells, 0, inversion, cluster_def, lef))

    header = [
        f"# Generated by scripts/write_chain_order.py from {arguments.cluster_def}, {arguments.cluster_chains}, "
        f"{arguments.tile_def} and {arguments.tile_chains}. Do not edit.",
        "# Positions count from the chain's scan_in pin and include lockup latches. Locations are cell centres in cluster um.",
        "# inverted is 1 where the cell's output (QN of a scan flop, Q of a lockup latch) carries the complement of the bit driven on scan_in.",
        "# unload_cycle is the shift clock after capture at which the flop's captured value is at scan_out, which shows it complemented where unload_inverted is 1.",
        "\t".join(OUTPUT_COLUMNS),
    ]
    temporary = arguments.output + ".partial"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(temporary, "w") as stream:
        stream.write("\n".join(header) + "\n")
        for row in output:
            stream.write("\t".join(row) + "\n")
    os.replace(temporary, arguments.output)

    latches = sum(1 for row in output if row[8] == "-")
    lengths = collections.Counter(int(row[0]) for row in output if row[8] != "-")
    print(f"chain order: {len(lengths)} chains, {sum(lengths.values())} scan flops, {latches} lockup latches, "
          f"longest {max(lengths.values())}, shortest {min(lengths.values())}: {arguments.output}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--cluster-chains", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF views, for cell sizes")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args(argv)
    try:
        write_order(arguments)
    except ViewError as error:
        print(f"write_chain_order: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
