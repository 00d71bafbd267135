#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cell layouts in place of the LEF abstracts."""

import argparse
import re
import sys

import klayout.db as kdb


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the cell libraries")
    parser.add_argument("--allow-empty", default="^$", help="macros that may have no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map, LEF files named here
    # The technology's own LEF paths count from the DEF's folder, so they
    # are replaced, or the vias would be lost with only a warning.
    technology = kdb.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.paths_relative_to_cwd = True
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = kdb.Layout()
    for path in args.cells:
        library.read(path)

    # Cell layouts in place of the abstracts
    # Each instance keeps its cell; only the cell's content is replaced.
    macros = lef_macros(args.lef)
    allow_empty = re.compile(args.allow_empty)
    replaced = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is None:
            if allow_empty.search(cell.name):
                cell.clear()
                empty.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    if missing:
        print(f"gds: {len(missing)} cells without a layout, first {missing[0]}", file=sys.stderr)
        return 1
    if replaced == 0:
        print("gds: no cell layout was found", file=sys.stderr)
        return 1

    layout.write(args.output)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds: {args.output}, top {top.name}, {instances} instances, {replaced} cell layouts, empty: {' '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
