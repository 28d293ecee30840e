#!/usr/bin/env python3
"""Write the load pattern of the scan capture simulation, and what its bench records of the state that scan can't load."""

import argparse
import csv
import random
import re
import sys

COLUMNS = ["chain", "position", "instance", "cell", "x_um", "y_um", "inverted", "clock", "unload_cycle",
           "unload_inverted"]
CHAINS = 36
PASS_BITS = 576
PASS_STAGES = ["west", "middle", "east"]
PASS_FLOP = re.compile(r"^u_pass\.u_stage_(west|middle|east)\.(?:data_out\\\[(\d+)\\\]|(valid_out))\$_DFF_P_$")

# Only clk_core is pulsed for the capture, so every flop on another clock must unload what it was loaded with.
CAPTURE_CLOCK = "clk_core"

# state cells of the netlists
CELL_LINE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
FLOP_CELL = re.compile(r"^(SDFHx\d|DFFHQNx\d|DFFASRHQNx\d)_ASAP7_75t_(R|L|SL)$")
LATCH_CELL = re.compile(r"^(DLL|DHL)x\d_ASAP7_75t_(R|L|SL)$")
OTHER_STATE_CELL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
SRAM_CELLS = {"fakeram_256x128": ("rd_out", 256), "fakeregfile_128x64": ("rdata_out", 128)}
TILE_CELL = "ge_tile"


class SetupError(Exception):
    pass


def read_chain_order(path):
    chains = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise SetupError(f"{path}: {error.strerror}")
    with handle:
        rows = csv.reader((line for line in handle if not line.startswith("#")), delimiter="\t")
        header = next(rows, None)
        if header != COLUMNS:
            raise SetupError(f"{path}: header is {header}, expected {COLUMNS}")
        for line_number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise SetupError(f"{path}: row {line_number} has {len(row)} fields")
            record = dict(zip(COLUMNS, row))
            # lockup latches hold no captured bit
            if record["unload_cycle"] == "-":
                continue
            try:
                chain = int(record["chain"])
                position = int(record["position"])
                inverted = int(record["inverted"])
                unload_cycle = int(record["unload_cycle"])
                unload_inverted = int(record["unload_inverted"])
            except ValueError:
                raise SetupError(f"{path}: row {line_number} has a field that is not a number")
            chains.setdefault(chain, []).append((position, record["instance"], record["clock"], inverted,
                                                 unload_cycle, unload_inverted))
    if sorted(chains) != list(range(CHAINS)):
        raise SetupError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, flops in chains.items():
        flops.sort()
        for index, flop in enumerate(flops):
            if flop[4] != len(flops) - 1 - index:
                raise SetupError(f"{path}: chain {chain} flop {flop[1]} unloads at cycle {flop[4]}, "
                                 f"its place in the chain gives {len(flops) - 1 - index}")
    return chains


# Bit v applied before shift edge n of the load ends in flop f (counted from scan_in) after n = load_cycles - f.
# The flop then holds v where its output is inverted from scan_in, and the complement of v where it is not.
def load_states(chains, load_bits, load_cycles):
    states = {}
    for chain, flops in chains.items():
        for index, (_, instance, _, inverted, _, _) in enumerate(flops):
            states[instance] = load_bits[chain][load_cycles - index] ^ (1 - inverted)
    return states


def plain_name(name):
    """Instance name without escapes, as both the netlist and the chain order spell it."""
    return name.replace("\\", "")


def verilog_path(name):
    """Hierarchical path below the bench's dut of an instance named u_tile_N/NAME or NAME."""
    parts = plain_name(name).split("/")
    return ".".join(["dut"] + parts[:-1] + [f"\\{parts[-1]} "])


def netlist_cells(path):
    cells = []
    try:
        handle = open(path)
    except OSError as error:
        raise SetupError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            match = CELL_LINE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.append((match.group(1), plain_name(match.group(2))))
    if not cells:
        raise SetupError(f"{path}: no cells")
    return cells


