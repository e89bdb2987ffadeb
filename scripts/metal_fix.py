"""Metal-only fix of a routed, filled layout"""
import argparse
import json
import math
import re
import sys

CHANGED_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}
ANCHOR_LAYERS = ("M3", "M2", "M4")
# Second metal is the most crowded beside the cells, so a join there must be this much nearer (um)
ANCHOR_M2_PENALTY = 3.0
# A join keeps clear of the ends of its wire, where the wire's own vias sit, and takes a shorter wire
# only where no long one is this much nearer (um)
ANCHOR_INSET_UM = 0.12
ANCHOR_SHORT_PENALTY = 20.0
# A router fault this near a cut end of a joined wire belongs to the cut (um)
JOIN_MARGIN_UM = 0.06


class FixError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Technology and cell views

class Library:
    def __init__(self):
        self.layer_type = {}
        self.layer_order = []
        self.width = {}
        self.vias = {}
        self.macros = {}

    def read_lef(self, path):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise FixError(f"cannot read {path} ({error.strerror})")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                index = self.layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                index = self.via(lines, index, words[1])
            elif words[0] == "MACRO":
                index = self.macro(lines, index, words[1])

    def layer(self, lines, index, name):
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["TYPE"] and name not in self.layer_type:
                self.layer_type[name] = words[1]
                self.layer_order.append(name)
            if words[:1] == ["WIDTH"] and name not in self.width:
                self.width[name] = float(words[1])
        return index

    def via(self, lines, index, name):
        rects = []
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["LAYER"]:
                layer = words[1]
            if words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                rects.append((layer, x1, y1, x2, y2))
        self.vias.setdefault(name, rects)
        return index

    def macro(self, lines, index, name):
        pins = {}
        size = (0.0, 0.0)
        pin = None
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                pins[pin] = []
            elif words[:1] == ["OBS"]:
                pin = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin is not None:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[pin].append((layer, x1, y1, x2, y2))
            elif words[:1] == ["POLYGON"] and pin is not None:
                values = [float(value) for value in words[1:] if value != ";"]
                xs, ys = values[0::2], values[1::2]
                pins[pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
        self.macros[name] = (size, pins)
        return index


# Placement transform of a cell's shapes

def place(rect, size, location, orient, scale):
    layer, x1, y1, x2, y2 = rect
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        else:
            raise FixError(f"placement orientation {orient} is not handled")
        corners.append(point)
    xs = sorted(round(value * scale) + location[0] for value, _ in corners)
    ys = sorted(round(value * scale) + location[1] for _, value in corners)
    return (layer, xs[0], ys[0], xs[1], ys[1])


# DEF of the routed layout

class Net:
    def __init__(self, name, lines):
        self.name = name
        self.lines = lines
        text = " ".join(line.strip() for line in lines)
        head = text.split(" + ", 1)[0]
        self.pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.rule = None
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if match:
            self.rule = match.group(1)
        self.use = re.search(r"\+ USE (\S+)", text)
        self.changed = False
        self.routing = None

    def routing_statements(self):
        """The routing as a list of statements, each a list of words"""
        if self.routing is not None:
            return self.routing
        text = " ".join(line.strip() for line in self.lines)
        text = text.rstrip(";").strip()
        statements = []
        parts = re.split(r"(\+ ROUTED |\+ FIXED |\+ COVER | NEW )", text)
        for position in range(1, len(parts), 2):
            body = parts[position + 1]
            body = re.split(r" \+ (?!ROUTED|FIXED|COVER)", body)[0]
            statements.append(body.split())
        self.routing = statements
        return statements

    def text(self):
        lines = [f"    - {self.name}"]
        line = "     "
        for inst, pin in self.pins:
            item = f" ( {inst} {pin} )"
            if len(line) + len(item) > 100:
                lines.append(line)
                line = "     "
            line += item
        if self.pins:
            lines.append(line)
        if self.use:
            lines.append(f"      + USE {self.use.group(1)}")
        if self.rule:
            lines.append(f"      + NONDEFAULTRULE {self.rule}")
        statements = self.routing_statements()
        for number, words in enumerate(statements):
            lead = "      + ROUTED " if number == 0 else "      NEW "
            lines.append(lead + " ".join(words))
        lines[-1] += " ;"
        return [line + "\n" for line in lines]


class Layout:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        try:
            self.lines = open(path).readlines()
        except OSError as error:
            raise FixError(f"cannot read {path} ({error.strerror})")
        self.scale = 1000
        self.vias = {}
        self.rules = {}
        self.cells = {}
        self.nets = {}
        self.order = []
        self.nets_start = self.nets_end = None
        self.parse()

    def parse(self):
        section = None
        entry = []
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.scale = int(words[3])
            if words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS") and words[-1] == ";":
                section = words[0]
                if section == "NETS":
                    self.nets_start = number
                entry = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS":
                    self.nets_end = number
                section = None
                continue
            if section is None:
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            raw = entry
            text = " ".join(item.strip() for item in entry)
            first = entry[0].split()
            entry = []
            if section == "VIAS":
                rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                self.vias[first[1]] = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in rects]
            elif section == "NONDEFAULTRULES":
                widths = re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)
                self.rules[first[1]] = {layer: int(width) for layer, width in widths}
            elif section == "COMPONENTS":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    self.cells[first[1]] = (first[2], (int(match.group(1)), int(match.group(2))), match.group(3))
            elif section == "NETS":
                net = Net(first[1], raw)
                self.nets[first[1]] = net
                self.order.append(first[1])

    def write(self, path, extra_nets=()):
        with open(path, "w") as file:
            file.writelines(self.lines[:self.nets_start])
            file.write(f"NETS {len(self.order)} ;\n")
            for name in self.order:
                net = self.nets[name]
                file.writelines(net.text() if net.changed else net.lines)
            file.writelines(self.lines[self.nets_end:])

    # Geometry of one net

    def via_rects(self, name, x, y):
        if name in self.vias:
            rects = self.vias[name]
        elif name in self.library.vias:
            rects = [(layer, round(a * self.scale), round(b * self.scale), round(c * self.scale), round(d * self.scale))
                     for layer, a, b, c, d in self.library.vias[name]]
        else:
            raise FixError(f"via {name} has no shapes in the LEF or the DEF")
        return [(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in rects]

    def other_layer(self, via, layer):
        metals = [rect[0] for rect in self.via_rects(via, 0, 0) if self.library.layer_type.get(rect[0]) == "ROUTING"]
        others = [name for name in dict.fromkeys(metals) if name != layer]
        if len(others) != 1:
            raise FixError(f"via {via} does not join {layer} to one other layer")
        return others[0]

    def elements(self, net):
        """Each wire, via and patch of a net as (statement, kind, name, rects, words, points)"""
        result = []
        for number, words in enumerate(net.routing_statements()):
            layer = words[0]
            position = 1
            taper = False
            if position < len(words) and words[position] in ("TAPER",):
                taper = True
                position += 1
            if position < len(words) and words[position] in ("TAPERRULE", "STYLE"):
                raise FixError(f"net {net.name}: {words[position]} is not handled")
            width = self.width(net, layer, taper)
            point = None
            point_extension = 0
            previous_kind = None
            lead = [layer, "TAPER"] if taper else [layer]
            while position < len(words):
                word = words[position]
                if word == "(":
                    end = words.index(")", position)
                    values = words[position + 1:end]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else width // 2
                    if point is not None and previous_kind == "point":
                        words_out = lead + point_words(point, point_extension, width) + point_words((x, y), extension, width)
                        result.append((number, "wire", layer,
                                       [segment(layer, point, (x, y), width, point_extension, extension)], words_out,
                                       [point, (x, y)]))
                    point = (x, y)
                    point_extension = extension
                    previous_kind = "point"
                    position = end + 1
                elif word == "RECT":
                    end = words.index(")", position)
                    a, b, c, d = (int(value) for value in words[position + 2:end])
                    words_out = lead + point_words(point, width // 2, width) + ["RECT", "(", str(a), str(b), str(c), str(d), ")"]
                    result.append((number, "rect", layer, [(layer, point[0] + a, point[1] + b, point[0] + c, point[1] + d)],
                                   words_out, [point]))
                    previous_kind = "rect"
                    position = end + 1
                elif word in ("MASK", "VIRTUAL"):
                    raise FixError(f"net {net.name}: {word} is not handled")
                else:
                    rects = self.via_rects(word, point[0], point[1])
                    words_out = lead + point_words(point, width // 2, width) + [word]
                    result.append((number, "via", word, rects, words_out, [point]))
                    layer = self.other_layer(word, layer)
                    lead = [layer, "TAPER"] if taper else [layer]
                    width = self.width(net, layer, taper)
                    previous_kind = "via"
                    position += 1
        return result

    def width(self, net, layer, taper):
        if net.rule and not taper and layer in self.rules.get(net.rule, {}):
            return self.rules[net.rule][layer]
        if layer not in self.library.width:
            raise FixError(f"layer {layer} has no width in the LEF")
        return round(self.library.width[layer] * self.scale)

    def pin_rects(self, inst, pin):
        if inst == "PIN":
            return []
        if inst not in self.cells:
            raise FixError(f"no placed cell {plain(inst)} in {self.path}")
        master, location, orient = self.cells[inst]
        if master not in self.library.macros:
            raise FixError(f"cell {master} is not in the LEF files")
        size, pins = self.library.macros[master]
        if pin not in pins:
            raise FixError(f"cell {master} has no pin {pin}")
        return [place(rect, size, location, orient, self.scale) for rect in pins[pin]]


def point_words(point, extension, width):
    if extension == width // 2:
        return ["(", str(point[0]), str(point[1]), ")"]
    return ["(", str(point[0]), str(point[1]), str(extension), ")"]


def segment(layer, start, end, width, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            x1, x2 = x2, x1
            start_extension, end_extension = end_extension, start_extension
        return (layer, x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2 = y2, y1
            start_extension, end_extension = end_extension, start_extension
        return (layer, x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    raise FixError(f"diagonal wire on {layer}")


def touch(first, second):
    for layer, a, b, c, d in first:
        for other, e, f, g, h in second:
            if layer == other and a <= g and e <= c and b <= h and f <= d:
                return True
    return False


def layers_of(rects):
    return {rect[0] for rect in rects}


# The fix: pins moved to nets

def read_fix(path):
    moves = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise FixError(f"cannot read {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise FixError(f"{path}:{number}: expected 'instance pin net', found '{line.strip()}'")
        moves.append(tuple(words))
    return moves


def read_spares(path):
    spares = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise FixError(f"cannot read {path} ({error.strerror})")
    header = lines[0].split(",")
    for line in lines[1:]:
        if line.strip():
            row = dict(zip(header, line.split(",")))
            spares[row["instance"]] = row
    return spares


class Fix:
    def __init__(self, layout, moves, spares):
        self.layout = layout
        self.moves = moves
        self.spares = spares
        self.added = {}
        self.removed = {}
        self.created = []
        self.used_spares = []

    def apply(self):
        layout = self.layout
        cell_name = {plain(name): name for name in layout.cells}
        net_name = {plain(name): name for name in layout.nets}
        pin_net = {}
        for name, net in layout.nets.items():
            for inst, pin in net.pins:
                pin_net[(inst, pin)] = name
        for inst_plain, pin, target_plain in self.moves:
            if inst_plain not in cell_name:
                raise FixError(f"no cell {inst_plain} in the layout")
            inst = cell_name[inst_plain]
            if inst_plain.startswith("spare_") and inst_plain not in self.spares:
                raise FixError(f"{inst_plain} is not in the spare inventory")
            if inst_plain.startswith("spare_") and inst_plain not in self.used_spares:
                self.used_spares.append(inst_plain)
            master = layout.cells[inst][0]
            if pin not in layout.library.macros[master][1]:
                raise FixError(f"cell {inst_plain} ({master}) has no pin {pin}")
            if target_plain not in net_name:
                escaped = re.sub(r"([\[\]])", r"\\\1", target_plain)
                net = Net(escaped, [f"    - {escaped} + USE SIGNAL ;\n"])
                net.routing = []
                layout.nets[escaped] = net
                layout.order.append(escaped)
                net_name[target_plain] = escaped
                self.created.append(escaped)
            target = net_name[target_plain]
            source = pin_net.get((inst, pin))
            if source == target:
                raise FixError(f"{inst_plain}/{pin} is already on {target_plain}")
            if source is not None:
                old = layout.nets[source]
                old.routing_statements()
                old.pins = [item for item in old.pins if item != (inst, pin)]
                old.changed = True
                self.removed.setdefault(source, []).append((inst, pin))
                if (inst, pin) in self.added.get(source, []):
                    raise FixError(f"{inst_plain}/{pin} is moved twice")
            new = layout.nets[target]
            new.routing_statements()
            new.pins.append((inst, pin))
            new.changed = True
            self.added.setdefault(target, []).append((inst, pin))
            pin_net[(inst, pin)] = target

    def changed_nets(self):
        return [name for name in self.layout.order if self.layout.nets[name].changed]


# Pruning of wiring that led to pins moved away

def prune(layout, net, moved):
    """Cut every wire and via that touches a moved pin, then what this leaves dead on M1 to M4: wires with one
    neighbour and vias with nothing on one side. Shapes on held layers stay in place, with the wire below them,
    so that no held mask changes."""
    elements = layout.elements(net)
    cell_pins = [rects for rects in (layout.pin_rects(inst, pin) for inst, pin in net.pins) if rects]
    moved_pins = [layout.pin_rects(inst, pin) for inst, pin in moved]
    alive = set(range(len(elements)))
    low = {index for index in alive if layers_of(elements[index][3]) <= CHANGED_LAYERS}
    for index in sorted(alive):
        if any(touch(elements[index][3], rects) for rects in moved_pins):
            if index not in low:
                raise FixError(f"net {plain(net.name)}: a shape on a held layer touches a moved pin")
            alive.discard(index)
    neighbours = {index: set() for index in alive}
    for first in alive:
        for second in alive:
            if first < second and touch(elements[first][3], elements[second][3]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    terminal = {index for index in alive if any(touch(elements[index][3], rects) for rects in cell_pins)}
    terminal |= {index for index in alive & low if neighbours[index] - low}
    changed = True
    while changed:
        changed = False
        for index in sorted(alive & low):
            if index in terminal:
                continue
            if len(neighbours[index] & alive) <= 1 or dead_side(elements, index, neighbours[index] & alive):
                alive.discard(index)
                changed = True
    kept = sorted(alive)
    removed = [elements[index] for index in range(len(elements)) if index not in alive]
    stubs = [elements[index] for index in kept if index not in low and len(neighbours[index] & alive) <= 1]
    if removed:
        rebuild(net, elements, kept)
    return removed, stubs


def dead_side(elements, index, others):
    """A via that meets nothing on its lower or its upper metal"""
    if elements[index][1] != "via":
        return False
    rects = elements[index][3]
    metals = [rect for rect in rects if not rect[0].startswith("V")]
    for rect in metals:
        if not any(touch([rect], elements[other][3]) for other in others):
            return True
    return False


def rebuild(net, elements, kept):
    """Keep whole statements whose elements all stay, and write the rest element by element"""
    statements = net.routing_statements()
    by_statement = {}
    for index, element in enumerate(elements):
        by_statement.setdefault(element[0], []).append(index)
    keep = set(kept)
    result = []
    for number, words in enumerate(statements):
        indexes = by_statement.get(number, [])
        if all(index in keep for index in indexes):
            result.append(words)
        else:
            result.extend(elements[index][4] for index in indexes if index in keep)
    net.routing = result


def components(elements, pins):
    """Groups of elements and pins that touch, by union-find"""
    items = [element[3] for element in elements] + [rects for rects in pins if rects]
    parent = list(range(len(items)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if touch(items[first], items[second]):
                parent[find(first)] = find(second)
    return len({find(index) for index in range(len(items))})


def anchor_for(layout, net, elements, new_pins):
    centres = []
    for inst, pin in new_pins:
        for layer, a, b, c, d in layout.pin_rects(inst, pin):
            centres.append(((a + c) / 2, (b + d) / 2))
    if not centres:
        raise FixError(f"net {plain(net.name)}: the new pins have no shapes")
    x = sum(point[0] for point in centres) / len(centres)
    y = sum(point[1] for point in centres) / len(centres)
    best = None
    inset = round(ANCHOR_INSET_UM * layout.scale)
    for element in elements:
        if element[1] != "wire" or element[2] not in ANCHOR_LAYERS:
            continue
        layer, a, b, c, d = element[3][0]
        distance = abs((a + c) / 2 - x) + abs((b + d) / 2 - y)
        if layer == "M2":
            distance += ANCHOR_M2_PENALTY * layout.scale
        if max(c - a, d - b) < 3 * inset:
            distance += ANCHOR_SHORT_PENALTY * layout.scale
        if best is None or distance < best[0]:
            best = (distance, element[3][0])
    if best is None:
        raise FixError(f"net {plain(net.name)}: no wire on {'/'.join(ANCHOR_LAYERS)} to join the new pins to")
    layer, a, b, c, d = best[1]
    inset = min(inset, max(0, (max(c - a, d - b) - 2 * min(c - a, d - b)) // 2))
    if c - a > d - b:
        pin = (layer, a + inset, b, c - inset, d)
    else:
        pin = (layer, a, b + inset, c, d - inset)
    return best[1], pin, best[0] / layout.scale


def tcl_word(text):
    return "{" + text + "}"


def prepare(arguments):
    library = Library()
    for path in arguments.lef:
        library.read_lef(path)
    layout = Layout(arguments.start, library)
    print(f"metal_fix: read {len(layout.cells)} cells and {len(layout.nets)} nets of {arguments.start}")
    fix = Fix(layout, read_fix(arguments.fix), read_spares(arguments.spares))
    fix.apply()
    print(f"metal_fix: moved {len(fix.moves)} pins of {len(fix.used_spares)} spare cells, created {len(fix.created)} nets")
    plan = []
    report = {"spares": fix.used_spares, "nets": []}
    original = {name: layout.elements(layout.nets[name]) for name in fix.changed_nets()}
    for name in fix.changed_nets():
        net = layout.nets[name]
        removed, stubs = prune(layout, net, fix.removed[name]) if name in fix.removed else ([], [])
        elements = layout.elements(net)
        pins = [layout.pin_rects(inst, pin) for inst, pin in net.pins]
        added = fix.added.get(name, [])
        loose = [item for item in added if not any(touch(element[3], layout.pin_rects(*item)) for element in elements)]
        entry = {"net": plain(name), "pins_removed": [f"{plain(i)}/{p}" for i, p in fix.removed.get(name, [])],
                 "pins_added": [f"{plain(i)}/{p}" for i, p in added], "elements_removed": len(removed),
                 "layers_removed": sorted({layer for element in removed for layer in layers_of(element[3])}),
                 "held_dead_ends": len(stubs)}
        whole = name in fix.removed and all(layers_of(element[3]) <= CHANGED_LAYERS for element in original[name])
        if whole and len(net.pins) > 1:
            kind = "reroute"
            net.routing = []
            plan.append({"net": name, "kind": "new", "pins": net.pins})
        elif whole:
            kind = "cut"
            net.routing = []
        elif not loose:
            kind = "cut"
            if len(net.pins) > 1 and components(elements, pins) != 1:
                raise FixError(f"net {plain(name)}: its wiring falls apart once the moved pins are cut off")
        elif not elements:
            kind = "new"
            plan.append({"net": name, "kind": kind, "pins": net.pins})
        else:
            kind = "extend"
            anchor, pin, distance = anchor_for(layout, net, elements, loose)
            entry["anchor"] = list(anchor)
            entry["anchor_distance_um"] = round(distance, 3)
            plan.append({"net": name, "kind": kind, "pins": loose, "anchor": list(anchor), "pin": list(pin),
                         "scratch": f"fix_route_{len(plan)}"})
        entry["kind"] = kind
        report["nets"].append(entry)
        print(f"metal_fix: {kind:6} {plain(name)}: {len(fix.removed.get(name, []))} pins off, {len(added)} pins on,"
              f" {len(removed)} wires and vias cut")
    layout.write(arguments.out)
    with open(arguments.plan + ".json", "w") as file:
        json.dump(plan, file, indent=1)
    with open(arguments.plan, "w") as file:
        file.write("# Nets that the scratch session routes: name, kind, scratch name, joined wire, pins, join shape\n")
        file.write("set fix_nets {\n")
        for item in plan:
            pins = " ".join(tcl_word(inst) + " " + pin for inst, pin in item["pins"])
            anchor = " ".join(str(value) for value in item.get("anchor", []))
            pin = " ".join(str(value) for value in item.get("pin", []))
            file.write(f"  {{{tcl_word(item['net'])} {item['kind']} {item.get('scratch', '-')} {{{anchor}}} {{{pins}}}"
                       f" {{{pin}}}}}\n")
        file.write("}\n")
    if arguments.inventory_out:
        write_inventory(arguments.spares, arguments.inventory_out, fix.used_spares, arguments.release)
    report["changed_nets"] = len(report["nets"])
    with open(arguments.report, "w") as file:
        json.dump(report, file, indent=1)
    print(f"metal_fix: {report['changed_nets']} changed nets, {len(plan)} to route, written {arguments.out}")


def write_inventory(source, path, used, release):
    """The spare inventory with a column that names the release using each cell"""
    lines = open(source).read().splitlines()
    with open(path, "w") as file:
        file.write(lines[0] + ",used_by\n")
        for line in lines[1:]:
            if line.strip():
                name = line.split(",", 1)[0]
                file.write(line + "," + (release if name in used else "") + "\n")


def split_at_joins(layout, net, anchor, new_elements):
    """Break the joined wire at each point where the new wiring meets its axis, so that both share a point"""
    layer, x1, y1, x2, y2 = anchor
    upright = y2 - y1 > x2 - x1
    axis = (x1 + x2) // 2 if upright else (y1 + y2) // 2
    joins = set()
    for element in new_elements:
        if layer not in layers_of(element[3]):
            continue
        for x, y in element[5]:
            if upright and x == axis and y1 <= y <= y2:
                joins.add(y)
            if not upright and y == axis and x1 <= x <= x2:
                joins.add(x)
    elements = layout.elements(net)
    target = next((index for index, element in enumerate(elements)
                   if element[1] == "wire" and tuple(element[3][0]) == tuple(anchor)), None)
    if target is None:
        raise FixError(f"net {plain(net.name)}: its joined wire is gone")
    start, end = elements[target][5]
    key = 1 if upright else 0
    low, high = sorted((start[key], end[key]))
    cuts = sorted(value for value in joins if low < value < high)
    if cuts:
        lead = elements[target][4][:elements[target][4].index("(")]
        stops = [low] + cuts + [high]
        pieces = []
        for first, second in zip(stops, stops[1:]):
            if upright:
                pieces.append(lead + ["(", str(axis), str(first), ")", "(", str(axis), str(second), ")"])
            else:
                pieces.append(lead + ["(", str(first), str(axis), ")", "(", str(second), str(axis), ")"])
        statements = net.routing_statements()
        number = elements[target][0]
        rebuilt = []
        for index, element in enumerate(elements):
            if element[0] != number:
                continue
            rebuilt.extend(pieces if index == target else [element[4]])
        net.routing = statements[:number] + rebuilt + statements[number + 1:]
    return sorted(joins)


def redundant_free(scratch, source, anchor):
    """The scratch part's paths without the wires and patches that lie inside the joined wire, which would
    close a loop with it once joined"""
    layer, x1, y1, x2, y2 = anchor
    inside = set()
    for element in scratch.elements(source):
        if element[1] == "via":
            continue
        rect = element[3][0]
        if rect[0] == layer and x1 <= rect[1] and rect[3] <= x2 and y1 <= rect[2] and rect[4] <= y2:
            inside.add(element[0])
    drops = {number for number in inside
             if all(element[0] != number or element[1] != "via" for element in scratch.elements(source))}
    return [words for number, words in enumerate(source.routing_statements()) if number not in drops]


def statement_points(layout, words):
    """Each point of a path with its layer, in order; a via's point counts on both its layers"""
    points = []
    layer = words[0]
    point = None
    position = 1
    while position < len(words):
        word = words[position]
        if word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if words[position - 1] != "RECT":
                points.append((x, y, layer))
            position = end + 1
        elif word == "RECT":
            position = words.index(")", position) + 1
        elif word in ("TAPER", "MASK") or word.isdigit():
            position += 1
        else:
            layer = layout.other_layer(word, layer)
            points.append((point[0], point[1], layer))
            position += 1
    return points


def is_via(layout, word):
    return word in layout.vias or word in layout.library.vias


def ordered(layout, net, statements, name):
    """Order new paths so that each begins on a point that the net already has on the same layer, turning
    plain wires round and starting a lone via from its other layer where that is the known one"""
    known = {point for words in net.routing_statements() for point in statement_points(layout, words)}
    pending = list(statements)
    result = []
    while pending:
        progress = False
        for words in list(pending):
            points = statement_points(layout, words)
            vias = [word for word in words if is_via(layout, word)]
            plain_wire = not vias and "RECT" not in words and len(points) == 2
            lone_via = len(vias) == 1 and words[-1] == vias[0] and len(points) == 2
            if points[0] in known:
                placed = words
            elif plain_wire and points[-1] in known:
                placed = reverse_wire(words)
            elif lone_via and points[1] in known:
                placed = [points[1][2]] + words[1:]
            else:
                continue
            result.append(placed)
            known.update(statement_points(layout, placed))
            pending.remove(words)
            progress = True
        if not progress:
            raise FixError(f"net {name}: {len(pending)} new paths begin on no point of the net")
    return result


def reverse_wire(words):
    """A two-point wire drawn from its other end"""
    lead = words[:words.index("(")]
    first = words.index("(")
    second = words.index("(", first + 1)
    x1, y1 = words[first + 1], words[first + 2]
    x2 = x1 if words[second + 1] == "*" else words[second + 1]
    y2 = y1 if words[second + 2] == "*" else words[second + 2]
    return lead + ["(", x2, y2, ")", "(", x1, y1, ")"]


def near(box, rect, margin):
    return box[0] <= rect[2] + margin and rect[0] - margin <= box[2] and box[1] <= rect[3] + margin and rect[1] - margin <= box[3]


def cut_ends(anchor, pin):
    """The four edges across a joined wire where the scratch session cut it: its two ends and the join's two ends"""
    x1, y1, x2, y2 = anchor
    if y2 - y1 > x2 - x1:
        return [(x1, y, x2, y) for y in (y1, y2, pin[1], pin[3])]
    return [(x, y1, x, y2) for x in (x1, x2, pin[0], pin[2])]


def read_drc(path):
    violations = []
    try:
        text = open(path).read()
    except OSError as error:
        raise FixError(f"cannot read {path} ({error.strerror})")
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip()
        sources = re.findall(r"net:([^\s]+)", block)
        unnamed = len(re.findall(r"net:(?=\s|$)", block))
        others = re.findall(r"(?:inst|iterm|bterm|obs|pin|blockage):(\S+)", block)
        match = re.search(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)", block)
        box = tuple(float(value) for value in match.groups()) if match else None
        violations.append((kind, sources, others + [""] * unnamed, box, " ".join(block.split())[:200]))
    return violations


def splice(arguments):
    library = Library()
    for path in arguments.lef:
        library.read_lef(path)
    layout = Layout(arguments.pruned, library)
    scratch = Layout(arguments.scratch, library)
    plan = json.load(open(arguments.plan + ".json"))
    report = json.load(open(arguments.report))
    names = {}
    added_layers = set()
    new_wires = []
    for item in plan:
        net = layout.nets[item["net"]]
        source = scratch.nets.get(item["scratch"] if item["kind"] == "extend" else item["net"])
        if source is None or not source.routing_statements():
            raise FixError(f"net {plain(item['net'])} was not routed in the scratch session")
        new_elements = scratch.elements(source)
        new_wires.extend(element[3][0] for element in new_elements if element[1] == "wire")
        for element in new_elements:
            for layer in layers_of(element[3]):
                if layer not in CHANGED_LAYERS:
                    raise FixError(f"net {plain(item['net'])}: new wiring on held layer {layer}")
                added_layers.add(layer)
        if item["kind"] == "extend":
            joins = split_at_joins(layout, net, item["anchor"], new_elements)
            if not joins:
                raise FixError(f"net {plain(item['net'])}: the new wiring meets its joined wire at no point of its axis")
            kept = redundant_free(scratch, source, item["anchor"])
            net.routing = net.routing_statements() + ordered(layout, net, kept, plain(item["net"]))
        else:
            net.routing = source.routing_statements()
        net.changed = True
        names[item.get("scratch", item["net"])] = item["net"]
        names[item["net"]] = item["net"]
        print(f"metal_fix: {item['kind']:6} {plain(item['net'])}: {len(new_elements)} new wires and vias")

    # Judge what the router left. Only faults at a join may stand: between a net's wires and its own scratch part,
    # which are one net once joined, and at the ends of the cut that the join made in the net's wire, which the
    # wire closes again. Cut spacing holds within a net too, so it never stands.
    joins = {item["net"]: (item["anchor"], item.get("pin", item["anchor"])) for item in plan if item["kind"] == "extend"}
    margin = round(JOIN_MARGIN_UM * layout.scale)
    faults = []
    for kind, sources, others, box, text in read_drc(arguments.drc):
        real = {names.get(name, name) for name in sources}
        own = False
        if box is not None and "Cut" not in kind:
            box = [round(value * layout.scale) for value in box]
            for name in real & set(joins):
                anchor, pin = joins[name]
                if len(real) == 1 and near(box, anchor[1:], 2 * margin):
                    own = True
                if any(near(box, edge, margin) for edge in cut_ends(anchor[1:], pin[1:])):
                    own = True
        if not own:
            faults.append(text)
    if faults:
        for text in faults[:20]:
            print(f"metal_fix: router fault {text}")
        raise FixError(f"{len(faults)} router faults besides the joins of the scratch nets")

    # Check that every changed net joins all its pins in one piece
    for entry in report["nets"]:
        name = next(key for key in layout.nets if plain(key) == entry["net"])
        net = layout.nets[name]
        if len(net.pins) < 2:
            continue
        elements = layout.elements(net)
        pins = [layout.pin_rects(inst, pin) for inst, pin in net.pins]
        for (inst, pin), rects in zip(net.pins, pins):
            if rects and not any(touch(element[3], rects) for element in elements):
                raise FixError(f"net {entry['net']}: pin {plain(inst)}/{pin} is not reached")
        if components(elements, pins) != 1:
            raise FixError(f"net {entry['net']}: the wiring is in more than one piece")
    layout.write(arguments.out)
    report["new_layers"] = sorted(added_layers)
    report["new_wires"] = [list(rect) for rect in new_wires]
    report["router_faults_at_joins"] = len(read_drc(arguments.drc))
    with open(arguments.report, "w") as file:
        json.dump(report, file, indent=1)
    print(f"metal_fix: {len(plan)} nets routed on {', '.join(sorted(added_layers))}; every changed net is whole;"
          f" written {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="move the pins, cut dead wiring and plan the routing")
    first.add_argument("--start", required=True)
    first.add_argument("--lef", action="append", required=True)
    first.add_argument("--fix", required=True)
    first.add_argument("--spares", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--report", required=True)
    first.add_argument("--inventory-out", help="spare inventory with the used cells marked")
    first.add_argument("--release", default="1.3", help="release named in the used_by column")
    second = commands.add_parser("splice", help="join the scratch session's wiring to the changed nets")
    second.add_argument("--pruned", required=True)
    second.add_argument("--scratch", required=True)
    second.add_argument("--lef", action="append", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--drc", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
        else:
            splice(arguments)
    except (FixError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"FAIL metal_fix: {error}")


if __name__ == "__main__":
    main()
