#!/usr/bin/env python3
"""Channels between the partitions of sic_top, from its DEF.

Partitions are the instances of the given block. Two of them are neighbours
when they share a stretch of height and no other partition stands between
them; the channel is the gap between their edges. Every channel must be at
most the limit, and no two partitions may overlap. Exits 1 if a check fails
or anything can't be read.
"""

import argparse
import re
import sys

LIMIT_UM = 12.0


class Fault(Exception):
    pass


def block_size(lef_path, block):
    with open(lef_path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO\s+%s\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;" % re.escape(block), text, re.S | re.M)
    if not match:
        raise Fault("%s has no SIZE for MACRO %s" % (lef_path, block))
    return float(match.group(1)), float(match.group(2))


def placed_blocks(def_path, block, size):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Fault("%s has no UNITS or COMPONENTS" % def_path)
    units = int(units.group(1))
    boxes = {}
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-" or tokens[2] != block:
            continue
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            raise Fault("%s is not placed" % tokens[1])
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        width, height = size
        if match.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[tokens[1]] = (x, y, x + width, y + height)
    return boxes


def channels(boxes):
    """(left, right, gap) for every pair of neighbours side by side."""
    found = []
    names = sorted(boxes, key=lambda name: boxes[name][0])
    for index, left in enumerate(names):
        lx0, ly0, lx1, ly1 = boxes[left]
        for right in names[index + 1:]:
            rx0, ry0, rx1, ry1 = boxes[right]
            if min(ly1, ry1) <= max(ly0, ry0):
                continue
            between = [
                other for other in names
                if other not in (left, right)
                and lx1 <= boxes[other][0] and boxes[other][2] <= rx0
                and min(boxes[other][3], ly1, ry1) > max(boxes[other][1], ly0, ry0)
            ]
            if not between:
                found.append((left, right, rx0 - lx1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--block", default="sic_column")
    parser.add_argument("--count", type=int, default=8, help="partitions expected")
    parser.add_argument("--limit", type=float, default=LIMIT_UM)
    args = parser.parse_args()

    try:
        size = block_size(args.lef, args.block)
        boxes = placed_blocks(args.def_file, args.block, size)
    except (OSError, Fault) as error:
        print("FAIL cannot read the layout: %s" % error)
        return 1

    failed = False
    if len(boxes) != args.count:
        print("FAIL %d instances of %s, expected %d" % (len(boxes), args.block, args.count))
        failed = True
    pairs = channels(boxes)
    if not pairs and len(boxes) > 1:
        print("FAIL no two partitions stand side by side")
        failed = True
    print("partition %s: %.3f x %.3f um" % (args.block, size[0], size[1]))
    for left, right, gap in pairs:
        verdict = "ok" if 0 <= gap <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print("%-4s %-10s %-10s channel %8.3f um (limit %.1f)" % (verdict, left, right, gap, args.limit))
    print("channels: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
