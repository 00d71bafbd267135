#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or a Verilog netlist.

Cells are the ASAP7 standard cells by their flavour suffix (_L, _R, _SL).
Fill, decap and tap cells carry no logic and are not counted; macros and
hardened partitions are not standard cells. Exits 1 over the limit, and 2
on a file that holds no standard cell.
"""

import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return []
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def netlist_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a .def or a Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    with open(args.layout) as handle:
        text = handle.read()
    masters = def_masters(text) if args.layout.endswith(".def") else netlist_masters(text)

    flavours = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL  no standard cells in {args.layout}")
        return 2

    share = 100.0 * flavours["SL"] / cells
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"{verdict}  SLVT {flavours['SL']} of {cells} cells, {share:.1f}% (limit {args.limit:g}%); "
          f"LVT {flavours['L']}, RVT {flavours['R']}; {args.layout}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
