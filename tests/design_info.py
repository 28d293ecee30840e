#!/usr/bin/env python3
"""Print one field of a design description, one entry a line, for the Makefile."""
import json
import sys

FIELDS = {
    "top": lambda design: [design["top"]],
    "files": lambda design: design["files"],
    "inc": lambda design: design.get("inc") or [],
    "bench-top": lambda design: [design["bench"]["top"]],
    "bench-files": lambda design: design["bench"]["files"],
    "bench-inc": lambda design: design["bench"].get("inc") or [],
    "plusargs": lambda design: design["bench"]["plusargs"],
    "period": lambda design: [str(design["clocks"][0]["period_ns"])],
}


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in FIELDS:
        sys.exit(f"usage: design_info.py designs/NAME.json {{{','.join(FIELDS)}}}")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    for entry in FIELDS[sys.argv[2]](design):
        print(entry)


if __name__ == "__main__":
    main()