# Flops, latches and SRAMs of the cluster netlist with its tiles, by instance name. A state cell of a kind that the
# reference can't load is refused.
def state_cells(tile_netlist, cluster_netlist):
    tile_cells = netlist_cells(tile_netlist)
    cluster_cells = netlist_cells(cluster_netlist)
    tiles = [name for cell, name in cluster_cells if cell == TILE_CELL]
    if not tiles:
        raise SetupError(f"{cluster_netlist}: no instance of {TILE_CELL}")
    flops, latches, srams = {}, {}, {}
    placed = [(cell, name) for cell, name in cluster_cells] + \
        [(cell, f"{tile}/{name}") for tile in tiles for cell, name in tile_cells]
    for cell, name in placed:
        if FLOP_CELL.match(cell):
            flops[name] = cell
        elif LATCH_CELL.match(cell):
            latches[name] = cell
        elif cell in SRAM_CELLS:
            srams[name] = cell
        elif OTHER_STATE_CELL.match(cell):
            raise SetupError(f"{name} is a {cell}, which the capture reference does not model")
    return flops, latches, srams


# The bench records what scan doesn't load before it pulses the capture clock: every flop off the chains, and each
# SRAM's read data and words. The reference takes them from that record.
def record_task(chains, flops, latches, srams):
    scanned = {plain_name(instance) for chain_flops in chains.values() for _, instance, _, _, _, _ in chain_flops}
    missing = sorted(scanned - set(flops))
    if missing:
        raise SetupError(f"{len(missing)} flops of the chain order are not in the netlist, first {missing[0]}")
    lines = ["task automatic record_unscanned(input int fd);"]
    for name in sorted(set(flops) - scanned):
        lines.append(f'  $fwrite(fd, "flop %s %b\\n", "{name}", ~{verilog_path(name)}.QN);')
    for name, cell in sorted(srams.items()):
        read_port, words = SRAM_CELLS[cell]
        path = verilog_path(name)
        lines.append(f'  $fwrite(fd, "read %s %b\\n", "{name}", {path}.{read_port});')
        lines.append(f"  for (int word = 0; word < {words}; word++) begin")
        lines.append(f'    $fwrite(fd, "word %s %0d %b\\n", "{name}", word, {path}.mem[word]);')
        lines.append("  end")
    lines.append("endtask")
    return "\n".join(lines) + "\n", len(set(flops) - scanned), len(latches)


def pass_flops(chains):
    found = {}
    for flops in chains.values():
        for _, instance, _, _, _, _ in flops:
            match = PASS_FLOP.match(instance)
            if match:
                stage, index, valid = match.groups()
                found[(stage, PASS_BITS if valid else int(index))] = instance
    missing = [key for key in ((stage, bit) for stage in PASS_STAGES for bit in range(PASS_BITS + 1))
               if key not in found]
    if missing:
        raise SetupError(f"{len(missing)} pass-through flops are on no chain, first {missing[0]}")
    return found


# Captured state of every flop whose next state the RTL gives without its inputs from other logic: the three
# pass-through stages shift by one (the west stage takes the pass_in pins, bit 576 being valid), and flops on a clock
# that is not pulsed keep their state. The reference must agree with these before its other values are trusted.
def capture_states(chains, loaded, pass_in):
    flops = pass_flops(chains)
    captured = {}
    for chain_flops in chains.values():
        for _, instance, clock, _, _, _ in chain_flops:
            if clock != CAPTURE_CLOCK:
                captured[instance] = loaded[instance]
    for bit in range(PASS_BITS + 1):
        captured[flops[("west", bit)]] = pass_in[bit]
        captured[flops[("middle", bit)]] = loaded[flops[("west", bit)]]
        captured[flops[("east", bit)]] = loaded[flops[("middle", bit)]]
    east_loaded = [loaded[flops[("east", bit)]] for bit in range(PASS_BITS + 1)]
    east_captured = [captured[flops[("east", bit)]] for bit in range(PASS_BITS + 1)]
    return captured, east_loaded, east_captured


