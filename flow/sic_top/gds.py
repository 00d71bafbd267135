#!/usr/bin/env python3
"""Stream sic_top to GDS from its final DEF, with the cells' and the partition's layouts.

The DEF is read with the platform's layer map, the standard cells get the
kit's GDS, and the partition gets its own GDS: its standard cells are the
top's, and every other cell of it (vias, SRAMs) is renamed under the
partition's name so that it cannot take the place of a top cell. Every
cell stays an instance.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells")
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "GDS"))
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # LEF paths would count from the DEF's folder.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    macros = macro_names(args.lef[1:])
    blocks = dict(args.block)

    # Standard cells
    library = {}
    sources = []
    for path in args.cell_gds:
        source = db.Layout()
        source.read(path)
        sources.append(source)
        for cell in source.each_cell():
            library.setdefault(cell.name, cell)
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name not in macros or cell.name in blocks:
            continue
        if cell.name in library:
            cell.clear()
            cell.copy_tree(library[cell.name])
        elif not re.search(args.allow_empty, cell.name):
            missing.append(cell.name)

    # Partitions
    for name, path in blocks.items():
        target = layout.cell(name)
        if target is None:
            sys.exit("gds: the DEF places no %s" % name)
        source = db.Layout()
        source.read(path)
        imported = {}

        def import_cell(cell, into=None):
            if into is None:
                if cell.name in library and layout.cell(cell.name) is not None:
                    return layout.cell(cell.name).cell_index()
                if cell.cell_index() in imported:
                    return imported[cell.cell_index()]
                into = layout.create_cell("%s_%s" % (name, cell.name))
                imported[cell.cell_index()] = into.cell_index()
            for index in source.layer_indexes():
                into.shapes(layout.layer(source.get_info(index))).insert(cell.shapes(index))
            for instance in cell.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = import_cell(source.cell(instance.cell_index))
                into.insert(array)
            return into.cell_index()

        target.clear()
        import_cell(source.top_cell(), target)
        print("gds: %s from %s, %d cells of its own" % (name, path, len(imported)))

    if missing:
        sys.exit("gds: no layout for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))
    names = [cell.name for cell in layout.each_cell()]
    if len(names) != len(set(names)):
        sys.exit("gds: cell names repeat after the merge")
    layout.write(args.out)
    print("gds: wrote %s, %d cells, top %s" % (args.out, len(names), top.name))


if __name__ == "__main__":
    main()
