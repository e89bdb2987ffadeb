#!/usr/bin/env python3
"""Spare cell coverage of a routed level"""
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

# Cells of one spare group by kind, with the master and count of each
MIX = {
    "flop": ("SDFHx1_ASAP7_75t_R", 2),
    "inv": ("INVx2_ASAP7_75t_R", 4),
    "buf": ("BUFx2_ASAP7_75t_R", 2),
    "nand2": ("NAND2x1_ASAP7_75t_R", 2),
    "nor2": ("NOR2x1_ASAP7_75t_R", 2),
    "aoi22": ("AOI22x1_ASAP7_75t_R", 1),
    "oai22": ("OAI22x1_ASAP7_75t_R", 1),
    "xor2": ("XOR2x2_ASAP7_75t_R", 1),
    "tie": ("TIELOx1_ASAP7_75t_R", 1),
}
KIND_OF_MASTER = {master: kind for kind, (master, count) in MIX.items()}
TIE_MASTER = MIX["tie"][0]
GROUP_SIZE = sum(count for master, count in MIX.values())
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
REACH_UM = 20.0
SPREAD_UM = 5.0
PLACE_TOLERANCE_UM = 0.01
HEADER = ["instance", "group", "cell", "kind", "x_um", "y_um"]
ROTATED = ("E", "W", "FE", "FW")
ORIENTS = ("N", "S", "FN", "FS") + ROTATED
SHOWN = 20

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--inventory", required=True, help="spare cells as CSV")
parser.add_argument("--level", required=True)
parser.add_argument("--report", help="full list of findings")
parser.add_argument("--used-by", action="append", default=[],
                    help="fix that wires spare cells in: its spares leave the tie and output checks and are listed")
parser.add_argument("--channel", action="append", default=[],
                    help="x0,y0,x1,y1 in um of a channel, which holds no spare; registers placed in it are listed, not judged")
args = parser.parse_args()
title = f"spares {args.level}"


