#!/usr/bin/env python3
"""Cells that an ECO disturbs, and its clock tree, against the base DEF."""

import argparse
import re
import sys

# Taps, fillers and decaps are physical only and count on neither side.
PHYSICAL_MASTERS = ("TAPCELL", "FILLER", "DECAP")

# Sections that the comparison does not read are only split into statements.
SECTIONS_SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                    "SPECIALNETS", "BLOCKAGES", "SCANCHAINS", "GROUPS", "FILLS", "STYLES", "SLOTS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "END"}
NET_OPTIONS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE",
               "SHIELDNET", "VPIN", "SUBNET", "XTALK", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY"}

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COMPONENT_OPTION = re.compile(r"\+\s+(SOURCE\s+\S+|PLACED\s+\([^)]*\)\s+\S+|FIXED\s+\([^)]*\)\s+\S+|"
                              r"COVER\s+\([^)]*\)\s+\S+|UNPLACED|WEIGHT\s+\d+|HALO(\s+SOFT)?(\s+-?\d+){4}|"
                              r"EEQMASTER\s+\S+|REGION\s+\S+|PROPERTY(\s+\S+\s+\S+)+)")
NET_HEAD = re.compile(r"-\s+(\S+)\s*((?:\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\)\s*)*)(.*)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


class DefError(Exception):
    pass


def section(lines, start, path):
    """Statements of a section from the line after its head, and the line after its END."""
    found = []
    text = []
    number = start
    while number < len(lines):
        stripped = lines[number].strip()
        number += 1
        if stripped.startswith("END "):
            if text:
                raise DefError(f"{path}:{number}: statement not closed before {stripped}")
            return found, number
        if not stripped or stripped.startswith("#"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            found.append((number, " ".join(text)[:-1].strip()))
            text = []
    raise DefError(f"{path}: section without END")


def read_def(path, clock_pins):
    try:
        with open(path) as channel:
            lines = channel.read().split("\n")
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")

    components = {}
    nets = {}
    clock_use = set()
    seen = set()
    number = 0
    while number < len(lines):
        stripped = lines[number].strip()
        number += 1
        if not stripped or stripped.startswith("#"):
            continue
        keyword = stripped.split()[0]

        # Cells
        if keyword == "COMPONENTS":
            seen.add(keyword)
            body, number = section(lines, number, path)
            for at, statement in body:
                match = COMPONENT.fullmatch(statement)
                if not match:
                    raise DefError(f"{path}:{at}: unparsed component: {statement[:120]}")
                name, master, options = match.groups()
                if COMPONENT_OPTION.sub("", options).strip():
                    raise DefError(f"{path}:{at}: unparsed component option: {statement[:120]}")
                place = PLACEMENT.search(options)
                location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                components[name] = (master, location)
            if len(components) != int(stripped.split()[1]):
                raise DefError(f"{path}: {len(components)} components read, {stripped} declared")
            continue

        # Connections of every net
        if keyword == "NETS":
            seen.add(keyword)
            body, number = section(lines, number, path)
            for at, statement in body:
                match = NET_HEAD.fullmatch(statement)
                if not match:
                    raise DefError(f"{path}:{at}: unparsed net: {statement[:120]}")
                name, connections, options = match.groups()
                options = options.strip()
                if options and not options.startswith("+"):
                    raise DefError(f"{path}:{at}: unparsed net connection: {statement[:120]}")
                for option in re.findall(r"\+\s+(\S+)", options):
                    if option not in NET_OPTIONS:
                        raise DefError(f"{path}:{at}: unknown net option {option}")
                if re.search(r"\+\s+USE\s+CLOCK\b", options):
                    clock_use.add(name)
                nets[name] = frozenset(CONNECTION.findall(connections))
            if len(nets) != int(stripped.split()[1]):
                raise DefError(f"{path}: {len(nets)} nets read, {stripped} declared")
            continue

        if keyword in SECTIONS_SKIPPED:
            _, number = section(lines, number, path)
            continue
        if keyword in HEADER_STATEMENTS:
            if keyword == "END" and stripped != "END DESIGN":
                raise DefError(f"{path}:{number}: unexpected {stripped}")
            continue
        raise DefError(f"{path}:{number}: unparsed line: {stripped[:120]}")

    for keyword in ("COMPONENTS", "NETS"):
        if keyword not in seen:
            raise DefError(f"{path}: no {keyword} section")

    # Clock nets: marked as clock, or reaching a clock pin
    clock_nets = set(clock_use)
    for name, connections in nets.items():
        if any(pin in clock_pins for _, pin in connections):
            clock_nets.add(name)
    return components, nets, clock_nets


def is_standard(master, macros):
    return master not in macros and not master.startswith(PHYSICAL_MASTERS)


def clock_cells(components, nets, clock_nets, clock_pins):
    """Cells on a clock net by a pin other than a clock pin: buffers, inverters, gates and dummy loads."""
    cells = set()
    for name in clock_nets:
        for component, pin in nets.get(name, ()):
            if component != "PIN" and pin not in clock_pins and component in components:
                cells.add(component)
    return cells


def clock_sinks(nets, clock_nets):
    return {name: nets[name] for name in clock_nets if name in nets}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the base revision")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
    parser.add_argument("--max-pct", type=float, default=3.0, help="most disturbed share of standard cells")
    parser.add_argument("--macro", action="append", default=["sic_column"], help="macro masters, not counted")
    parser.add_argument("--clock-pin", action="append", default=["CLK", "core_clk"],
                        help="pin names that take a clock (cells' CLK, the partition's core_clk)")
    parser.add_argument("--report", help="also write the report here")
    args = parser.parse_args()

    clock_pins = set(args.clock_pin)
    macros = set(args.macro)
    try:
        base, base_nets, base_clock_nets = read_def(args.base, clock_pins)
        eco, eco_nets, eco_clock_nets = read_def(args.eco, clock_pins)
    except DefError as error:
        print(f"ECO SHARE FAIL: {error}")
        return 2

    # Standard cells of each side
    base_cells = {name: value for name, value in base.items() if is_standard(value[0], macros)}
    eco_cells = {name: value for name, value in eco.items() if is_standard(value[0], macros)}
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    kept = set(base_cells) & set(eco_cells)
    resized = sorted(name for name in kept if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in kept if base_cells[name][1] != eco_cells[name][1])
    disturbed = set(added) | set(resized) | set(moved)
    share = 100.0 * len(disturbed) / len(base_cells) if base_cells else float("inf")

    # Macros stay where they are
    macros_moved = sorted(name for name, (master, location) in base.items()
                          if master in macros and eco.get(name) != (master, location))

    # Clock tree: every base clock cell unchanged, no new one, the same sinks on every clock net
    base_tree = clock_cells(base, base_nets, base_clock_nets, clock_pins)
    eco_tree = clock_cells(eco, eco_nets, eco_clock_nets | base_clock_nets, clock_pins)
    tree_changed = sorted(name for name in base_tree if eco.get(name) != base[name])
    tree_added = sorted(eco_tree - base_tree)
    base_sinks = clock_sinks(base_nets, base_clock_nets)
    eco_sinks = clock_sinks(eco_nets, base_clock_nets)
    nets_changed = sorted(name for name in base_sinks if eco_sinks.get(name) != base_sinks[name])
    nets_added = sorted(eco_clock_nets - base_clock_nets)

    failures = []
    if share > args.max_pct:
        failures.append(f"disturbed share {share:.2f}% above {args.max_pct:g}%")
    if tree_changed or tree_added:
        failures.append(f"{len(tree_changed)} clock cells changed or removed, {len(tree_added)} added")
    if nets_changed or nets_added:
        failures.append(f"{len(nets_changed)} clock nets with other connections, {len(nets_added)} new")
    if macros_moved:
        failures.append(f"{len(macros_moved)} macros moved, resized or removed")

    lines = [
        f"base {args.base}",
        f"eco {args.eco}",
        "standard cells only: taps, fillers, decaps and macros are left out on both sides",
        f"base_cells {len(base_cells)}",
        f"eco_cells {len(eco_cells)}",
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"disturbed {len(disturbed)}",
        f"disturbed_pct {share:.3f}",
        f"clock_nets {len(base_clock_nets)}",
        f"clock_cells {len(base_tree)}",
        f"clock_cells_changed {len(tree_changed)}",
        f"clock_cells_added {len(tree_added)}",
        f"clock_nets_changed {len(nets_changed)}",
        f"clock_nets_added {len(nets_added)}",
        f"macros_moved {len(macros_moved)}",
    ]
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines += [f"{label} {name} {base_cells.get(name, eco_cells.get(name))[0]}"
                  f" -> {eco_cells[name][0] if name in eco_cells else '-'}" for name in names[:20]]
        if len(names) > 20:
            lines.append(f"{label} ... {len(names) - 20} more")
    for name in tree_changed:
        lines.append(f"clock cell {name}: {base[name]} -> {eco.get(name, 'removed')}")
    for name in tree_added:
        lines.append(f"clock cell {name}: added, {eco[name]}")
    for name in nets_changed[:20]:
        before, after = base_sinks[name], eco_sinks.get(name, frozenset())
        lines.append(f"clock net {name}: lost {sorted(before - after)[:4]} gained {sorted(after - before)[:4]}")
    for name in nets_added[:20]:
        lines.append(f"clock net {name}: new")
    for name in macros_moved:
        lines.append(f"macro {name}: {base[name]} -> {eco.get(name, 'removed')}")
    if failures:
        lines.append("ECO SHARE FAIL: " + "; ".join(failures))
    else:
        lines.append(f"ECO SHARE PASS: {share:.2f}% of {len(base_cells)} standard cells disturbed, clock tree unchanged")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as channel:
            channel.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
