"""Functional ECO by fan-in cones"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

import netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
SCAN_TWIN = re.compile(r"^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$")


def fail(text):
    print(f"eco_cones: FAIL {text}")
    sys.exit(1)


def read_directions(paths):
    """Pin directions of every LEF macro"""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def base_name(name):
    return name.split("$")[0]


class Design:
    """One flat module: cells with their pin-to-net bits, drivers and loads"""

    def __init__(self, path, top, directions):
        modules = netlist.read(path)
        if top not in modules:
            fail(f"{path} has no module {top}")
        module = modules[top]
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.ports[bit] = module.directions[port]
                if module.directions[port] == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        if module.assigns:
            fail(f"{path} has assign statements, which this script does not follow")
        for master, name, pins in module.instances:
            if master not in directions:
                fail(f"{path}: no LEF view of {master} ({name})")
            connections = {}
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 and pin in directions[master] else \
                    [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_name, net in zip(names, bits):
                    if pin_name not in directions[master]:
                        fail(f"{path}: {master} has no pin {pin_name} ({name})")
                    if net is None:
                        fail(f"{path}: {name}/{pin_name} is tied to a constant")
                    connections[pin_name] = net
                    if directions[master][pin_name] == "OUTPUT":
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))
            self.cells[name] = (master, connections)
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if SEQUENTIAL.match(master):
                self.registers.setdefault(base_name(name), name)

    def combinational(self, name):
        if name == "port" or name not in self.cells:
            return False
        master = self.cells[name][0]
        return master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) and not SEQUENTIAL.match(master)

    def cone(self, net):
        """Combinational cells behind a net, and the nets where the cone stops"""
        cells, edges, seen = [], set(), set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver:
                fail(f"{self.path}: net {current} has no driver")
            cell, _ = self.driver[current]
            if not self.combinational(cell):
                edges.add(current)
                continue
            if cell in cells:
                continue
            cells.append(cell)
            master, connections = self.cells[cell]
            for pin, pin_net in connections.items():
                if (cell, pin) in self.loads[pin_net]:
                    stack.append(pin_net)
        return cells, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--points", required=True, help="changed registers and block pins")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="tsa_tile")
    parser.add_argument("--tcl", required=True, help="edits for the layout tool")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    start = Design(args.start, args.top, directions)
    patched = Design(args.patched, args.top, directions)
    print(f"eco_cones: start {len(start.cells)} cells, patched {len(patched.cells)} cells")

    # Read the changed points and the flops that new registers are stitched in front of
    changed_registers, changed_pins, scan_references = [], [], []
    for line in open(args.points):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 2:
            changed_registers.append(words[1])
        elif words[0] == "pin" and len(words) == 2:
            changed_pins.append(words[1])
        elif words[0] == "scan_before" and len(words) == 2:
            scan_references.append(words[1])
        else:
            fail(f"{args.points}: cannot read '{line.strip()}'")

    # Find the endpoints: new registers, listed registers and listed block pins
    new_registers = sorted(base for base in patched.registers if base not in start.registers)
    listed = []
    for pattern in changed_registers:
        matches = sorted(base for base in patched.registers if fnmatch.fnmatchcase(base, pattern))
        if not matches:
            fail(f"changed register {pattern} matches nothing in the patched netlist")
        for base in matches:
            if base not in start.registers:
                fail(f"changed register {base} is not in the start netlist")
            listed.append(base)
    endpoints = []
    for base in new_registers + listed:
        cell = patched.registers[base]
        master, connections = patched.cells[cell]
        if not SCAN_TWIN.match(master):
            fail(f"register {cell} is a {master}, which has no scan twin")
        endpoints.append(("register", base, "D", connections["D"]))
    for pattern in changed_pins:
        instance, pin_pattern = pattern.split("/")
        if instance not in patched.cells or instance not in start.cells:
            fail(f"block {instance} is missing from a netlist")
        pins = sorted(pin for pin in patched.cells[instance][1] if fnmatch.fnmatchcase(pin, pin_pattern))
        if not pins:
            fail(f"changed pin {pattern} matches nothing")
        for pin in pins:
            endpoints.append(("pin", instance, pin, patched.cells[instance][1][pin]))
    print(f"eco_cones: {len(new_registers)} new registers, {len(listed)} changed registers, "
          f"{len(endpoints) - len(new_registers) - len(listed)} changed block pins")

    # Gather the patched cones and where they meet the start design
    cone_cells, edges = [], set()
    for _, _, _, net in endpoints:
        cells, cone_edges = patched.cone(net)
        cone_cells.extend(cell for cell in cells if cell not in cone_cells)
        edges |= cone_edges
    new_flop_names = {patched.registers[base]: base for base in new_registers}
    net_map = {}
    for net in sorted(edges):
        cell, pin = patched.driver[net]
        if cell == "port":
            if net not in start.ports:
                fail(f"port {net} is not in the start netlist")
            net_map[net] = ("old", net)
        elif cell in new_flop_names:
            net_map[net] = ("new", f"ring_eco_{new_flop_names[cell]}_{pin}")
        elif SEQUENTIAL.match(patched.cells[cell][0]):
            base = base_name(cell)
            if base not in start.registers:
                fail(f"register {cell} that a cone reads is not in the start netlist")
            old_cell = start.registers[base]
            old_net = start.cells[old_cell][1].get(pin)
            if old_net is None:
                fail(f"{old_cell}/{pin} is not connected in the start netlist")
            net_map[net] = ("old", old_net)
        else:
            if cell not in start.cells:
                fail(f"block {cell} that a cone reads is not in the start netlist")
            old_net = start.cells[cell][1].get(pin)
            if old_net is None:
                fail(f"{cell}/{pin} is not connected in the start netlist")
            net_map[net] = ("old", old_net)

    # Name the copied cells and their inner nets
    cell_names = {cell: f"ring_eco_{index}" for index, cell in enumerate(cone_cells)}
    for cell in cone_cells:
        for pin, net in patched.cells[cell][1].items():
            if net not in net_map:
                net_map[net] = ("new", f"ring_eco_net_{len(net_map)}")

    # Find the old cones of changed endpoints, cut them off and sweep the cells left driving nothing
    disconnect = []
    loads = {net: list(items) for net, items in start.loads.items()}
    candidates = set()
    for kind, owner, pin, _ in endpoints:
        if kind == "register" and owner in new_registers:
            continue
        cell = start.registers[owner] if kind == "register" else owner
        old_net = start.cells[cell][1].get(pin)
        if old_net is None:
            continue
        disconnect.append((cell, pin))
        loads[old_net].remove((cell, pin))
        cells, _ = start.cone(old_net)
        candidates.update(cells)
    removed = []
    changed = True
    while changed:
        changed = False
        for cell in sorted(candidates):
            if cell in removed:
                continue
            master, connections = start.cells[cell]
            outputs = [net for pin, net in connections.items() if directions[master][pin] == "OUTPUT"]
            if all(not loads.get(net) for net in outputs):
                removed.append(cell)
                for pin, net in connections.items():
                    if directions[master][pin] != "OUTPUT" and (cell, pin) in loads.get(net, []):
                        loads[net].remove((cell, pin))
                changed = True

    # Pick the flop that each new register is stitched in front of, spreading them over the references
    references = sorted(base for base in start.registers
                        if any(fnmatch.fnmatchcase(base, pattern) for pattern in scan_references)
                        and start.cells[start.registers[base]][0].startswith("SDF"))
    if new_registers and not references:
        fail("no scan flop to stitch the new registers in front of")

    # Write the edits
    with open(args.tcl, "w") as out:
        out.write("# Edits of the functional ECO, written by scripts/eco_cones.py\n")
        out.write("set eco_disconnect {\n")
        for cell, pin in disconnect:
            out.write(f"  {{{{{cell}}} {{{pin}}}}}\n")
        out.write("}\nset eco_remove {\n")
        for cell in removed:
            out.write(f"  {{{cell}}}\n")
        out.write("}\nset eco_nets {\n")
        for kind, name in sorted(set(net_map.values())):
            if kind == "new":
                out.write(f"  {{{name}}}\n")
        out.write("}\nset eco_cells {\n")
        for base in new_registers:
            cell = patched.registers[base]
            edge, drive, vt = SCAN_TWIN.match(patched.cells[cell][0]).groups()
            out.write(f"  {{{{{cell}}} SDF{edge}x{drive}_ASAP7_75t_{vt}}}\n")
        for cell in cone_cells:
            out.write(f"  {{{cell_names[cell]} {patched.cells[cell][0]}}}\n")
        out.write("}\nset eco_connect {\n")
        for base in new_registers:
            cell = patched.registers[base]
            for pin in ("D", "QN"):
                out.write(f"  {{{{{cell}}} {pin} {{{net_map[patched.cells[cell][1][pin]][1]}}}}}\n")
        for cell in cone_cells:
            for pin, net in sorted(patched.cells[cell][1].items()):
                out.write(f"  {{{cell_names[cell]} {{{pin}}} {{{net_map[net][1]}}}}}\n")
        for kind, owner, pin, net in endpoints:
            if kind == "register" and owner in new_registers:
                continue
            cell = start.registers[owner] if kind == "register" else owner
            out.write(f"  {{{{{cell}}} {{{pin}}} {{{net_map[net][1]}}}}}\n")
        out.write("}\nset eco_scan {\n")
        for index, base in enumerate(new_registers):
            reference = start.registers[references[index % len(references)]]
            out.write(f"  {{{{{patched.registers[base]}}} {{{reference}}}}}\n")
        out.write("}\n")

    # Report the counts
    removed_registers = [cell for cell in removed if SEQUENTIAL.match(start.cells[cell][0])]
    if removed_registers:
        fail(f"registers would be removed: {removed_registers[:5]}")
    with open(args.report, "w") as out:
        out.write(f"new registers {len(new_registers)}\n")
        for base in new_registers:
            out.write(f"  {base}\n")
        out.write(f"changed registers {len(listed)}\n")
        for base in listed:
            out.write(f"  {base}\n")
        out.write(f"changed block pins {len(endpoints) - len(new_registers) - len(listed)}\n")
        out.write(f"cells added {len(new_registers) + len(cone_cells)} "
                  f"({len(new_registers)} registers, {len(cone_cells)} gates)\n")
        out.write(f"cells removed {len(removed)}\n")
        out.write(f"scan references {len(references)}\n")
    print(f"eco_cones: add {len(new_registers)} registers and {len(cone_cells)} gates, "
          f"remove {len(removed)} cells, {len(disconnect)} pins cut from their old cones")


main()
