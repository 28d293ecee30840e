#!/usr/bin/env python3
"""Copy a structural netlist from stdin to stdout with the named outputs of one module made into wires."""
import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: remove_ports.py MODULE [PORT ...] < netlist.v > copy.v")
    module, ports = sys.argv[1], set(sys.argv[2:])
    text = sys.stdin.read()
    if not ports:
        sys.stdout.write(text)
        return

    header = re.search(r"\bmodule\s+\\?" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports.py: module {module} not found")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports.py: {module} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)

    # Each removed output keeps its net as a wire, so the logic that drives it stays legal.
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports.py: no output declaration of {port} in {module}")

    sys.stdout.write(text[:header.start(1)] + kept + text[header.end(1):header.end()] + body + text[end:])


if __name__ == "__main__":
    main()
