#!/usr/bin/env python3
"""Spare-cell groups of one level"""

import argparse
import bisect
import collections
import fnmatch
import math
import re
import sys

# Cells of one group, largest first so that the flops find room before the gates
MIX = [
    ("flop", "SDFHx1_ASAP7_75t_R", 2),
    ("xor2", "XOR2x2_ASAP7_75t_R", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("oai22", "OAI22x1_ASAP7_75t_R", 1),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("buf", "BUFx2_ASAP7_75t_R", 2),
    ("inv", "INVx2_ASAP7_75t_R", 4),
    ("tie", "TIELOx1_ASAP7_75t_R", 1),
]
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_CELL = re.compile(r"^(ICG|CKINV|CKBUF)")


def fail(message):
    print(f"FAIL spare placement: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size, class and pin directions of each macro"""
    macros = {}
    for path in paths:
        name = None
        pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


class Layout:
    """Rows, cells, blockages and nets of a routed DEF"""

    def __init__(self, path, macros):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        self.unit = int(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M).group(1))
        self.rows = []
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M):
            name, site, x, y, orient, count, step = match.groups()
            self.rows.append({"name": name, "x": int(x), "y": int(y), "orient": orient, "count": int(count), "step": int(step)})
        if not self.rows:
            fail(f"{path} has no rows")
        self.site = self.rows[0]["step"]
        self.row_height = round(0.27 * self.unit)

        self.cells = {}
        section = self.section(text, "COMPONENTS", path)
        for statement in section.split(";"):
            tokens = statement.split()
            if not tokens:
                continue
            if tokens[0] != "-" or len(tokens) < 3:
                fail(f"{path}: cannot read component '{statement.strip()[:60]}'")
            name, master = unescape(tokens[1]), tokens[2]
            if master not in macros:
                fail(f"{path}: {name} is a {master}, which no LEF defines")
            cell = {"master": master, "status": None, "halo": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    orient = tokens[index + 5]
                    width, height = (round(value * self.unit) for value in macros[master]["size"])
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cell.update(status=token, x=x, y=y, orient=orient, box=[x, y, x + width, y + height])
                if token == "HALO":
                    cell["halo"] = [int(value) for value in tokens[index + 1:index + 5]]
            self.cells[name] = cell

        self.blockages = []
        section = self.section(text, "BLOCKAGES", path, optional=True)
        for statement in section.split(";"):
            if "PLACEMENT" in statement and "PARTIAL" not in statement:
                numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                self.blockages.append(("soft" if "SOFT" in statement else "hard", numbers[:4]))

        self.fences = []
        section = self.section(text, "REGIONS", path, optional=True)
        for statement in section.split(";"):
            if "FENCE" in statement:
                numbers = [int(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for value in value]
                self.fences.append(numbers[:4])

        self.nets = {}
        self.pin_net = {}
        section = self.section(text, "NETS", path)
        for statement in section.split(";"):
            tokens = statement.split()
            if not tokens:
                continue
            name = unescape(tokens[1])
            connections = []
            index = 2
            while index + 3 < len(tokens) and tokens[index] == "(":
                connections.append((unescape(tokens[index + 1]), tokens[index + 2]))
                index += 4
            self.nets[name] = connections
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = name

    @staticmethod
    def section(text, name, path, optional=False):
        match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            if optional:
                return ""
            fail(f"{path} has no {name} section")
        return match.group(1)


class Rows:
    """Free sites of each row, as sorted intervals of site indices"""

    def __init__(self, layout, macros, exclusions, spread):
        self.layout = layout
        self.rows = sorted(layout.rows, key=lambda row: (row["y"], row["x"]))
        self.by_y = collections.defaultdict(list)
        for index, row in enumerate(self.rows):
            self.by_y[row["y"]].append(index)
        self.ys = sorted(self.by_y)
        self.free = []
        self.occupants = []
        height = layout.row_height
        occupied = collections.defaultdict(list)
        for name, cell in layout.cells.items():
            if "box" not in cell:
                continue
            box = list(cell["box"])
            if cell["halo"]:
                box = [box[0] - cell["halo"][0], box[1] - cell["halo"][1], box[2] + cell["halo"][2], box[3] + cell["halo"][3]]
            for y in self.rows_between(box[1], box[3]):
                occupied[y].append((box[0], box[2], name))
        for box in exclusions:
            for y in self.rows_between(box[1], box[3]):
                occupied[y].append((box[0], box[2], None))
        for row in self.rows:
            step = row["step"]
            start, end = row["x"], row["x"] + row["count"] * step
            spans = sorted((low, high) for low, high, _ in occupied[row["y"]] if high > start and low < end)
            free = []
            cursor = start
            for low, high in spans:
                if low > cursor:
                    free.append([cursor, low])
                cursor = max(cursor, high)
            if cursor < end:
                free.append([cursor, end])
            # keep whole sites only
            sites = []
            for low, high in free:
                first = start + math.ceil((low - start) / step) * step
                last = start + math.floor((high - start) / step) * step
                if last > first:
                    sites.append([first, last])
            self.free.append(sites)
            cells = sorted((low, high, name) for low, high, name in occupied[row["y"]]
                           if name is not None and high > start and low < end and layout.cells[name]["box"][3] - layout.cells[name]["box"][1] == height)
            self.occupants.append(cells)

    def rows_between(self, low, high):
        first = bisect.bisect_left(self.ys, low - self.layout.row_height + 1)
        last = bisect.bisect_left(self.ys, high)
        return self.ys[first:last]

    def rows_near(self, y, reach):
        return [index for ry in self.rows_between(y - reach, y + reach) for index in self.by_y[ry]]


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def pack(rows, centre, widths, reach, unit):
    """Place each width on free sites whose cell centre lies within reach of the centre"""
    height = rows.layout.row_height
    taken = collections.defaultdict(list)
    places = []
    for width in widths:
        best = None
        for index in rows.rows_near(centre[1], reach + height):
            row = rows.rows[index]
            cy = row["y"] + height / 2
            dy = abs(cy - centre[1])
            if dy > reach:
                continue
            half = math.sqrt(reach * reach - dy * dy)
            for low, high in free_after(rows.free[index], taken[index]):
                if high - low < width:
                    continue
                # the site nearest the centre inside this interval
                ideal = centre[0] - width / 2
                x = min(max(ideal, low), high - width)
                x = row["x"] + round((x - row["x"]) / row["step"]) * row["step"]
                if x < low:
                    x += row["step"]
                if x + width > high:
                    x -= row["step"]
                if x < low or x + width > high:
                    continue
                dx = abs(x + width / 2 - centre[0])
                if dx > half:
                    continue
                score = math.hypot(dx, dy)
                if best is None or score < best[0]:
                    best = (score, index, x)
        if best is None:
            return None
        _, index, x = best
        taken[index].append((x, x + width))
        places.append((index, x))
    return places


def free_after(free, taken):
    if not taken:
        return free
    result = []
    for low, high in free:
        cursor = low
        for start, end in sorted(taken):
            if end <= cursor or start >= high:
                continue
            if start > cursor:
                result.append([cursor, start])
            cursor = max(cursor, end)
        if cursor < high:
            result.append([cursor, high])
    return result


def commit(rows, places, widths):
    for (index, x), width in zip(places, widths):
        new = []
        for low, high in rows.free[index]:
            if x >= low and x + width <= high:
                if x > low:
                    new.append([low, x])
                if x + width < high:
                    new.append([x + width, high])
            else:
                new.append([low, high])
        rows.free[index] = new


def make_room(rows, layout, centre, width, reach, max_move, movable):
    """Open a gap of width in a row near the centre by moving unchanged cells along their row"""
    height = layout.row_height
    best = None
    for index in rows.rows_near(centre[1], reach + height):
        row = rows.rows[index]
        dy = abs(row["y"] + height / 2 - centre[1])
        if dy > reach:
            continue
        half = math.sqrt(reach * reach - dy * dy)
        cells = [item for item in rows.occupants[index]]
        step = row["step"]
        bounds = (row["x"], row["x"] + row["count"] * step)
        target = centre[0] - width / 2
        for slot in range(len(cells) + 1):
            left = cells[:slot]
            right = cells[slot:]
            gap_low = left[-1][1] if left else bounds[0]
            gap_high = right[0][0] if right else bounds[1]
            need = width - (gap_high - gap_low)
            if need <= 0 or need > 2 * max_move:
                continue
            for push_left in range(0, need + step, step):
                push_right = max(need - push_left, 0)
                moves = shift_chain(left[::-1], -push_left, bounds, max_move, movable, layout)
                if moves is None:
                    continue
                more = shift_chain(right, push_right, bounds, max_move, movable, layout)
                if more is None:
                    continue
                x = gap_low - push_left
                if abs(x + width / 2 - centre[0]) > half or not (gap_low - push_left <= x and x + width <= gap_high + push_right):
                    continue
                cost = (len(moves) + len(more), math.hypot(x + width / 2 - centre[0], dy))
                if best is None or cost < best[0]:
                    best = (cost, index, x, moves + more)
    return best


def shift_chain(cells, shift, bounds, max_move, movable, layout):
    """Move cells, nearest first, by shift; each pushes the next only as far as it must"""
    moves = []
    if shift == 0:
        return moves
    wanted = abs(shift)
    previous_edge = None
    for low, high, name in cells:
        if shift < 0:
            edge = (previous_edge if previous_edge is not None else None)
            overlap = wanted if edge is None else max(0, high - edge)
        else:
            edge = previous_edge
            overlap = wanted if edge is None else max(0, edge - low)
        if overlap <= 0:
            break
        if name not in movable or overlap > max_move:
            return None
        if shift < 0:
            new_low = low - overlap
            if new_low < bounds[0]:
                return None
            previous_edge = new_low
            moves.append((name, -overlap))
        else:
            new_high = high + overlap
            if new_high > bounds[1]:
                return None
            previous_edge = new_high
            moves.append((name, overlap))
    return moves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--share", type=float, default=0.01, help="spare share of the level's cell area")
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance from a register to a group, um")
    parser.add_argument("--spread", type=float, default=5.0, help="largest distance from a group's cell to its centre, um")
    parser.add_argument("--max-move", type=float, default=2.0, help="largest move of an unchanged cell, um")
    parser.add_argument("--channel", action="append", default=[], help="x0,y0,x1,y1 in um of a channel, where no spare may go")
    parser.add_argument("--focus", action="append", default=[],
                        help="UNIT=PATTERN[,PATTERN] of logic that a fix most likely touches; each unit gets a group more")
    parser.add_argument("--leaf-exclude", action="append", default=[],
                        help="instance pattern of registers clocked apart on purpose, whose leaves take no spare flop")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    for _, master, _ in MIX:
        if master not in macros:
            fail(f"no LEF defines {master}")
    print(f"spare: reading {args.def_path}")
    layout = Layout(args.def_path, macros)
    unit = layout.unit
    if any(name.startswith("spare_") for name in layout.cells):
        fail("the start layout already holds spare cells")

    # Where spares may not go: channels, fences, hard blockages
    channels = []
    for text in args.channel:
        values = [round(float(value) * unit) for value in text.split(",")]
        if len(values) != 4:
            fail(f"cannot read the channel '{text}'")
        channels.append(values)
    exclusions = list(channels)
    exclusions += layout.fences
    exclusions += [box for kind, box in layout.blockages if kind == "hard"]

    # Registers, cell area and the group count
    registers = {}
    exempt = []
    area = 0.0
    for name, cell in layout.cells.items():
        info = macros[cell["master"]]
        if info["class"].startswith("CORE") and "WELLTAP" not in info["class"] and "ENDCAP" not in info["class"] \
                and not cell["master"].startswith("TAPCELL"):
            area += info["size"][0] * info["size"][1]
        if REGISTER.match(cell["master"]) and "box" in cell:
            box = cell["box"]
            point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in channels):
                exempt.append(name)
            else:
                registers[name] = point
    if not registers:
        fail("the level has no registers")
    widths_um = [macros[master]["size"][0] for _, master, count in MIX for _ in range(count)]
    group_area = sum(widths_um) * 0.27
    planned = math.ceil(args.share * area / group_area)
    print(f"spare: {len(registers)} registers, {len(exempt)} more in the channels, cell area {area:.1f} um2, group {group_area:.3f} um2, "
          f"{args.share * 100:.1f}% gives {planned} groups")

    rows = Rows(layout, macros, exclusions, args.spread)
    widths = [round(width * unit) for width in widths_um]
    reach = args.reach * unit
    spread = args.spread * unit
    margin = 0.5 * unit

    # Candidate centres on a 2 um grid near registers, each kept only if a whole group fits around it
    buckets = collections.defaultdict(list)
    for name, point in registers.items():
        buckets[(int(point[0] // reach), int(point[1] // reach))].append(name)
    xs = [box["x"] for box in layout.rows] + [box["x"] + box["count"] * box["step"] for box in layout.rows]
    ys = [box["y"] for box in layout.rows]
    grid = 2 * unit
    candidates = []
    in_reach = []
    for cy in range(min(ys), max(ys) + 1, grid):
        for cx in range(min(xs), max(xs) + 1, grid):
            centre = (cx, cy)
            if excluded(centre, exclusions):
                continue
            near = []
            bx, by = int(cx // reach), int(cy // reach)
            for i in (-1, 0, 1):
                for j in (-1, 0, 1):
                    for name in buckets.get((bx + i, by + j), []):
                        if distance(registers[name], centre) <= reach - 2 * margin - spread / 2:
                            near.append(name)
            if near and pack(rows, centre, widths, spread - margin, unit) is not None:
                candidates.append(centre)
                in_reach.append(near)
    print(f"spare: {len(candidates)} candidate centres")

    groups = []
    moved = {}

    def place_group(centre, allow_moves):
        places = pack(rows, centre, widths, spread - margin, unit)
        group_moves = []
        if places is None and allow_moves:
            # open a site for each cell that finds none, moving unchanged cells along their row
            places = []
            trial = []
            for width in widths:
                found = pack(rows, centre, trial + [width], spread - margin, unit)
                if found is None:
                    room = make_room(rows, layout, centre, width, spread - margin, round(args.max_move * unit), movable, )
                    if room is None:
                        return None
                    _, index, x, moves = room
                    apply_moves(index, moves)
                    group_moves += moves
                    found = pack(rows, centre, trial + [width], spread - margin, unit)
                    if found is None:
                        return None
                trial.append(width)
            places = found
        if places is None:
            return None
        commit(rows, places, widths)
        cells = []
        for (index, x), width, (kind, master) in zip(places, widths, kinds):
            row = rows.rows[index]
            cells.append({"kind": kind, "master": master, "x": x, "y": row["y"], "orient": row["orient"], "width": width})
        group = {"centre": centre, "cells": cells, "moves": group_moves}
        groups.append(group)
        return group

    def apply_moves(index, moves):
        for name, shift in moves:
            cell = layout.cells[name]
            cell["x"] += shift
            cell["box"][0] += shift
            cell["box"][2] += shift
            moved[name] = moved.get(name, 0) + shift
        # rebuild the row's occupants and free sites from the moved cells
        row = rows.rows[index]
        updated = []
        for low, high, name in rows.occupants[index]:
            if name in layout.cells:
                box = layout.cells[name]["box"]
                updated.append((box[0], box[2], name))
        rows.occupants[index] = sorted(updated)
        step = row["step"]
        start, end = row["x"], row["x"] + row["count"] * step
        spans = sorted((low, high) for low, high, _ in rows.occupants[index])
        taken_by_spares = [(cell["x"], cell["x"] + cell["width"]) for group in groups for cell in group["cells"]
                           if cell["y"] == row["y"] and start <= cell["x"] < end]
        spans = sorted(spans + taken_by_spares)
        free = []
        cursor = start
        for low, high in spans:
            if low > cursor:
                free.append([cursor, low])
            cursor = max(cursor, high)
        if cursor < end:
            free.append([cursor, end])
        rows.free[index] = free

    kinds = [(kind, master) for kind, master, count in MIX for _ in range(count)]

    # Cells that may move: single-row logic cells that are neither registers nor on a clock net
    clock_nets = set()
    for name, cell in layout.cells.items():
        if REGISTER.match(cell["master"]) or CLOCK_CELL.match(cell["master"]):
            for pin in ("CLK", "GCLK"):
                net = layout.pin_net.get((name, pin))
                if net:
                    clock_nets.add(net)
    on_clock = {instance for net in clock_nets for instance, _ in layout.nets.get(net, [])}
    movable = set()
    for name, cell in layout.cells.items():
        info = macros[cell["master"]]
        if cell.get("status") == "PLACED" and info["class"] == "CORE" and not REGISTER.match(cell["master"]) \
                and name not in on_clock and not cell["master"].startswith(("TAPCELL", "TIE")):
            movable.add(name)

    # Cover every register, taking each time the centre that reaches the most registers still uncovered
    uncovered = set(registers)
    used = [False] * len(candidates)
    while uncovered:
        best = None
        for index, near in enumerate(in_reach):
            if used[index]:
                continue
            count = sum(1 for name in near if name in uncovered)
            if count and (best is None or count > best[0]):
                best = (count, index)
        if best is None:
            break
        used[best[1]] = True
        group = place_group(candidates[best[1]], False)
        if group is None:
            continue
        for name in list(uncovered):
            if distance(registers[name], group_centre(group)) <= reach - margin:
                uncovered.discard(name)
    print(f"spare: {len(groups)} groups cover all but {len(uncovered)} registers on free sites")

    # Registers still out of reach get groups that open sites by bounded moves
    while uncovered:
        name = sorted(uncovered)[0]
        point = registers[name]
        placed = None
        for radius in range(0, round(args.reach) - 3, 2):
            ring = [(point[0] + radius * unit * math.cos(a / 8 * math.pi), point[1] + radius * unit * math.sin(a / 8 * math.pi))
                    for a in range(16)] if radius else [point]
            for centre in ring:
                centre = (round(centre[0]), round(centre[1]))
                if excluded(centre, exclusions):
                    continue
                placed = place_group(centre, True)
                if placed:
                    break
            if placed:
                break
        if placed is None:
            fail(f"no group can be placed within reach of {name} at ({point[0] / unit:.2f}, {point[1] / unit:.2f})")
        for other in list(uncovered):
            if distance(registers[other], group_centre(placed)) <= reach - margin:
                uncovered.discard(other)
    covering = len(groups)
    print(f"spare: {covering} groups cover every register, {len(moved)} cells moved")

    # One group more for each unit of the logic that a fix most likely touches, then more up to 1% of the area
    units = []
    for text in args.focus:
        unit_name, _, patterns = text.partition("=")
        members = [name for name in registers if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split(","))]
        if not members:
            fail(f"no register of the unit {unit_name} matches {patterns}")
        units.append((unit_name, members))
    planned = max(planned, covering + len(units))
    focus = sorted({name for _, members in units for name in members})

    def best_centre(pool):
        best = None
        for index, centre in enumerate(candidates):
            if used[index]:
                continue
            nearest = min(distance(centre, group_centre(group)) for group in groups)
            if nearest < 2 * spread:
                continue
            count = sum(1 for name in pool if distance(registers[name], centre) <= reach / 2)
            score = count * min(nearest / reach, 1.0)
            if count and (best is None or score > best[0]):
                best = (score, index)
        return best

    def place_best(pool):
        while True:
            best = best_centre(pool)
            if best is None:
                return None
            used[best[1]] = True
            group = place_group(candidates[best[1]], False)
            if group is not None:
                return group

    for unit_name, members in units:
        group = place_best(members)
        if group is None:
            fail(f"no room for a group by the unit {unit_name}")
        group["unit"] = unit_name
    while len(groups) < planned:
        group = place_best(focus if focus else list(registers))
        if group is None:
            fail(f"only {len(groups)} of {planned} groups found room")
        group["unit"] = "focus"
    print(f"spare: {len(groups)} groups, {covering} for coverage and {len(groups) - covering} in the focus logic")

    # Name the groups from south-west to north-east and hang each flop on the nearest leaf
    groups.sort(key=lambda group: (round(group_centre(group)[1] / unit / 10), group_centre(group)[0]))
    flops = [(name, point) for name, point in registers.items() if FLOP.match(layout.cells[name]["master"])
             and layout.pin_net.get((name, "CLK")) and not gated(layout, macros, layout.pin_net[(name, "CLK")])
             and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.leaf_exclude)]
    if not flops:
        fail("no register sits on an ungated clock leaf")
    inventory = []
    edits_cells = []
    edits_ties = []
    edits_clocks = []
    counters = collections.Counter()
    for number, group in enumerate(groups):
        label = f"g{number:02d}"
        tie_net = f"spare_{label}_low"
        counters.clear()
        for cell in group["cells"]:
            counters[cell["kind"]] += 1
            cell["name"] = f"spare_{label}_{cell['kind']}{counters[cell['kind']] - 1}" if cell["kind"] != "tie" else f"spare_{label}_tie"
            centre = ((cell["x"] + cell["width"] / 2) / unit, (cell["y"] + layout.row_height / 2) / unit)
            inventory.append((cell["name"], label, cell["master"], cell["kind"], centre[0], centre[1]))
            edits_cells.append(f"{{{cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}}}")
            pins = macros[cell["master"]]["pins"]
            for pin, info in sorted(pins.items()):
                if info["direction"] != "INPUT" or info["use"] in ("POWER", "GROUND"):
                    continue
                if cell["kind"] == "flop" and pin == "CLK":
                    point = (cell["x"] + cell["width"] / 2, cell["y"] + layout.row_height / 2)
                    leaf = min(flops, key=lambda item: distance(item[1], point))
                    net = layout.pin_net[(leaf[0], "CLK")]
                    edits_clocks.append(f"{{{cell['name']} CLK {{{net}}} {{{leaf[0]}}} {distance(leaf[1], point) / unit:.2f}}}")
                else:
                    edits_ties.append(f"{{{cell['name']} {pin} {tie_net}}}")
        group["label"] = label

    # Write the edits, the inventory and the report
    with open(args.tcl, "w") as handle:
        handle.write(f"# Spare groups of {args.level}, written by scripts/spare_place.py from {args.def_path}\n")
        handle.write("set spare_cells {\n" + "\n".join("  " + item for item in edits_cells) + "\n}\n")
        handle.write("set spare_ties {\n" + "\n".join("  " + item for item in edits_ties) + "\n}\n")
        handle.write("set spare_clocks {\n" + "\n".join("  " + item for item in edits_clocks) + "\n}\n")
        handle.write("set spare_moves {\n" + "\n".join(
            f"  {{{{{name}}} {layout.cells[name]['x']} {layout.cells[name]['y']} {shift}}}" for name, shift in sorted(moved.items())) + "\n}\n")
    with open(args.inventory, "w") as handle:
        handle.write("instance,group,cell,kind,x_um,y_um\n")
        for row in inventory:
            handle.write(f"{row[0]},{row[1]},{row[2]},{row[3]},{row[4]:.3f},{row[5]:.3f}\n")

    # Routed utilization with and without the spares, over the core that the rows span, for information
    core = (min(row["x"] for row in layout.rows), min(row["y"] for row in layout.rows),
            max(row["x"] + row["count"] * row["step"] for row in layout.rows), max(row["y"] for row in layout.rows) + layout.row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / unit / unit
    used = 0.0
    for cell in layout.cells.values():
        if "box" in cell and macros[cell["master"]]["class"].startswith(("CORE", "BLOCK")):
            used += (cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1]) / unit / unit
    spare_area = len(groups) * group_area

    worst = max(((min(distance(point, group_centre(group)) for group in groups), name) for name, point in registers.items()))
    with open(args.report, "w") as handle:
        handle.write(f"Spare groups of {args.level}\n\n")
        handle.write(f"registers {len(registers)}\ncell area {area:.1f} um2\ngroup area {group_area:.3f} um2\n")
        handle.write(f"planned groups {planned} ({args.share * 100:.1f}% of the cell area)\n")
        handle.write(f"groups {len(groups)} ({covering} for coverage)\nspare cells {len(inventory)}\n")
        handle.write(f"spare area {len(groups) * group_area:.1f} um2 ({len(groups) * group_area / area * 100:.2f}% of the cell area)\n")
        handle.write(f"routed utilization without spares {100 * used / core_area:.2f}%, with spares "
                     f"{100 * (used + spare_area) / core_area:.2f}% of a {core_area:.1f} um2 core (information)\n")
        handle.write(f"worst register distance {worst[0] / unit:.2f} um ({worst[1]})\n")
        handle.write(f"registers in the channels, out of the rule {len(exempt)}\n")
        handle.write(f"cells moved {len(moved)}, largest move {max([abs(v) for v in moved.values()] or [0]) / unit:.3f} um\n\n")
        handle.write("group   centre x    centre y   spread  placed for\n")
        for group in groups:
            centre = group_centre(group)
            spread_um = max(distance(centre, (cell["x"] + cell["width"] / 2, cell["y"] + layout.row_height / 2)) for cell in group["cells"]) / unit
            handle.write(f"{group['label']}  {centre[0] / unit:10.3f}  {centre[1] / unit:10.3f}  {spread_um:7.3f}  {group.get('unit', 'coverage')}\n")
        handle.write("\nclock leaves (flop, net, nearest register, distance um)\n")
        for item in edits_clocks:
            handle.write(f"{item}\n")
        if exempt:
            handle.write("\nregisters in the channels (register, nearest group um)\n")
            for name in sorted(exempt):
                cell = layout.cells[name]
                point = ((cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2)
                handle.write(f"{name} {min(distance(point, group_centre(group)) for group in groups) / unit:.2f}\n")
        if moved:
            handle.write("\nmoved cells (cell, shift um)\n")
            for name, shift in sorted(moved.items()):
                handle.write(f"{name} {shift / unit:.3f}\n")
    print(f"spare: worst register distance {worst[0] / unit:.2f} um ({worst[1]})")
    print(f"spare: wrote {args.tcl}, {args.inventory} and {args.report}")


def gated(layout, macros, net):
    """True where a clock gate lies between the net and its root"""
    for _ in range(64):
        driver = None
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                return False
            master = layout.cells[instance]["master"]
            if macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver = (instance, master)
        if driver is None:
            return False
        if driver[1].startswith("ICG"):
            return True
        inputs = [pin for pin, info in macros[driver[1]]["pins"].items()
                  if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        if len(inputs) != 1:
            return False
        net = layout.pin_net.get((driver[0], inputs[0]))
        if net is None:
            return False
    return False


def group_centre(group):
    cells = group["cells"]
    height = 270
    return (sum(cell["x"] + cell["width"] / 2 for cell in cells) / len(cells),
            sum(cell["y"] + height / 2 for cell in cells) / len(cells))


def excluded(point, exclusions):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in exclusions)


if __name__ == "__main__":
    main()