def vector(bits):
    """Hex literal of a list of bits, bit 0 first."""
    value = sum(bit << index for index, bit in enumerate(bits))
    return f"{len(bits)}'h{value:x}"


def write_include(path, source, seed, load_cycles, load_bits, pass_in, east_loaded, east_captured, record):
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_capture_setup.py from {source} with seed {seed}\n")
        handle.write(f"localparam int CHAIN_COUNT = {CHAINS};\n")
        handle.write(f"localparam int LOAD_CYCLES = {load_cycles};\n")
        rows = ",\n  ".join(vector(bits) for bits in load_bits)
        handle.write(f"localparam logic [LOAD_CYCLES-1:0] LOAD_BITS [CHAIN_COUNT] = '{{\n  {rows}}};\n")
        handle.write(f"localparam logic [{PASS_BITS}:0] PASS_IN = {vector(pass_in)};\n")
        handle.write(f"localparam logic [{PASS_BITS}:0] PASS_OUT_LOADED = {vector(east_loaded)};\n")
        handle.write(f"localparam logic [{PASS_BITS}:0] PASS_OUT_CAPTURED = {vector(east_captured)};\n")
        handle.write(record)


def write_load(path, seed, loaded, captured, pass_in):
    with open(path, "w") as handle:
        handle.write(f"# scan capture load of seed {seed}: the state of every scan flop, the bit it took from D\n")
        handle.write(f"pass_in\t{''.join(str(bit) for bit in reversed(pass_in))}\n")
        for instance in sorted(loaded):
            handle.write(f"flop\t{plain_name(instance)}\t{loaded[instance]}\n")
        for instance in sorted(captured):
            handle.write(f"known\t{plain_name(instance)}\t{captured[instance]}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chain-order", required=True, help="chain order view (ge_cluster.chain_order.tsv)")
    parser.add_argument("--tile-netlist", required=True, help="tile netlist that the bench simulates")
    parser.add_argument("--cluster-netlist", required=True, help="cluster netlist that the bench simulates")
    parser.add_argument("--seed", type=int, default=1, help="seed of the load pattern")
    parser.add_argument("--output", required=True, help="SystemVerilog include to write")
    parser.add_argument("--load-output", required=True, help="table of the loaded state, for the reference")
    arguments = parser.parse_args()

    try:
        chains = read_chain_order(arguments.chain_order)
        flops, latches, srams = state_cells(arguments.tile_netlist, arguments.cluster_netlist)
        record, unscanned, latch_count = record_task(chains, flops, latches, srams)
        load_cycles = max(len(flops) for flops in chains.values())
        generator = random.Random(arguments.seed)

        # LOAD_BITS[c][n - 1] is driven on scan_in[c] before shift edge n
        load_bits = [[generator.getrandbits(1) for _ in range(load_cycles + 1)] for _ in range(CHAINS)]
        pass_in = [generator.getrandbits(1) for _ in range(PASS_BITS + 1)]
        loaded = load_states(chains, load_bits, load_cycles)
        captured, east_loaded, east_captured = capture_states(chains, loaded, pass_in)
    except SetupError as error:
        sys.exit(f"scan_capture_setup: {error}")

    write_include(arguments.output, arguments.chain_order, arguments.seed, load_cycles,
                  [bits[1:] for bits in load_bits], pass_in, east_loaded, east_captured, record)
    write_load(arguments.load_output, arguments.seed, loaded, captured, pass_in)
    print(f"scan capture: {len(loaded)} scan flops, {unscanned} flops off the chains, {len(srams)} SRAMs and "
          f"{latch_count} latches in the netlist, {load_cycles} load cycles, {len(captured)} captured values "
          f"known from the load alone")


if __name__ == "__main__":
    main()
