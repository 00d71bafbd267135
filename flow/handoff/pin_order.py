#!/usr/bin/env python3
"""Pin order of a placed block, read from its DEF."""

import argparse
import os
import re
import sys

EDGES = ("west", "north", "east", "south")


def read_pins(path):
    units = None
    die = None
    pins = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS"):
                break
        else:
            sys.exit(f"{path}: no PINS section")
        if units is None or die is None:
            sys.exit(f"{path}: no UNITS or DIEAREA ahead of the pins")

        pin = None
        for line in lines:
            if line.startswith("END PINS"):
                break
            head = re.match(r"\s*- (\S+) .*\+ DIRECTION (\w+)(?: .*\+ USE (\w+))?", line)
            if head:
                pin = {"name": head[1], "direction": head[2].lower(), "use": (head[3] or "SIGNAL").upper(),
                       "layer": None, "at": None}
                pins.append(pin)
                continue
            if pin is None:
                continue
            layer = re.search(r"\+ LAYER (\S+)", line)
            if layer and pin["layer"] is None:
                pin["layer"] = layer[1]
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
            if placed:
                pin["at"] = (int(placed[1]), int(placed[2]))
        else:
            sys.exit(f"{path}: PINS section has no end")
    return units, die, pins


def edge_of(at, die):
    x, y = at
    gaps = (x - die[0], die[3] - y, die[2] - x, y - die[1])
    return EDGES[gaps.index(min(gaps))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    unplaced = [pin["name"] for pin in signals if pin["at"] is None or pin["layer"] is None]
    if not signals or unplaced:
        sys.exit(f"{args.def_file}: {len(signals)} signal pins, unplaced: {' '.join(unplaced[:5])}")

    # West and east edges run south to north, north and south edges west to east.
    rows = []
    for pin in signals:
        edge = edge_of(pin["at"], die)
        x, y = (value / units for value in pin["at"])
        along = y if edge in ("west", "east") else x
        rows.append((EDGES.index(edge), along, pin["name"], edge, pin["direction"], pin["layer"], x, y))
    rows.sort()

    with open(args.output, "w") as out:
        out.write(f"# Pin order from {os.path.basename(args.def_file)}, written by flow/handoff/pin_order.py\n")
        out.write(f"# die {die[2] / units:.3f} x {die[3] / units:.3f} um; positions in um from the die's lower left corner\n")
        out.write(f"# {'edge':<6} {'along':>10} {'pin':<24} {'direction':<9} {'layer':<5} {'x':>10} {'y':>10}\n")
        for _, along, name, edge, direction, layer, x, y in rows:
            out.write(f"{edge:<8} {along:>10.3f} {name:<24} {direction:<9} {layer:<5} {x:>10.3f} {y:>10.3f}\n")
    print(f"{args.output}: {len(rows)} signal pins, " +
          ", ".join(f"{edge} {sum(row[3] == edge for row in rows)}" for edge in EDGES))


if __name__ == "__main__":
    main()
