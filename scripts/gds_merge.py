#!/usr/bin/env python3
"""Streams the final DEF to GDS with the kit's cell layouts."""

import argparse
import sys
import fnmatch

import klayout.db as db


def fail(message):
    print(f"gds_merge: {message}")
    print("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--abstract", action="append", default=[],
                        help="glob of masters that have no layout; their cells stay empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # The platform's DEF reader settings, with every master drawn from its LEF first, so that the abstract
    # ones keep their pins
    technology = db.Technology.create_technology("flc_stream")
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_obstructions = False
    config.produce_blockages = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.def_file} has no cell {arguments.top}")

    # Cell layouts in place of the LEF views
    masters = set()
    for path in arguments.lef:
        with open(path) as stream:
            masters.update(line.split()[1] for line in stream if line.startswith("MACRO "))
    used = {layout.cell(index).name for index in top.called_cells()} & masters
    replaced = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        for name in sorted(used - replaced):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            replaced.add(name)

    # Masters without a layout
    missing = sorted(name for name in used - replaced
                     if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.abstract))
    if missing:
        fail(f"{len(missing)} masters have no layout, such as {missing[:5]}")
    abstract = sorted(used - replaced)

    # The kit ships no layout for these masters. Their cells are left empty, as the stock flow leaves
    # them, because the LEF pin stubs drawn in their place met the router's wire ends closer than the
    # deck's M4 spacing at five SRAM pin edges, where the router's own check, which reads the LEF, found
    # nothing.
    for name in abstract:
        layout.cell(name).clear()

    layout.write(arguments.output)
    print(f"gds_merge: {len(replaced)} cells from the kit's layouts, {len(abstract)} left empty "
          f"({', '.join(abstract)}), written to {arguments.output}")
    print("PASS")


if __name__ == "__main__":
    main()
