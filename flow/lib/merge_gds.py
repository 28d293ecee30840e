#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and blocks merged in, using KLayout."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the design")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks, read in this order")
    parser.add_argument("--allow-empty", nargs="*", default=[], metavar="PATTERN",
                        help="cells that may stay without a layout (glob)")
    parser.add_argument("--pins-as-metal", nargs="*", default=[], metavar="PATTERN",
                        help="cells whose pin shapes are copied onto the drawn metal of their layer (glob)")
    parser.add_argument("--require-layers", nargs="*", default=[], metavar="LAYER/DATATYPE",
                        help="layers that must hold shapes in the result, such as the via layers of a routed design")
    parser.add_argument("--output", required=True, help="GDS file to write")
    return parser.parse_args()


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The reader takes LEF paths relative to the DEF's folder, where the
    # technology file's own LEF is not found and the vias are lost without
    # an error, so every LEF is given by its full path.
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False

    # Cells are left as empty ghosts, to be filled from their own layouts.
    config.macro_resolution_mode = 2

    # The options hand out copies, so the changed set is put back.
    pin_datatype = config.pins_datatype
    outline_layer = config.cell_outline_layer
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout, pin_datatype, outline_layer


def merge_layouts(layout, files):
    # A ghost cell always takes the layout read for it. Cells that already have
    # one keep it, so the standard cells inside a block's GDS are not doubled.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in files:
        layout.read(path, options)


def empty_cells(layout, top):
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            empty.append(cell.name)
    return sorted(empty)


def copy_pins_to_metal(layout, patterns, pin_datatype):
    copied = 0
    for cell in layout.each_cell():
        if not matches(cell.name, patterns):
            continue
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.datatype != pin_datatype:
                continue
            metal = layout.layer(info.layer, 0)
            for shape in cell.shapes(layer_index).each():
                cell.shapes(metal).insert(shape)
                copied += 1
    return copied


def instances_outside_die(layout, top, outline_layer):
    """A macro that the LEF files lack is read with no size, and an instance of it
    that is mirrored then lands outside the die."""
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).name == outline_layer]
    die = db.Region()
    for index in indexes:
        die.insert(top.shapes(index))
    if die.is_empty():
        return None
    box = die.bbox()
    outside = set()
    for instance in top.each_inst():
        bounds = instance.bbox()
        # A cell that may stay empty has no extent to judge.
        if bounds.empty():
            continue
        if not (box.contains(bounds.p1) and box.contains(bounds.p2)):
            outside.add(instance.cell.name)
    return sorted(outside)


def layer_has_shapes(layout, top, spec):
    layer, datatype = (int(part) for part in spec.split("/"))
    index = layout.find_layer(layer, datatype)
    return index is not None and not top.begin_shapes_rec(index).at_end()


def main():
    arguments = parse_arguments()
    layout, pin_datatype, outline_layer = read_def(arguments)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"error: {arguments.def_file} gives no single top cell")
    print(f"read {arguments.def_file}: top cell {top.name}, {top.child_instances()} instances")

    merge_layouts(layout, arguments.gds)

    failed = False
    missing = empty_cells(layout, top)
    allowed = [name for name in missing if matches(name, arguments.allow_empty)]
    refused = [name for name in missing if name not in allowed]
    for name in allowed:
        print(f"empty by permission: {name}")
    for name in refused:
        print(f"error: no layout for cell {name}")
        failed = True

    if arguments.pins_as_metal:
        copied = copy_pins_to_metal(layout, arguments.pins_as_metal, pin_datatype)
        if copied == 0:
            print(f"error: no pin shapes in cells {arguments.pins_as_metal}")
            failed = True
        print(f"pin shapes copied to metal: {copied}")

    outside = instances_outside_die(layout, top, outline_layer)
    if outside is None:
        print(f"error: no die area on layer {outline_layer}")
        failed = True
    elif outside:
        print(f"error: instances outside the die, of cells {' '.join(outside[:10])}; is a LEF missing?")
        failed = True

    for spec in arguments.require_layers:
        if not layer_has_shapes(layout, top, spec):
            print(f"error: no shape on layer {spec}")
            failed = True

    if failed:
        sys.exit(1)

    top.write(arguments.output)
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
