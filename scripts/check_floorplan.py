#!/usr/bin/env python3
"""Hold the placed or routed sic_column to its floorplan and scan targets.

Reads the DEF, the cell sizes from the kit's LEF files, the chain
order written by the stitching step and the flow's settings. Prints one
line per check and exits 1 if any fails, or if anything can't be read.
"""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5
SRAM = "fakeram_256x128"
SRAM_COUNT = 12
MAX_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SPINE_ORDER = [
    ("rx", r"rx_"),
    ("cx", r"cx_"),
    ("status and reset", r"st_|rst_n$"),
    ("clock", r"core_clk$"),
    ("scan", r"scan_|test_mode$"),
    ("cfg", r"cfg_"),
    ("bs", r"bs_"),
]
CLOCK_CENTRE_TOLERANCE = 0.02


class Fault(Exception):
    pass


def statements(text, section):
    """The '- ... ;' statements of one DEF section, as token lists."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise Fault("DEF has no %s section" % section)
    body = match.group(1)
    found = []
    for chunk in body.split(";"):
        tokens = chunk.split()
        if tokens and tokens[0] == "-":
            found.append(tokens[1:])
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for tokens in statements(text, "COMPONENTS"):
        name, master = tokens[0], tokens[1]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = token
                entry["x"] = int(tokens[index + 2]) / units
                entry["y"] = int(tokens[index + 3]) / units
                entry["orient"] = tokens[index + 5]
            if token == "HALO":
                entry["halo"] = [int(v) / units for v in tokens[index + 1:index + 5]]
        components[name] = entry

    pins = {}
    for tokens in statements(text, "PINS"):
        name = tokens[0]
        entry = {"use": "SIGNAL", "layer": None, "x": None, "y": None, "special": "SPECIAL" in tokens}
        low = 0
        for index, token in enumerate(tokens):
            if token == "USE":
                entry["use"] = tokens[index + 1]
            if token == "LAYER" and entry["layer"] is None:
                entry["layer"] = tokens[index + 1]
                low = int(tokens[index + 4])
            if token in ("PLACED", "FIXED", "COVER") and entry["x"] is None:
                entry["x"] = int(tokens[index + 2]) / units
                entry["y"] = (int(tokens[index + 3]) + low) / units
        pins[name] = entry

    blockages = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for chunk in match.group(1).split(";"):
            if "PLACEMENT" in chunk:
                values = [int(v) / units for v in re.findall(r"-?\d+", chunk.split("RECT", 1)[1])[:4]]
                blockages.append(values)

    nets = {}
    for tokens in statements(text, "NETS"):
        name = tokens[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(tokens[1:]))
        nets[name] = connections

    special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD|NEW|COVER) (M\d)", text.split("SPECIALNETS", 1)[-1]))
    rows = len(re.findall(r"^ROW ", text, re.M))
    return {"die": die, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "special_layers": special_layers, "rows": rows}


def read_lef_sizes(folder):
    sizes = {}
    classes = {}
    files = glob.glob(os.path.join(folder, "*.lef"))
    if not files:
        raise Fault("no LEF files in %s" % folder)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS ([A-Z ]+?) ;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                classes[match.group(1)] = kind.group(1) if kind else ""
    return sizes, classes


def box(entry, sizes):
    width, height = sizes[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def is_flop(master):
    return re.match(r"(SDF|DFF|DHL|DLL)", master) is not None


def check_utilization(design, sizes, classes):
    die = design["die"]
    core = (die[2] - die[0]) * (die[3] - die[1])
    cells = 0.0
    macros = 0.0
    for entry in design["components"].values():
        master = entry["master"]
        if master not in sizes:
            raise Fault("no LEF size for %s" % master)
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        if classes[master].startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
    share = 100.0 * (cells + macros) / core
    text = "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.1f" % (
        share, cells, macros, core, UTILIZATION, UTILIZATION_TOLERANCE)
    return abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE, text


def check_band_pairs(band, sizes, row_bottom):
    """SRAMs beside the logic band: upright facing pairs, MY west of R0, under the row."""
    faults = []
    band = sorted(band, key=lambda item: (item[2]["y"], item[0]))
    if len(band) % 2:
        faults.append("%d SRAMs beside the band, not in pairs" % len(band))
    for index in range(0, len(band) - 1, 2):
        (_, west_name, west), (_, east_name, east) = band[index], band[index + 1]
        if (west["orient"], east["orient"]) != ("FN", "N"):
            faults.append("%s and %s stand %s and %s, not MY and R0" % (west_name, east_name, west["orient"], east["orient"]))
        if abs(west["y"] - east["y"]) > 1e-3:
            faults.append("%s and %s do not stand level" % (west_name, east_name))
        channel = box(east, sizes)[0] - box(west, sizes)[2]
        if channel < 2.0:
            faults.append("channel of %.2f um between %s and %s" % (channel, west_name, east_name))
        for name, entry in ((west_name, west), (east_name, east)):
            if entry["status"] not in ("FIXED", "FIRM", "COVER"):
                faults.append("%s is not fixed" % name)
            if box(entry, sizes)[3] > row_bottom + 1e-3:
                faults.append("%s reaches into the row" % name)
    return faults


def check_srams(design, sizes, count=SRAM_COUNT, row_count=None):
    die = design["die"]
    if row_count is None:
        row_count = count
    srams = sorted((entry["x"], name, entry) for name, entry in design["components"].items() if entry["master"] == SRAM)
    faults = []
    if len(srams) != count:
        faults.append("%d SRAMs, not %d" % (len(srams), count))
    band = []
    if row_count != count:
        band = [item for item in srams if item[2]["y"] is not None and abs(box(item[2], sizes)[3] - die[3]) > 1e-3]
        srams = [item for item in srams if item not in band]
        if len(srams) != row_count:
            faults.append("%d SRAMs in the row, not %d" % (len(srams), row_count))
        if srams:
            faults.extend(check_band_pairs(band, sizes, min(entry["y"] for _, _, entry in srams)))
    rows = {round(entry["y"], 3) for _, _, entry in srams}
    if len(rows) != 1:
        faults.append("SRAMs stand in %d rows" % len(rows))
    for index, (_, name, entry) in enumerate(srams):
        want = "FN" if index % 2 == 0 else "N"
        if entry["orient"] != want:
            faults.append("%s stands %s, not %s" % (name, entry["orient"], "MY" if want == "FN" else "R0"))
        if entry["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append("%s is not fixed" % name)
        top = box(entry, sizes)[3]
        if abs(top - die[3]) > 1e-3:
            faults.append("%s is %.3f um below the north edge" % (name, die[3] - top))
    if srams:
        if abs(srams[0][0] - die[0]) > 1e-3 or abs(box(srams[-1][2], sizes)[2] - die[2]) > 0.01:
            faults.append("the SRAM row does not reach both short edges")
        for index in range(1, len(srams) - 1, 2):
            left, right = box(srams[index][2], sizes), box(srams[index + 1][2], sizes)
            if abs(right[0] - left[2]) > 0.01:
                faults.append("backs of %s and %s are %.3f um apart" % (srams[index][1], srams[index + 1][1], right[0] - left[2]))
    text = "SRAMs: %d in one row at the north edge, MY and R0 alternating" % len(srams)
    if band:
        text += ", %d in facing pairs beside the band" % len(band)
    return not faults, text if not faults else text + ": " + "; ".join(faults)


def check_keepouts(design, sizes, halo_south):
    srams = [box(entry, sizes) for entry in design["components"].values() if entry["master"] == SRAM]
    faults = []
    for sram in srams:
        covered = [b for b in design["blockages"]
                   if b[0] <= sram[0] + 1e-3 and b[2] >= sram[2] - 1e-3 and b[1] <= sram[1] - halo_south + 1e-3 and b[3] >= sram[3] - 1e-3]
        if not covered:
            faults.append("no placement blockage over the SRAM at x %.2f with %.2f um below it" % (sram[0], halo_south))
    keepouts = list(design["blockages"])
    inside = 0
    for name, entry in design["components"].items():
        if entry["master"] == SRAM or entry["x"] is None:
            continue
        cell = box(entry, sizes)
        if any(overlap(cell, keepout) for keepout in keepouts):
            inside += 1
            if inside <= 3:
                faults.append("%s lies in a keep-out" % name)
    if inside > 3:
        faults.append("%d cells in keep-outs in all" % inside)
    text = "keep-outs: %d placement blockages over the SRAMs, their channels and a %.2f um halo" % (len(design["blockages"]), halo_south)
    return not faults, text if not faults else text + ": " + "; ".join(faults)


def check_pins(design):
    die = design["die"]
    width = die[2] - die[0]
    faults = []
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal.items()):
        if pin["x"] is None:
            faults.append("%s is not placed" % name)
        elif abs(pin["y"] - die[1]) > 1e-3:
            faults.append("%s is not on the south edge" % name)
        if pin["layer"] is None or LAYERS.index(pin["layer"]) > LAYERS.index(MAX_LAYER):
            faults.append("%s is on %s" % (name, pin["layer"]))
    placed = sorted((pin["x"], name) for name, pin in signal.items() if pin["x"] is not None)
    groups = []
    for x, name in placed:
        for group, pattern in SPINE_ORDER:
            if re.match(pattern, name):
                break
        else:
            faults.append("%s belongs to no bus of the spine order" % name)
            continue
        if not groups or groups[-1] != group:
            groups.append(group)
    if groups != [group for group, _ in SPINE_ORDER]:
        faults.append("buses west to east are %s" % ", ".join(groups))
    clock = signal.get("core_clk")
    if clock and clock["x"] is not None and abs(clock["x"] - (die[0] + width / 2)) > CLOCK_CENTRE_TOLERANCE * width:
        faults.append("core_clk is %.1f um from the centre" % (clock["x"] - width / 2))
    supply = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    text = "pins: %d signal pins on the south edge in spine order, core_clk at the centre, %d supply pins" % (len(signal), len(supply))
    return not faults, text if not faults else text + ": " + "; ".join(faults[:6])


def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                fields = line.split()
                current = int(fields[1])
                chains[current] = {"in": fields[2], "out": fields[3], "count": int(fields[4]), "flops": []}
            elif line.strip():
                if current is None:
                    raise Fault("chain file: a flop before the first chain")
                chains[current]["flops"].append(line.strip())
    return chains


def buffered(net, nets, by_pin, components):
    """The net and every net behind buffers and inverters (clock inverters too) that it drives."""
    found = [net]
    for current in found:
        for owner, pin in nets.get(current, []):
            master = components.get(owner, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master):
                out = by_pin.get((owner, "Y"))
                if out and out not in found:
                    found.append(out)
    return found


def scan_loads(net, nets, by_pin, components):
    """The scan inputs that a net reaches through buffers, and the net of the first."""
    loads = []
    where = net
    for current in buffered(net, nets, by_pin, components):
        for owner, pin in nets.get(current, []):
            if pin == "SI" and owner != "PIN":
                loads.append(owner)
                where = current
    return loads, where


def check_chains(design, chains, exclude, expected):
    components = design["components"]
    nets = design["nets"]
    by_pin = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            by_pin[(owner, pin)] = net
    flops = {name for name, entry in components.items() if is_flop(entry["master"])}
    listed = {name for name in flops if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in exclude)}
    faults = []
    plain = [name for name in flops if not components[name]["master"].startswith("SDF")]
    if plain:
        faults.append("%d flops without scan, first %s" % (len(plain), plain[0]))
    if len(chains) != expected:
        faults.append("%d chains in the chain file, not %d" % (len(chains), expected))

    seen = set()
    for number, chain in sorted(chains.items()):
        net = by_pin.get(("PIN", chain["in"]))
        if net is None:
            faults.append("%s drives no net" % chain["in"])
            continue
        traced = []
        while True:
            loads, net = scan_loads(net, nets, by_pin, components)
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop in traced:
                faults.append("chain %d loops at %s" % (number, flop))
                break
            traced.append(flop)
            net = by_pin.get((flop, "QN"))
            if net is None:
                faults.append("chain %d ends at %s with no output" % (number, flop))
                break
        reaches = any(owner == "PIN" and pin == chain["out"] for net in buffered(net, nets, by_pin, components)
                      for owner, pin in nets.get(net, []))
        if not reaches:
            faults.append("chain %d does not reach %s" % (number, chain["out"]))
        if traced != chain["flops"]:
            faults.append("chain %d in the DEF differs from the chain file (%d against %d flops)" % (number, len(traced), len(chain["flops"])))
        overlap_flops = seen.intersection(traced)
        if overlap_flops:
            faults.append("chain %d repeats %d flops" % (number, len(overlap_flops)))
        seen.update(traced)
    missing = flops - seen - listed
    if missing:
        faults.append("%d flops in no chain, first %s" % (len(missing), sorted(missing)[0]))
    lengths = ", ".join(str(len(chain["flops"])) for _, chain in sorted(chains.items()))
    text = "scan: %d chains of %s flops cover %d of %d flops (%d listed out)" % (len(chains), lengths, len(seen), len(flops), len(listed))
    return not faults, text if not faults else text + ": " + "; ".join(faults)


def tcl_setting(path, name):
    with open(path) as handle:
        match = re.search(r"^\s*set %s (.+)$" % re.escape(name), handle.read(), re.M)
    if not match:
        raise Fault("%s sets no %s" % (path, name))
    value = match.group(1).strip()
    return value[1:-1].split() if value.startswith("{") else value


def check_layers(design, flow):
    with open(os.path.join(flow, "setup.tcl")) as handle:
        setup = handle.read()
    match = re.search(r"set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)", setup)
    faults = []
    if not match:
        faults.append("setup.tcl sets no routing layers")
    else:
        for layer in (match.group(2), match.group(4)):
            if LAYERS.index(layer) > LAYERS.index(MAX_LAYER):
                faults.append("routing reaches %s" % layer)
    with open(os.path.join(flow, "pdn.tcl")) as handle:
        pins = re.search(r"define_pdn_grid .*-pins (M\d)", handle.read())
    if not pins or pins.group(1) != MAX_LAYER:
        faults.append("supply pins are not %s straps" % MAX_LAYER)
    above = [layer for layer in design["special_layers"] if LAYERS.index(layer) > LAYERS.index(MAX_LAYER)]
    if above:
        faults.append("supply wires on %s" % ", ".join(sorted(above)))
    text = "layers: signal and clock routing up to %s, supply straps on %s" % (MAX_LAYER, MAX_LAYER)
    return not faults, text if not faults else text + ": " + "; ".join(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", required=True, help="the partition's flow folder")
    parser.add_argument("--lef", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--srams", type=int, default=SRAM_COUNT, help="SRAMs in the partition")
    parser.add_argument("--row", type=int, help="SRAMs in the row; the others stand in pairs beside the band")
    arguments = parser.parse_args()

    results = []
    try:
        design = read_def(arguments.def_file)
        sizes, classes = read_lef_sizes(arguments.lef)
        floorplan = os.path.join(arguments.flow, "floorplan.tcl")
        halo_south = float(tcl_setting(floorplan, "sram_halo_south"))
        stitch = os.path.join(arguments.flow, "scan_stitch.tcl")
        exclude = tcl_setting(stitch, "scan_exclude")
        exclude = [] if exclude == "{}" else exclude
        chains = read_chain_file(arguments.chains)
        results.append(check_utilization(design, sizes, classes))
        results.append(check_keepouts(design, sizes, halo_south))
        results.append(check_pins(design))
        results.append(check_srams(design, sizes, arguments.srams, arguments.row))
        results.append(check_chains(design, chains, exclude, 2))
        results.append(check_layers(design, arguments.flow))
    except (Fault, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print("FAIL  cannot check: %s" % error)
        return 1

    for passed, text in results:
        print("%s  %s" % ("pass" if passed else "FAIL", text))
    failed = sum(1 for passed, _ in results if not passed)
    print("floorplan check: %s" % ("PASS" if not failed else "FAIL (%d of %d)" % (failed, len(results))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
