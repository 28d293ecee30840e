#!/usr/bin/env python3
"""Deliberate test bug: reconnect one pin of one cell in a built netlist, for the sign-off's planted faults."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to change in place")
    parser.add_argument("--instance", required=True,
                        help="instance name without the escape backslash, or the register name before its '$' suffix")
    parser.add_argument("--pin", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--value", choices=["0", "1"], help="tie the pin to a constant")
    target.add_argument("--own-pin", help="connect the pin to the net on another pin of the same cell")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.readlines()

    # An instance line is "CELL \\name (" or "CELL name (", and its connections run to the line ending in ");".
    # A name with a '*' stands for every instance that it matches, so that a fault
    # on a whole register stage is seen whatever pattern the chains load.
    if "*" in arguments.instance:
        name = ".*".join(re.escape(part) for part in arguments.instance.split("*"))
    else:
        name = re.escape(arguments.instance)
    start_pattern = re.compile(rf"^\s*\S+\s+\\?{name}(\$\S*)?\s+\(")
    starts = [number for number, line in enumerate(lines) if start_pattern.match(line)]
    if len(starts) == 0 or (len(starts) > 1 and "*" not in arguments.instance):
        sys.exit(f"rewire_pin: {len(starts)} instances named {arguments.instance} in {arguments.netlist}")

    for start in starts:
        end = start
        while not lines[end].rstrip().endswith(");"):
            end += 1

        def connection(pin):
            pattern = re.compile(rf"\.{re.escape(pin)}\(([^()]*)\)")
            found = [(number, match) for number in range(start, end + 1)
                     for match in [pattern.search(lines[number])] if match]
            if len(found) != 1:
                sys.exit(f"rewire_pin: {lines[start].split()[1]} has {len(found)} connections of pin {pin}")
            return found[0]

        number, match = connection(arguments.pin)
        net = f"1'b{arguments.value}" if arguments.value else connection(arguments.own_pin)[1].group(1)
        lines[number] = lines[number][:match.start(1)] + net + lines[number][match.end(1):]
    with open(arguments.netlist, "w") as handle:
        handle.writelines(lines)
    print(f"rewire_pin: {len(starts)} instances of {arguments.instance}, pin {arguments.pin} now on {net}")


if __name__ == "__main__":
    main()
