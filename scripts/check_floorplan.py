#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import re
import sys

# Targets of each level
PARTITION = {
    "utilization_pct": (50.0, 56.0),
    "aspect": (1.5, 2.0),
    "least_halo_um": 1.0,
    "pin_sides": [("*", "north")],
    "top_layer": "M6",
    "chains": 10,
    "chain_spread": 0.10,
}
TILE = {
    "aspect": (1.4, 2.0),
    "least_halo_um": 1.0,
    "pin_sides": [
        ("evt_*", "west"),
        ("core_clk", "west"),
        ("core_rst_n", "west"),
        ("frm_*", "east"),
        ("ring_*", "south"),
        ("scan_*", "south"),
        ("test_mode", "south"),
    ],
    "top_layer": "M7",
    "chains": 40,
    "chain_spread": 0.10,
    "widest_channel_um": 10.0,
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFER_CELL = re.compile(r"^(BUF|HB|INV)")
LATCH_CELL = re.compile(r"^DLL")
SCAN_CELL = re.compile(r"^SDF[HL]")
SCAN_IN_GATE = re.compile(r"^AND2x")


def unescape(name):
    return name.replace("\\", "")


def statements(path, section):
    """Yield the token lists of the statements of one DEF section."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return
    for statement in match.group(1).split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


def read_lef(paths):
    """Return each macro's class and size in microns."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


class Layout:
    """The parts of a DEF that the checks need."""

    def __init__(self, path, macros):
        with open(path) as handle:
            text = handle.read()
        self.design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
        self.unit = float(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M).group(1))
        die = [float(value) / self.unit for value in re.findall(r"-?\d+", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            width = int(count_x) * max(int(step_x), 1) / self.unit
            x0 = int(x) / self.unit
            y0 = int(y) / self.unit
            self.rows.append((x0, y0, x0 + width, y0 + 0.27))

        self.components = {}
        for tokens in statements(path, "COMPONENTS"):
            name, master = unescape(tokens[1]), tokens[2]
            entry = {"master": master, "placed": False, "halo": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    x, y = float(tokens[index + 2]) / self.unit, float(tokens[index + 3]) / self.unit
                    orient = tokens[index + 5]
                    width, height = macros.get(master, {"size": (0.0, 0.0)})["size"]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    entry.update(placed=True, orient=orient, box=(x, y, x + width, y + height))
                if token == "HALO":
                    entry["halo"] = [float(value) / self.unit for value in tokens[index + 1:index + 5]]
            entry["class"] = macros.get(master, {"class": "?"})["class"]
            self.components[name] = entry

        self.pins = {}
        for tokens in statements(path, "PINS"):
            name = unescape(tokens[1])
            pin = {"layer": None, "point": None}
            for index, token in enumerate(tokens):
                if token == "LAYER":
                    pin["layer"] = tokens[index + 1]
                if token in ("PLACED", "FIXED", "COVER"):
                    pin["point"] = (float(tokens[index + 2]) / self.unit, float(tokens[index + 3]) / self.unit)
                if token == "USE":
                    pin["use"] = tokens[index + 1]
            self.pins[name] = pin

        self.nets = {}
        self.pin_net = {}
        self.wire_layers = set()
        for tokens in statements(path, "NETS"):
            name = unescape(tokens[1])
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                connections.append((unescape(tokens[index + 1]), tokens[index + 2]))
                index += 4
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens) and tokens[index + 1] in LAYERS:
                    self.wire_layers.add(tokens[index + 1])
            self.nets[name] = connections
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = name

        self.blocks = {name: entry for name, entry in self.components.items() if entry["class"].startswith("BLOCK")}


def overlaps(first, second):
    return first[0] < second[2] - 1e-3 and second[0] < first[2] - 1e-3 and first[1] < second[3] - 1e-3 and second[1] < first[3] - 1e-3


def trace_chains(layout, segment_lengths, expected):
    """Follow every chain from scan_in[i] to scan_out[i] and count its scan flops."""
    lengths = {}
    faults = []
    for chain in range(expected):
        net = layout.pin_net.get(("PIN", "scan_in[%d]" % chain))
        count = 0
        visited = set()
        end = None
        while net is not None and net not in visited:
            visited.add(net)
            step = None
            pending = [net]
            seen = set()
            while pending and step is None:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in layout.nets.get(current, []):
                    if instance == "PIN":
                        if pin.startswith("scan_out["):
                            step = ("out", pin)
                        continue
                    master = layout.components.get(instance, {}).get("master", "")
                    if SCAN_CELL.match(master) and pin == "SI":
                        step = ("flop", instance)
                    elif master in segment_lengths and pin.startswith("scan_in["):
                        step = ("block", instance, pin)
                    elif BUFFER_CELL.match(master) and pin == "A":
                        pending.append(layout.pin_net.get((instance, "Y")))
                    elif LATCH_CELL.match(master) and pin == "D":
                        pending.append(layout.pin_net.get((instance, "Q")))
                    elif SCAN_IN_GATE.match(master) and unescape(instance).startswith("scan_in_gate_") and pin == "A":
                        # A partition's scan_in gate passes the chain while scan_en is 1
                        pending.append(layout.pin_net.get((instance, "Y")))
                    if step:
                        break
            if step is None:
                break
            if step[0] == "out":
                end = step[1]
                break
            if step[0] == "flop":
                count += 1
                net = layout.pin_net.get((step[1], "QN"))
            else:
                bit = int(re.search(r"\[(\d+)\]", step[2]).group(1))
                master = layout.components[step[1]]["master"]
                count += segment_lengths[master][bit]
                net = layout.pin_net.get((step[1], "scan_out[%d]" % bit))
        if end != "scan_out[%d]" % chain:
            faults.append("chain %d from scan_in[%d] ends at %s after %d flops" % (chain, chain, end or "no scan output", count))
        lengths[chain] = count
    return lengths, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--flow", action="append", default=[], help="flow scripts that hold the routing layers")
    parser.add_argument("--block-def", action="append", default=[], help="placed DEF of a hardened block, for its chain lengths")
    arguments = parser.parse_args()

    macros = read_lef(arguments.lef)
    layout = Layout(arguments.def_file, macros)
    rules = {"tsa_partition": PARTITION, "tsa_tile": TILE}.get(layout.design)
    if rules is None:
        print("check_floorplan: FAIL no targets for design %s" % layout.design)
        return 1
    print("check_floorplan: %s from %s" % (layout.design, arguments.def_file))
    failures = []

    def judge(name, passed, detail):
        print("check_floorplan: %s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            failures.append(name)

    # Every cell placed, and every master known
    unknown = sorted({entry["master"] for entry in layout.components.values() if entry["class"] == "?"})
    unplaced = [name for name, entry in layout.components.items() if not entry["placed"]]
    judge("masters", not unknown, "%d unknown masters %s" % (len(unknown), " ".join(unknown[:5])))
    judge("placed", not unplaced, "%d of %d instances unplaced" % (len(unplaced), len(layout.components)))

    # Die shape
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    aspect = max(die_width, die_height) / min(die_width, die_height)
    low, high = rules["aspect"]
    judge("aspect", low <= aspect <= high, "%.3f x %.3f um, %.2f:1 (target %.1f to %.1f)" % (die_width, die_height, aspect, low, high))

    # Utilization over the core, which the rows span
    if not layout.rows:
        judge("rows", False, "no rows")
        return 1
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for entry in layout.components.values():
        if entry["placed"] and (entry["class"].startswith("CORE") or entry["class"].startswith("BLOCK")):
            box = entry["box"]
            used += (box[2] - box[0]) * (box[3] - box[1])
    utilization = 100.0 * used / core_area
    if "utilization_pct" in rules:
        low, high = rules["utilization_pct"]
        judge("utilization", low <= utilization <= high, "%.1f%% of a %.1f um2 core (target %.0f to %.0f)" % (utilization, core_area, low, high))
    else:
        print("check_floorplan: INFO utilization: %.1f%% of a %.1f um2 core" % (utilization, core_area))

    # Keep-outs around every block
    least = rules["least_halo_um"]
    for name, entry in sorted(layout.blocks.items()):
        halo = entry["halo"]
        judge("halo %s" % name, halo is not None and min(halo) >= least, "halo %s um (at least %.2f)" % (halo, least))
        if halo is None or not entry["placed"]:
            continue
        box = entry["box"]
        keep_out = (box[0] - halo[0] + 0.01, box[1] - halo[1] + 0.01, box[2] + halo[2] - 0.01, box[3] + halo[3] - 0.01)
        rows_inside = sum(1 for row in layout.rows if overlaps(row, keep_out))
        cells_inside = sum(1 for other in layout.components.values()
                           if other["placed"] and other["class"].startswith("CORE") and overlaps(other["box"], keep_out))
        judge("keep-out %s" % name, rows_inside == 0 and cells_inside == 0, "%d rows and %d cells inside the halo" % (rows_inside, cells_inside))

    # Pin sides and layers
    tolerance = 1.0
    wrong_side = []
    for name, pin in sorted(layout.pins.items()):
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in rules["pin_sides"] if fnmatch.fnmatchcase(name, pattern)), None)
        x, y = pin["point"] if pin["point"] else (None, None)
        at = {
            "north": y is not None and y >= layout.die[3] - tolerance,
            "south": y is not None and y <= layout.die[1] + tolerance,
            "west": x is not None and x <= layout.die[0] + tolerance,
            "east": x is not None and x >= layout.die[2] - tolerance,
        }
        if side is None or not at[side]:
            wrong_side.append("%s (%s at %s)" % (name, side or "no rule", pin["point"]))
    judge("pin sides", not wrong_side, "%d pins off their edge %s" % (len(wrong_side), " ".join(wrong_side[:4])))

    top = LAYERS.index(rules["top_layer"])
    signal_layers = {pin["layer"] for pin in layout.pins.values() if pin.get("use") not in ("POWER", "GROUND") and pin["layer"]}
    high_layers = sorted(layer for layer in signal_layers | layout.wire_layers if LAYERS.index(layer) > top)
    judge("signal layers", not high_layers, "pins and wires on %s, above %s: %s" % (
        " ".join(sorted(signal_layers | layout.wire_layers)), rules["top_layer"], " ".join(high_layers) or "none"))

    # Routing layer settings of the flow
    settings = []
    for path in arguments.flow:
        with open(path) as handle:
            settings += re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)-(\S+)", handle.read())
    judge("flow layers", bool(settings) and all(high == rules["top_layer"] for low, high in settings),
          "set_routing_layers -signal %s (top %s)" % (" ".join("%s-%s" % pair for pair in settings) or "missing", rules["top_layer"]))

    # Macro rows and orientations
    if layout.design == "tsa_partition":
        memories = sorted((entry["box"][0], name, entry) for name, entry in layout.blocks.items() if entry["master"] == "fakeregfile_128x64")
        judge("memory count", len(memories) == 8, "%d register files (8)" % len(memories))
        orders = [entry["orient"] for _, _, entry in memories]
        judge("memory orientation", orders == ["N", "FN"] * 4, "west to east %s (pairs of N and FN)" % " ".join(orders))
        bottoms = {round(entry["box"][1], 3) for _, _, entry in memories}
        judge("memory row", len(bottoms) == 1 and min(bottoms) - core[1] < 0.1, "bottoms at %s, core bottom %.3f" % (sorted(bottoms), core[1]))
        pairs_abut = all(abs(memories[index][2]["box"][2] - memories[index + 1][2]["box"][0]) < 0.01 for index in range(0, len(memories) - 1, 2))
        channels = [memories[index + 1][2]["box"][0] - memories[index][2]["box"][2] for index in range(1, len(memories) - 1, 2)]
        judge("memory pairs", pairs_abut and all(width >= 5.0 for width in channels),
              "pairs back to back, channels %s um" % " ".join("%.2f" % width for width in channels))
    else:
        parts = {name: entry for name, entry in layout.blocks.items() if entry["master"] == "tsa_partition"}
        expected = {"u_part_nw": "FS", "u_part_ne": "FS", "u_part_sw": "N", "u_part_se": "N"}
        got = {name: parts[name]["orient"] if name in parts else None for name in expected}
        judge("partition orientation", got == expected, " ".join("%s %s" % item for item in sorted(got.items())))
        if all(name in parts for name in expected):
            box = {name: parts[name]["box"] for name in expected}
            arranged = (box["u_part_nw"][1] > box["u_part_sw"][3] and box["u_part_ne"][1] > box["u_part_se"][3]
                        and box["u_part_ne"][0] > box["u_part_nw"][2] and box["u_part_se"][0] > box["u_part_sw"][2])
            judge("partition array", arranged, "2x2 with nw and ne north of sw and se")
            gaps = {
                "spine west": box["u_part_nw"][1] - box["u_part_sw"][3],
                "spine east": box["u_part_ne"][1] - box["u_part_se"][3],
                "channel north": box["u_part_ne"][0] - box["u_part_nw"][2],
                "channel south": box["u_part_se"][0] - box["u_part_sw"][2],
            }
            widest = rules["widest_channel_um"]
            judge("channels", all(0 < width <= widest for width in gaps.values()),
                  " ".join("%s %.2f" % item for item in gaps.items()) + " um (at most %.0f)" % widest)
        buffers = sorted((entry["box"][1], name, entry) for name, entry in layout.blocks.items() if entry["master"] == "fakeram_256x128")
        east = max((entry["box"][2] for entry in parts.values()), default=0.0)
        stacked = len(buffers) == 2 and abs(buffers[0][2]["box"][0] - buffers[1][2]["box"][0]) < 0.01 and buffers[0][2]["box"][3] <= buffers[1][2]["box"][1]
        judge("frame buffers", stacked and all(entry["orient"] == "FN" and entry["box"][0] >= east for _, _, entry in buffers),
              "%d stacked east of the partitions, pins east (FN): %s" % (len(buffers), " ".join(entry["orient"] for _, _, entry in buffers)))

    # Scan chains
    segment_lengths = {}
    for path in arguments.block_def:
        block = Layout(path, macros)
        block_rules = {"tsa_partition": PARTITION}.get(block.design, PARTITION)
        block_lengths, _ = trace_chains(block, {}, block_rules["chains"])
        segment_lengths[block.design] = block_lengths
    lengths, faults = trace_chains(layout, segment_lengths, rules["chains"])
    for fault in faults[:5]:
        print("check_floorplan: chain fault: %s" % fault)
    values = list(lengths.values())
    spread = (max(values) - min(values)) / max(values) if values and max(values) else 1.0
    judge("chains", not faults, "%d of %d chains run from scan_in to scan_out" % (len(values) - len(faults), rules["chains"]))
    judge("chain lengths", values and spread <= rules["chain_spread"],
          "%d to %d flops, spread %.1f%% (at most %.0f%%)" % (min(values), max(values), 100 * spread, 100 * rules["chain_spread"]))

    if failures:
        print("check_floorplan: FAIL %s, %d checks: %s" % (layout.design, len(failures), " ".join(failures)))
        return 1
    print("check_floorplan: PASS %s" % layout.design)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, ValueError, IndexError, KeyError) as error:
        print("check_floorplan: FAIL could not run: %s" % error)
        sys.exit(1)
