#!/usr/bin/env python3
"""Deliberate test bug: delete the parasitics of one net from a built SPEF, for the sign-off's planted faults."""

import argparse
import os
import sys


# Net names change with every layout, so a fault that must outlive a relayout
# takes the first net section whose connections hold an output and an input.
def first_loaded_net(spef):
    names = {}
    section = None
    directions = set()
    with open(spef) as source:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words[:1] == ["*D_NET"] and len(words) >= 2:
                section = words[1]
                directions = set()
            elif words[:1] == ["*I"] and len(words) >= 3 and section is not None:
                directions.add(words[2])
            elif words[:1] == ["*P"] and len(words) >= 3 and section is not None:
                directions.add({"I": "O", "O": "I"}.get(words[2], words[2]))
            elif words[:1] == ["*END"] and section is not None:
                if {"I", "O"} <= directions:
                    return names.get(section, section)
                section = None
    sys.exit(f"drop_spef_net: no net with a driver and a load in {spef}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="SPEF to change in place")
    parser.add_argument("--net", required=True,
                        help="net name as the SPEF's name map writes it, or 'first' for the first net with a driver and a load")
    arguments = parser.parse_args()
    if arguments.net == "first":
        arguments.net = first_loaded_net(arguments.spef)

    # The name map comes before the first net, so the net's index is known when its section starts.
    wanted = {arguments.net}
    dropped = 0
    skipping = False
    temporary = arguments.spef + ".dropping"
    with open(arguments.spef) as source, open(temporary, "w") as output:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[1] == arguments.net:
                wanted.add(words[0])
            if words[:1] == ["*D_NET"] and len(words) >= 2 and words[1] in wanted:
                skipping = True
                dropped += 1
            if not skipping:
                output.write(line)
            elif words[:1] == ["*END"]:
                skipping = False
    if dropped != 1:
        os.remove(temporary)
        sys.exit(f"drop_spef_net: {dropped} parasitic sections of net {arguments.net} in {arguments.spef}")
    os.replace(temporary, arguments.spef)
    print(f"drop_spef_net: parasitics of {arguments.net} deleted from {arguments.spef}")


if __name__ == "__main__":
    main()