def fail(message):
    print(f"FAIL {title}: {message}")
    sys.exit(1)


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        macro = pin = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    name = words[1]
                    macro = macros[name] = {"class": "", "size": None, "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] != ";":
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif pin is None and words[1] == name:
                        macro = None
                elif key == "PIN" and pin is None and len(words) > 1:
                    pin_name = words[1]
                    pin = macro["pins"][pin_name] = {"direction": "", "use": ""}
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE" and pin is None:
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: cannot read the size of {name}")
    return macros


def read_def(path):
    """Return the design, distance unit, components and the pin lists of the nets."""
    design = unit = None
    declared = {}
    components = {}
    nets = {}
    section = None
    tokens = []
    inside = header = False
    depth = 0
    start = 0

    def finish():
        if section == "COMPONENTS":
            read_component(tokens, start)
        else:
            read_net(tokens, start)

    def read_component(tokens, number):
        if len(tokens) < 3:
            fail(f"{path}:{number}: cannot read component {' '.join(tokens)[:60]}")
        name, master = unescape(tokens[1]), tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER", "FIRM"):
                try:
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
                        raise ValueError
                    place = (float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot read the place of {name}")
        if name in components:
            fail(f"{path}:{number}: component {name} appears twice")
        components[name] = (master, place)

    def read_net(tokens, number):
        if len(tokens) < 2:
            fail(f"{path}:{number}: cannot read net {' '.join(tokens)[:60]}")
        name = unescape(tokens[1])
        connections = []
        index = 2
        while index < len(tokens):
            try:
                close = tokens.index(")", index)
            except ValueError:
                close = -1
            if tokens[index] != "(" or close < index + 3:
                fail(f"{path}:{number}: cannot read the pins of net {name}")
            connections.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
            index = close + 1
        if name in nets:
            fail(f"{path}:{number}: net {name} appears twice")
        nets[name] = connections

    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                try:
                    if words[0] == "DESIGN" and design is None:
                        design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        unit = float(words[3])
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                        declared[section] = int(words[1])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
                continue
            if not inside:
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                if words[0] != "-":
                    fail(f"{path}:{number}: cannot read '{line.strip()[:60]}' in {section}")
                inside = header = True
                tokens = []
                depth = 0
                start = number
            if not header:
                if line.rstrip().endswith(";"):
                    inside = False
                    finish()
                continue

            # Keep the whole component, but only the pin list of a net
            for word in words:
                if word == ";" or word.endswith(";") and depth == 0:
                    if word != ";":
                        tokens.append(word[:-1])
                    inside = header = False
                    finish()
                    break
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif word == "+" and depth == 0 and section == "NETS":
                    header = False
                    if line.rstrip().endswith(";"):
                        inside = False
                        finish()
                    break
                tokens.append(word)

    if section is not None or inside:
        fail(f"{path} ends inside its {section or 'last'} section")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            fail(f"{path} has no {name} section")
    if design is None or unit is None:
        fail(f"{path} has no DESIGN or UNITS DISTANCE MICRONS")
    if len(components) != declared["COMPONENTS"] or len(nets) != declared["NETS"]:
        fail(f"{path}: read {len(components)} of {declared['COMPONENTS']} components and {len(nets)} of {declared['NETS']} nets")
    return design, unit, components, nets


def read_inventory(path):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with handle:
        reader = csv.reader(handle)
        try:
            header = next(reader, None)
            if header is None or [field.strip() for field in header] != HEADER:
                fail(f"{path}: the header is not {','.join(HEADER)}")
            for row in reader:
                number = reader.line_num
                if len(row) != len(HEADER):
                    fail(f"{path}:{number}: {len(row)} fields, not {len(HEADER)}")
                instance, group, cell, kind, x, y = (field.strip() for field in row)
                if not instance or not group or not cell:
                    fail(f"{path}:{number}: empty instance, group or cell")
                if kind not in MIX:
                    fail(f"{path}:{number}: unknown kind {kind}")
                try:
                    point = (float(x), float(y))
                except ValueError:
                    fail(f"{path}:{number}: cannot read the place ({x}, {y})")
                if not all(math.isfinite(value) for value in point):
                    fail(f"{path}:{number}: cannot read the place ({x}, {y})")
                rows.append({"line": number, "instance": instance, "group": group, "cell": cell, "kind": kind, "point": point})
        except csv.Error as error:
            fail(f"{path}:{reader.line_num}: {error}")
    return rows


# Read the masters, the layout and the inventory
print(f"{title}: reading {len(args.lef)} LEF files")
macros = read_lef(args.lef)
if not macros:
    fail("the LEF files hold no macro")
print(f"{title}: {len(macros)} masters")

print(f"{title}: reading {args.def_file}")
design, unit, components, nets = read_def(args.def_file)
unknown = sorted({master for master, place in components.values() if master not in macros})
if unknown:
    fail(f"no LEF for {plural(len(unknown), 'master')}: {' '.join(unknown[:5])}")
pin_net = {}
for net, connections in nets.items():
    for connection in connections:
        pin_net[connection] = net
print(f"{title}: design {design}, {len(components)} components, {len(nets)} nets")

inventory = read_inventory(args.inventory)
print(f"{title}: {len(inventory)} spare cells listed in {args.inventory}")


def centre(name):
    master, place = components[name]
    if place is None:
        return None
    x, y, orient = place
    size = macros[master]["size"]
    if size is None:
        fail(f"the LEF gives no size for {master}")
    width, height = size[::-1] if orient in ROTATED else size
    return (x / unit + width / 2, y / unit + height / 2)


def pins_of(name, direction):
    pins = macros[components[name][0]]["pins"]
    return sorted(pin for pin, info in pins.items() if info["direction"] == direction)


def clock_pin(name, pin):
    info = macros[components[name][0]]["pins"].get(pin)
    return info is not None and info["use"] == "CLOCK"


# Form the groups from the inventory, as placed in the DEF
members = defaultdict(list)
group_of = {}
for row in inventory:
    if row["instance"] not in group_of:
        group_of[row["instance"]] = row["group"]
        members[row["group"]].append(row["instance"])
placed = {group: [name for name in names if name in components and centre(name) is not None] for group, names in members.items()}
centres = {}
for group, names in sorted(placed.items()):
    if names:
        points = [centre(name) for name in names]
        centres[group] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
spares = set(group_of) | {name for name in components if name.startswith("spare_")}
registers = sorted(name for name, (master, place) in components.items() if REGISTER.match(master) and name not in spares)
register_set = set(registers)
channels = []
for text in args.channel:
    try:
        box = [float(value) for value in text.split(",")]
    except ValueError:
        box = []
    if len(box) != 4:
        print(f"FAIL {title}: cannot read the channel '{text}'")
        sys.exit(1)
    channels.append(box)
in_channels = [name for name in registers if centre(name) is not None
               and any(box[0] <= centre(name)[0] <= box[2] and box[1] <= centre(name)[1] <= box[3] for box in channels)]
if in_channels:
    print(f"{title}: {len(in_channels)} registers lie in the channels and are listed, not judged")
    for name in in_channels:
        print(f"  in a channel: {name} at ({centre(name)[0]:.2f}, {centre(name)[1]:.2f})")
    registers = [name for name in registers if name not in set(in_channels)]
print(f"{title}: {len(registers)} registers, {len(members)} spare groups ({len(centres)} placed)")

failed = []
report = []


def verdict(check, findings, summary):
    status = "FAIL" if findings else "PASS"
    line = f"{status} {title} {check}: {summary}"
    print(line)
    for finding in findings[:SHOWN]:
        print(f"  {finding}")
    if len(findings) > SHOWN:
        print(f"  and {len(findings) - SHOWN} more")
    report.append(line)
    report.extend(f"  {finding}" for finding in findings)
    if findings:
        failed.append(check)


# Check each register's distance to the nearest group centre
print(f"{title}: registers within {REACH_UM:g} um of a group centre")
findings = []
distances = []
for name in registers:
    point = centre(name)
    if point is None:
        findings.append(f"{name} is not placed")
        continue
    if not centres:
        continue
    distance, group = min((math.dist(point, where), group) for group, where in centres.items())
    distances.append((distance, name, group))
    if distance > REACH_UM:
        findings.append(f"{name} ({components[name][0]}) at ({point[0]:.2f}, {point[1]:.2f}) is {distance:.2f} um from {group}")
distances.sort(reverse=True)
worst_register = distances[0] if distances else None
if not registers:
    verdict("registers", [f"{design} holds no register"], "no register to cover")
elif not centres:
    verdict("registers", [f"{args.inventory} lists no spare cell that is placed in {args.def_file}"],
            f"no spare group, so none of {len(registers)} registers lies within {REACH_UM:g} um of one")
else:
    distance, name, group = worst_register
    if findings:
        coverage = f"{len(findings)} of {len(registers)} registers lie over {REACH_UM:g} um from every group centre"
    else:
        coverage = f"all {len(registers)} registers lie within {REACH_UM:g} um of a group centre"
    verdict("registers", findings, f"{coverage}, worst {name} at {distance:.2f} um from {group}")

# Check each group's mix and spread
print(f"{title}: group mix of {GROUP_SIZE} cells and spread within {SPREAD_UM:g} um")
findings = []
spreads = []
for group in sorted(members):
    counts = Counter(components[name][0] for name in members[group] if name in components)
    for kind, (master, count) in MIX.items():
        if counts[master] != count:
            findings.append(f"{group} has {counts[master]} {master} ({kind}) of {count}")
    for master in sorted(set(counts) - set(KIND_OF_MASTER)):
        findings.append(f"{group} has {counts[master]} {master}, which is no part of the mix")
    for name in members[group]:
        if name in components and centre(name) is None:
            findings.append(f"{name} of {group} is not placed")
    if group not in centres:
        findings.append(f"{group} has no placed cell")
        continue
    for name in placed[group]:
        spread = math.dist(centre(name), centres[group])
        spreads.append((spread, name, group))
        if spread > SPREAD_UM:
            findings.append(f"{name} is {spread:.2f} um from the {group} centre ({centres[group][0]:.2f}, {centres[group][1]:.2f})")
spreads.sort(reverse=True)
worst_spread = spreads[0] if spreads else None
if not members:
    verdict("mix", ["no spare group to check"], "no spare group")
else:
    summary = f"{plural(len(findings), 'fault')} in {plural(len(members), 'group')} of {GROUP_SIZE} cells"
    if worst_spread:
        summary += f", worst spread {worst_spread[0]:.2f} um ({worst_spread[1]} in {worst_spread[2]})"
    verdict("mix", findings, summary)

# List the spares that a fix wires in, which leave the tie and output checks
used = set()
for path in args.used_by:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    for line in lines:
        words = line.split("#", 1)[0].split()
        if words and words[0].startswith("spare_"):
            used.add(words[0])
unknown = sorted(name for name in used if group_of.get(name) is None)
if unknown:
    fail(f"the fix uses {', '.join(unknown[:5])}, which the inventory does not list")
if args.used_by:
    print(f"{title}: {plural(len(used), 'spare cell')} used by the fix: {', '.join(sorted(used))}")

# Check that every input is tied within its group and every clock pin is on a leaf net
print(f"{title}: spare inputs on their own group's tie, flop clocks on register leaf nets")
tie_owner = {}
for group in sorted(members):
    for name in placed[group]:
        if components[name][0] == TIE_MASTER:
            outputs = pins_of(name, "OUTPUT")
            if not outputs:
                fail(f"the LEF gives {TIE_MASTER} no output pin")
            for pin in outputs:
                if (name, pin) in pin_net:
                    tie_owner[pin_net[(name, pin)]] = (group, name)
findings = []
inputs = clocks = 0
for group in sorted(members):
    for name in placed[group]:
        if name in used:
            continue
        master = components[name][0]
        for pin, info in sorted(macros[master]["pins"].items()):
            if info["direction"] == "" and info["use"] not in ("POWER", "GROUND"):
                findings.append(f"the LEF gives pin {pin} of {master} no direction")
            if info["direction"] != "INPUT":
                continue
            net = pin_net.get((name, pin))
            if KIND_OF_MASTER.get(master) == "flop" and info["use"] == "CLOCK":
                clocks += 1
                if net is None:
                    findings.append(f"{name} {pin} is open")
                elif not any(instance in register_set and clock_pin(instance, leaf) for instance, leaf in nets[net]):
                    findings.append(f"{name} {pin} is on net {net}, which reaches no register clock pin")
                continue
            inputs += 1
            if net is None:
                findings.append(f"{name} {pin} is open")
            elif net not in tie_owner:
                findings.append(f"{name} {pin} is on net {net}, which no spare tie cell drives")
            elif tie_owner[net][0] != group:
                owner, tie = tie_owner[net]
                findings.append(f"{name} {pin} of {group} is tied by {tie} of {owner}")
if not members:
    verdict("ties", ["no spare cell to check"], "no spare group")
else:
    verdict("ties", findings, f"{plural(len(findings), 'fault')} in {plural(inputs, 'spare input')} and {plural(clocks, 'flop clock pin')}")

# Check that no spare output is loaded and each tie stays in its group
print(f"{title}: spare outputs unloaded, tie nets inside their group")
findings = []
outputs = 0
for group in sorted(members):
    for name in placed[group]:
        if name in used:
            continue
        master = components[name][0]
        for pin in pins_of(name, "OUTPUT"):
            outputs += 1
            net = pin_net.get((name, pin))
            if net is None:
                continue
            loads = [connection for connection in nets[net] if connection != (name, pin)]
            if master != TIE_MASTER:
                if loads:
                    listed = ", ".join(f"{instance} {load}" for instance, load in loads[:3])
                    more = f" and {len(loads) - 3} more" if len(loads) > 3 else ""
                    findings.append(f"{name} {pin} drives {listed}{more} on net {net}")
                continue
            for instance, load in loads:
                if instance == "PIN":
                    findings.append(f"{name} {pin} reaches port {load}")
                elif group_of.get(instance) != group or instance not in components:
                    findings.append(f"{name} {pin} reaches {instance} {load}, outside {group}")
                elif load not in pins_of(instance, "INPUT"):
                    findings.append(f"{name} {pin} reaches {instance} {load}, which is no input")
if not members:
    verdict("outputs", ["no spare cell to check"], "no spare group")
else:
    verdict("outputs", findings, f"{plural(len(findings), 'fault')} in {plural(outputs, 'spare output')}")

# Check the inventory against the DEF
print(f"{title}: inventory against the DEF")
findings = []
seen = Counter(row["instance"] for row in inventory)
for instance in sorted(name for name, count in seen.items() if count > 1):
    findings.append(f"{instance} is listed {seen[instance]} times")
for row in inventory:
    instance = row["instance"]
    where = f"line {row['line']}: {instance}"
    if MIX[row["kind"]][0] != row["cell"]:
        findings.append(f"{where} is listed as {row['kind']}, whose cell is {MIX[row['kind']][0]}, not {row['cell']}")
    if instance not in components:
        findings.append(f"{where} is not in the DEF")
        continue
    if components[instance][0] != row["cell"]:
        findings.append(f"{where} is {components[instance][0]} in the DEF, not {row['cell']}")
    point = centre(instance)
    if point is None:
        findings.append(f"{where} is not placed in the DEF")
    elif math.dist(point, row["point"]) > PLACE_TOLERANCE_UM:
        findings.append(f"{where} is centred at ({point[0]:.3f}, {point[1]:.3f}) in the DEF, "
                        f"not ({row['point'][0]:.3f}, {row['point'][1]:.3f})")
for name in sorted(name for name in components if name.startswith("spare_") and name not in seen):
    findings.append(f"{name} is in the DEF but not in the inventory")
for group in sorted(members):
    kinds = Counter(row["kind"] for row in inventory if row["group"] == group)
    for kind, (master, count) in MIX.items():
        if kinds[kind] != count:
            findings.append(f"{group} lists {kinds[kind]} {kind} of {count}")
if not inventory:
    findings.append(f"{args.inventory} lists no spare cell")
verdict("inventory", findings, f"{plural(len(findings), 'fault')} in {plural(len(inventory), 'row')} of {plural(len(members), 'group')}")

# Sum up
if worst_register:
    reach = f"worst register distance {worst_register[0]:.2f} um ({worst_register[1]} to {worst_register[2]})"
else:
    reach = "no register distance"
spread = f"worst spread {worst_spread[0]:.2f} um ({worst_spread[1]} in {worst_spread[2]})" if worst_spread else "no spread"
summary = f"{title}: {plural(len(registers), 'register')}, {plural(len(members), 'group')}, {reach}, {spread}"
print(summary)

# Write the report
if args.report:
    lines = [f"Spare cells of {design} in {args.def_file}", f"inventory {args.inventory}", summary, ""]
    lines.append(f"{'group':<12} {'cells':>5} {'centre x':>10} {'centre y':>10} {'spread':>8}")
    for group in sorted(members):
        if group in centres:
            widest = max(math.dist(centre(name), centres[group]) for name in placed[group])
            lines.append(f"{group:<12} {len(placed[group]):>5} {centres[group][0]:>10.3f} {centres[group][1]:>10.3f} {widest:>8.3f}")
        else:
            lines.append(f"{group:<12} {0:>5} {'-':>10} {'-':>10} {'-':>8}")
    lines += ["", "farthest registers"]
    lines += [f"  {name} {distance:.2f} um from {group}" for distance, name, group in distances[:20]]
    if used:
        lines += ["", "spare cells used by the fix (group, kind)"]
        kinds = {row["instance"]: row["kind"] for row in inventory}
        lines += [f"  {name} {group_of[name]} {kinds.get(name, '')}" for name in sorted(used)]
    lines += [""] + report
    try:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {args.report} ({error.strerror})")
    print(f"{title}: report in {args.report}")

sys.exit(1 if failed else 0)
