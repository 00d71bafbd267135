#!/usr/bin/env python3
"""Copy of an extraction with the coupling capacitances of signal nets scaled.

Clock nets (USE CLOCK in the DEF) keep their own coupling as extracted, so
that a timing run on the copy bounds the crosstalk on data nets without
moving the clock trees. A coupling capacitance on a signal net is scaled
also where its other side is a clock net.
"""

import argparse
import re
import sys


def clock_nets(def_path):
    names = set()
    in_nets = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            elif in_nets:
                if words[0] == "-":
                    name = words[1]
                if "CLOCK" in words and "USE" in words and name is not None:
                    names.add(name.replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    clocks = clock_nets(args.def_path)
    if not clocks:
        sys.exit(f"spef_coupling: no clock net in {args.def_path}")

    names = {}
    names_done = False
    map_entry = re.compile(r"^(\*\d+)\s+(\S+)\s*$")
    section = None
    clock_net = False
    scaled = kept = signal_nets = clock_seen = 0
    net_head = None
    body = []
    d_net = re.compile(r"^\*D_NET\s+(\S+)\s+(\S+)")

    with open(args.spef) as source, open(args.out, "w") as out:
        def flush():
            nonlocal net_head, body
            if net_head is None:
                return
            out.write(net_head)
            out.writelines(body)
            net_head, body = None, []

        total = 0.0
        delta = 0.0
        for line in source:
            if not names_done:
                entry = map_entry.match(line)
                if entry:
                    names[entry.group(1)] = entry.group(2).replace("\\", "")
                    out.write(line)
                    continue
                if line.startswith("*D_NET"):
                    names_done = True
            match = d_net.match(line)
            if match:
                name = names.get(match.group(1), match.group(1).replace("\\", ""))
                clock_net = name in clocks
                if clock_net:
                    clock_seen += 1
                else:
                    signal_nets += 1
                net_ref, total, delta = match.group(1), float(match.group(2)), 0.0
                net_head = line
                section = None
                continue
            if net_head is None:
                out.write(line)
                continue
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*END":
                    if delta:
                        net_head = f"*D_NET {net_ref} {total + delta:.6g}\n"
                    body.append(line)
                    flush()
                    continue
                body.append(line)
                continue
            if section == "*CAP" and len(words) == 4:
                if clock_net:
                    kept += 1
                    body.append(line)
                else:
                    value = float(words[3])
                    delta += value * (args.factor - 1.0)
                    scaled += 1
                    body.append(f"{words[0]} {words[1]} {words[2]} {value * args.factor:.6g}\n")
                continue
            body.append(line)
        if net_head is not None:
            sys.exit("spef_coupling: the file ends inside a net")

    if clock_seen == 0:
        sys.exit("spef_coupling: no clock net of the DEF found in the extraction")
    print(f"spef_coupling: factor {args.factor:g} on {scaled} coupling capacitances of {signal_nets} signal nets; "
          f"{kept} on {clock_seen} clock nets (of {len(clocks)} in the DEF) kept as extracted")


if __name__ == "__main__":
    main()
