#!/usr/bin/env python3
"""Power of the spare cells, by kind and by group, from sign-off's per-instance power table."""

import argparse
import csv
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWERS = COLUMNS[2:]
SPARE = re.compile(r"spare_(\w+)_([A-Za-z0-9]+)_(\d+)")
KINDS = ("flops", "clock gate", "gates", "tie cells")


class TableError(Exception):
    pass


def kind_of(cell):
    if cell.startswith("SDFH"):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith("TIELO"):
        return "tie cells"
    return "gates"


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise TableError(f"{path}: empty file")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise TableError(f"{path}: no column {', '.join(missing)}")
        index = {name: header.index(name) for name in COLUMNS}

        rows = []
        for fields in reader:
            line = reader.line_num
            if len(fields) != len(header):
                raise TableError(f"{path}:{line}: {len(fields)} fields, header has {len(header)}")
            try:
                values = [float(fields[index[name]]) for name in POWERS]
            except ValueError:
                raise TableError(f"{path}:{line}: power is not a number") from None
            if not all(math.isfinite(value) for value in values):
                raise TableError(f"{path}:{line}: power is not finite")
            rows.append((fields[index["instance"]], fields[index["cell"]], values))
    if not rows:
        raise TableError(f"{path}: no instance")
    return rows


def figure(value, width):
    # Tie cells leak a few pW, which must not read as nothing.
    if value != 0 and abs(value) < 0.0005:
        return f"{'<0.001':>{width}}"
    return f"{value:{width}.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instances.tsv of sign-off's power check")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
    except (OSError, TableError) as error:
        sys.exit(f"spare_power: {error}")

    level = [sum(values[i] for _, _, values in rows) for i in range(len(POWERS))]
    by_kind = {}
    by_group = {}
    for instance, cell, values in rows:
        if not instance.startswith("spare_"):
            continue
        match = SPARE.fullmatch(instance)
        if not match or not cell.startswith(match.group(2) + "_"):
            sys.exit(f"spare_power: {args.table}: spare {instance} of cell {cell} does not follow "
                     "spare_<group>_<kind>_<n>")
        for key, totals in ((kind_of(cell), by_kind), (match.group(1), by_group)):
            entry = totals.setdefault(key, [0] + [0.0] * len(POWERS))
            entry[0] += 1
            for i, value in enumerate(values):
                entry[i + 1] += value
    if not by_kind:
        sys.exit(f"spare_power: {args.table}: no spare cell")
    if level[-1] <= 0:
        sys.exit(f"spare_power: {args.table}: the level draws no power")

    # table in uW
    spares = [sum(entry[i] for entry in by_kind.values()) for i in range(len(POWERS) + 1)]
    print(f"{'':<16}{'count':>8}{'internal':>12}{'switching':>12}{'leakage':>12}{'total':>12}{'share':>9}")
    lines = [("by kind", None)] + [(kind, by_kind[kind]) for kind in KINDS if kind in by_kind]
    lines += [("by group", None)] + sorted(by_group.items())
    lines += [("", None), ("spare cells", spares), ("all instances", [len(rows)] + level)]
    for name, entry in lines:
        if entry is None:
            print(name)
            continue
        powers = "".join(figure(value * 1e6, 12) for value in entry[1:])
        share = figure(100 * entry[-1] / level[-1], 8)
        print(f"  {name:<14}{entry[0]:>8}{powers}{share}%")


if __name__ == "__main__":
    main()
