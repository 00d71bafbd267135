#!/usr/bin/env python3
"""Copy of a block's abstract (LEF) with its obstructions clipped to its outline.

The partition's abstract blocks every layer 23 nm beyond its outline, which
covers the routing tracks just outside its pins on the spine edge, so that
no wire can reach them without a short. The copy keeps every pin and
obstruction, and cuts each obstruction rectangle at the SIZE of the macro.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    width = height = None
    in_macro = in_obs = False
    clipped = 0
    out = []
    for line in lines:
        words = line.split()
        if words[:2] == ["MACRO", args.macro]:
            in_macro = True
        elif in_macro and words[:2] == ["END", args.macro]:
            in_macro = False
        elif in_macro and words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
        elif in_macro and words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["RECT"]:
            if width is None:
                sys.exit("abstract: %s has an OBS before its SIZE" % args.macro)
            match = re.match(r"(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$", line)
            if not match:
                sys.exit("abstract: cannot read %r" % line)
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:5])
            box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
            if box != (x0, y0, x1, y1):
                clipped += 1
            if box[0] >= box[2] or box[1] >= box[3]:
                continue
            line = "%s%g %g %g %g%s" % (match.group(1), *box, match.group(6))
        out.append(line)

    if width is None:
        sys.exit("abstract: no MACRO %s with a SIZE in %s" % (args.macro, args.lef))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("abstract: %s %g x %g um, %d obstruction rectangles clipped" % (args.macro, width, height, clipped))


if __name__ == "__main__":
    main()
