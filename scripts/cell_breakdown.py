#!/usr/bin/env python3
"""Placed standard cells of one level by what they do, from its final DEF and netlist."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict, deque

CATEGORIES = [
    ("register", "registers"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock tree"),
    ("hold_buffer", "hold buffers"),
    ("port_buffer", "port buffers"),
    ("setup_buffer", "setup repair buffers"),
    ("drv_buffer", "slew and length repair buffers"),
    ("polarity_inverter", "polarity inverters"),
    ("logic", "functional logic"),
    ("spare", "spare cells"),
]

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(?:L|R|SL)$")
PHYSICAL = {"TAPCELL": "tap cells", "FILLER": "fillers", "DECAP": "decaps"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}

# Names the place-and-route tool gives to the cells it inserts
TREE_NAME = re.compile(r"^(clkbuf_|clkload\d|sram_clock_)")
HOLD_NAME = re.compile(r"^(hold\d+|sram_hold\w*)$")
PORT_NAME = re.compile(r"^(input\d+|output\d+|port_\w+)$")
SETUP_NAME = re.compile(r"^(rebuffer|split)\d+$")
DRV_NAME = re.compile(r"^(load_slew|max_length|max_cap|wire|fanout)\d+$")
SPARE_NAME = re.compile(r"^spare_")


class Fault(Exception):
    pass


def family(master):
    match = KIT_CELL.match(master)
    if not match:
        return None
    base = match.group(1)
    size = re.match(r"^(.*?)x(?:p?\d)", base)
    return size.group(1) if size else base


# DEF components

def read_def(path):
    components = {}
    declared = None
    section = False
    statement = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("COMPONENTS "):
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if not match:
                    raise Fault(f"{path}:{number}: unparsed line: {text}")
                declared = int(match.group(1))
                section = True
                continue
            if text == "END DESIGN":
                ended = True
            if not section:
                continue
            if text == "END COMPONENTS":
                if statement is not None:
                    raise Fault(f"{path}:{number}: component {statement[0]} has no ';'")
                section = False
                continue
            if statement is None:
                match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", text)
                if not match:
                    raise Fault(f"{path}:{number}: unparsed line: {text}")
                statement = [match.group(1).replace("\\", ""), match.group(2), ""]
                text = match.group(3)
            elif not text.startswith("+"):
                raise Fault(f"{path}:{number}: unparsed line: {text}")
            statement[2] += " " + text
            if text.endswith(";"):
                name, master, rest = statement
                status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b", rest)
                if not status or status.group(1) == "UNPLACED":
                    raise Fault(f"{path}:{number}: component {name} is not placed")
                if name in components:
                    raise Fault(f"{path}:{number}: component {name} given twice")
                components[name] = master
                statement = None
    if declared is None:
        raise Fault(f"{path}: no COMPONENTS section")
    if section:
        raise Fault(f"{path}: file ends inside COMPONENTS")
    if not ended:
        raise Fault(f"{path}: file ends before END DESIGN")
    if len(components) != declared:
        raise Fault(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
    return components


# Verilog netlist, flat, as the place-and-route tool writes it

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([().,;{}\[\]:=]))")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:]
            if rest.strip():
                line += rest[: len(rest) - len(rest.lstrip())].count("\n")
                raise Fault(f"{path}:{line}: unparsed text: {rest.lstrip().splitlines()[0][:60]}")
            return
        line += text[position: match.start(match.lastindex)].count("\n")
        escaped, word, number, symbol = match.groups()
        if escaped:
            yield line, "name", escaped[1:]
        elif word:
            yield line, "name", word
        elif number:
            yield line, "number", number
        else:
            yield line, symbol, symbol
        position = match.end()


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlist(path):
    netlist = Netlist()
    stream = list(tokens(path))
    index = 0

    def peek():
        return stream[index] if index < len(stream) else (stream[-1][0] if stream else 0, "end", "")

    def take(kind=None):
        nonlocal index
        line, got, value = peek()
        if got == "end" or (kind and got != kind):
            raise Fault(f"{path}:{line}: unparsed text at {value!r}, expected {kind}")
        index += 1
        return value

    def net_reference():
        line, kind, value = peek()
        if kind == "number":
            take()
            return None
        name = take("name")
        if peek()[1] == "[":
            take("[")
            bit = take("number")
            take("]")
            name = f"{name}[{bit}]"
        return name

    while index < len(stream):
        line, kind, value = peek()
        keyword = take("name")
        if keyword == "module":
            if netlist.module:
                raise Fault(f"{path}:{line}: a second module; the netlist must be flat")
            netlist.module = take("name")
            take("(")
            while peek()[1] != ")":
                take()
            take(")")
            take(";")
        elif keyword in ("input", "output", "inout", "wire"):
            bits = [None]
            if peek()[1] == "[":
                take("[")
                high = int(take("number"))
                take(":")
                low = int(take("number"))
                take("]")
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                name = take("name")
                if keyword != "wire":
                    for bit in bits:
                        netlist.ports[name if bit is None else f"{name}[{bit}]"] = keyword
                if peek()[1] == ";":
                    break
                take(",")
            take(";")
        elif keyword == "assign":
            left = net_reference()
            take("=")
            right = net_reference()
            take(";")
            if left is None or right is None:
                raise Fault(f"{path}:{line}: assign of a constant is not handled")
            netlist.alias[netlist.net(left)] = netlist.net(right)
        elif keyword == "endmodule":
            pass
        else:
            name = take("name")
            pins = {}
            take("(")
            while peek()[1] != ")":
                take(".")
                pin = take("name")
                take("(")
                if peek()[1] == "{":
                    take("{")
                    bus = [net_reference()]
                    while peek()[1] == ",":
                        take(",")
                        bus.append(net_reference())
                    take("}")
                    for position, net in enumerate(reversed(bus)):
                        pins[f"{pin}[{position}]"] = net
                elif peek()[1] != ")":
                    pins[pin] = net_reference()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            if name in netlist.instances:
                raise Fault(f"{path}:{line}: instance {name} given twice")
            netlist.instances[name] = (keyword, pins)
    if not netlist.module:
        raise Fault(f"{path}: no module")
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is not None:
                pins[pin] = netlist.net(net)
    return netlist


# Classification

def classify(components, netlist):
    excluded = Counter()
    cells = {}
    for name, master in components.items():
        kind = family(master)
        if kind in PHYSICAL:
            excluded[PHYSICAL[kind]] += 1
        elif kind is None:
            excluded[f"macros ({master})"] += 1
        else:
            cells[name] = master

    placed = {name for name, master in components.items() if family(master) not in PHYSICAL}
    missing = sorted(placed - set(netlist.instances))
    extra = sorted(set(netlist.instances) - placed)
    if missing or extra:
        raise Fault(f"DEF and netlist disagree: {len(missing)} cells only in the DEF (first {missing[:3]}), "
                    f"{len(extra)} only in the netlist (first {extra[:3]})")
    for name in placed:
        master, pins = netlist.instances[name]
        if master != components[name]:
            raise Fault(f"{name} is {components[name]} in the DEF and {master} in the netlist")
        if name in cells and not SPARE_NAME.match(name) and not OUTPUT_PINS & set(pins):
            raise Fault(f"{name} ({master}) has no output pin that this script knows")

    # Drivers and loads
    drivers = {}
    loads = defaultdict(list)
    macro_pins = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        standard = family(master) is not None
        for pin, net in pins.items():
            if net is None:
                continue
            if not standard:
                macro_pins[net].append((name, pin))
            elif pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    kinds = {name: family(master) for name, master in cells.items()}

    def single_input(name):
        pins = netlist.instances[name][1]
        return pins.get("A"), pins.get("Y")

    # Clock roots: up from every register and gate clock pin through buffers,
    # inverters and gates
    roots = set()
    for name, kind in kinds.items():
        if not (REGISTER.match(kind) or kind == "ICG"):
            continue
        net = netlist.instances[name][1].get("CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                break
            upper = kinds[driver[0]]
            if upper in BUFFERS or upper in INVERTERS:
                net = single_input(driver[0])[0]
            elif upper == "ICG":
                net = netlist.instances[driver[0]][1].get("CLK")
            else:
                break
        if net is not None:
            roots.add(net)

    # Clock tree: down from the roots through buffers, inverters and gates
    tree = set()
    reached = set(roots)
    queue = deque(roots)
    while queue:
        net = queue.popleft()
        for name, pin in loads[net]:
            kind = kinds[name]
            if kind in BUFFERS or kind in INVERTERS:
                tree.add(name)
                output = single_input(name)[1]
            elif kind == "ICG" and pin == "CLK":
                output = netlist.instances[name][1].get("GCLK")
            else:
                continue
            if output is not None and output not in reached:
                reached.add(output)
                queue.append(output)
    named_tree = {name for name in cells if TREE_NAME.match(name)}

    # Register outputs, seen through plain buffers
    def from_register(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return False
            kind = kinds[driver[0]]
            if REGISTER.match(kind):
                return True
            if kind not in BUFFERS:
                return False
            net = single_input(driver[0])[0]
        return False

    # A port buffer touches a port net, directly or through the buffers and
    # inverters that later repairs put between them
    def at_port(name):
        start, end = single_input(name)
        net, seen = start, set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in netlist.ports:
                return True
            driver = drivers.get(net)
            if driver is None or (kinds[driver[0]] not in BUFFERS and kinds[driver[0]] not in INVERTERS):
                break
            net = single_input(driver[0])[0]
        queue, seen = deque([end]), set()
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in netlist.ports:
                return True
            queue.extend(single_input(load)[1] for load, pin in loads[net]
                         if kinds[load] in BUFFERS or kinds[load] in INVERTERS)
        return False

    category = {}
    notes = []
    for name, kind in kinds.items():
        buffer_like = kind in BUFFERS or kind in INVERTERS
        if SPARE_NAME.match(name):
            category[name] = "spare"
        elif REGISTER.match(kind):
            category[name] = "register"
        elif kind == "ICG":
            category[name] = "clock_gate"
        elif name in tree or name in named_tree:
            category[name] = "clock_tree"
        elif HOLD_NAME.match(name):
            if not buffer_like:
                raise Fault(f"{name} is named as a hold buffer but is {cells[name]}")
            category[name] = "hold_buffer"
        elif PORT_NAME.match(name):
            if not buffer_like:
                raise Fault(f"{name} is named as a port buffer but is {cells[name]}")
            if not at_port(name):
                raise Fault(f"{name} is named as a port buffer but touches no port net")
            category[name] = "port_buffer"
        elif SETUP_NAME.match(name):
            if not buffer_like:
                raise Fault(f"{name} is named as a repair buffer but is {cells[name]}")
            category[name] = "setup_buffer"
        elif DRV_NAME.match(name):
            if not buffer_like:
                raise Fault(f"{name} is named as a repair buffer but is {cells[name]}")
            category[name] = "drv_buffer"
        elif kind in INVERTERS and from_register(single_input(name)[0]):
            category[name] = "polarity_inverter"
        else:
            category[name] = "logic"

    notes.append(f"clock tree: {len(tree)} cells found from the clock roots "
                 f"{', '.join(sorted(roots)) or '(none)'}, {len(named_tree)} named by the flow, "
                 f"{len(named_tree - tree)} named only, {len(tree - named_tree)} found only")
    repaired = sum(1 for name in cells if category[name] == "setup_buffer" and kinds[name] in INVERTERS
                   and from_register(single_input(name)[0]))
    if repaired:
        notes.append(f"setup repair inverters on register outputs: {repaired}")
    clock_macros = sorted({name for net in reached for name, pin in macro_pins[net]})
    if clock_macros:
        notes.append(f"macro clock pins on the tree: {len(clock_macros)} macros")
    return category, excluded, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--level", help="name printed in the table and the CSV (default: the netlist's module)")
    parser.add_argument("--csv", help="CSV output")
    args = parser.parse_args()

    try:
        components = read_def(args.layout)
        netlist = read_netlist(args.netlist)
        category, excluded, notes = classify(components, netlist)
    except (OSError, Fault) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    level = args.level or netlist.module

    # Placed cells as sign-off counts them: no tap, filler, decap or macro
    placed = len(components) - sum(excluded.values())
    counts = Counter(category.values())
    total = sum(counts.values())
    if total != placed or total != len(category):
        print(f"FAIL  {level}: categories add up to {total}, placed cells are {placed}", file=sys.stderr)
        return 1

    rows = [(label, counts[key], 100.0 * counts[key] / total) for key, label in CATEGORIES]
    print(f"{level}: {args.layout}, {args.netlist}")
    for label, count, share in rows:
        print(f"  {label:32s} {count:8d} {share:6.1f}%")
    print(f"  {'placed cells':32s} {total:8d} {100.0:6.1f}%")
    for label, count in sorted(excluded.items()):
        print(f"  {'excluded: ' + label:32s} {count:8d}")
    for note in notes:
        print(f"  note: {note}")

    if args.csv:
        try:
            with open(args.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["level", "category", "cells", "share_pct"])
                for label, count, share in rows:
                    writer.writerow([level, label, count, f"{share:.1f}"])
                writer.writerow([level, "placed cells", total, "100.0"])
                for label, count in sorted(excluded.items()):
                    writer.writerow([level, f"excluded: {label}", count, ""])
        except OSError as error:
            print(f"FAIL  {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
