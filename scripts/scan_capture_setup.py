#!/usr/bin/env python3
"""Write the load pattern and expected unload of the scan capture simulation as a SystemVerilog include."""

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
# that is not pulsed keep their state. Every other flop is unknown here.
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


def write_include(path, source, seed, load_cycles, load_bits, unload_value, unload_care, pass_in, east_loaded,
                  east_captured):
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_capture_setup.py from {source} with seed {seed}\n")
        handle.write(f"localparam int CHAIN_COUNT = {CHAINS};\n")
        handle.write(f"localparam int LOAD_CYCLES = {load_cycles};\n")
        for name, table in [("LOAD_BITS", load_bits), ("UNLOAD_VALUE", unload_value), ("UNLOAD_CARE", unload_care)]:
            rows = ",\n  ".join(vector(bits) for bits in table)
            handle.write(f"localparam logic [LOAD_CYCLES-1:0] {name} [CHAIN_COUNT] = '{{\n  {rows}}};\n")
        handle.write(f"localparam logic [{PASS_BITS}:0] PASS_IN = {vector(pass_in)};\n")
        handle.write(f"localparam logic [{PASS_BITS}:0] PASS_OUT_LOADED = {vector(east_loaded)};\n")
        handle.write(f"localparam logic [{PASS_BITS}:0] PASS_OUT_CAPTURED = {vector(east_captured)};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chain-order", required=True, help="chain order view (ge_cluster.chain_order.tsv)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the load pattern")
    parser.add_argument("--output", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()

    try:
        chains = read_chain_order(arguments.chain_order)
        load_cycles = max(len(flops) for flops in chains.values())
        generator = random.Random(arguments.seed)

        # LOAD_BITS[c][n - 1] is driven on scan_in[c] before shift edge n
        load_bits = [[generator.getrandbits(1) for _ in range(load_cycles + 1)] for _ in range(CHAINS)]
        pass_in = [generator.getrandbits(1) for _ in range(PASS_BITS + 1)]
        loaded = load_states(chains, load_bits, load_cycles)
        captured, east_loaded, east_captured = capture_states(chains, loaded, pass_in)
    except SetupError as error:
        sys.exit(f"scan_capture_setup: {error}")

    # UNLOAD_VALUE[c][k] is expected on scan_out[c] after k shift edges of the unload
    unload_value = [[0] * load_cycles for _ in range(CHAINS)]
    unload_care = [[0] * load_cycles for _ in range(CHAINS)]
    for chain, flops in chains.items():
        for _, instance, _, _, unload_cycle, unload_inverted in flops:
            if instance in captured:
                unload_value[chain][unload_cycle] = captured[instance] ^ unload_inverted
                unload_care[chain][unload_cycle] = 1

    write_include(arguments.output, arguments.chain_order, arguments.seed, load_cycles,
                  [bits[1:] for bits in load_bits], unload_value, unload_care, pass_in, east_loaded, east_captured)
    compared = sum(sum(care) for care in unload_care)
    flops = sum(len(chain_flops) for chain_flops in chains.values())
    print(f"scan capture: {flops} scan flops, {compared} with a known captured value, {load_cycles} load cycles")


if __name__ == "__main__":
    main()
