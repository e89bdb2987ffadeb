#!/usr/bin/env python3
"""Scan chain lengths and inversion parity from the netlists."""
import argparse
import re
import sys

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
LATCH_CELL = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER_CELL = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
GATE_CELL = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
INVERTER_CELL = re.compile(r"^(INVx\w+|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE_CELL = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
GROUP_MUX = re.compile(r"^u_test_clocks\.g_mode_mux\[(\d+)\]\.")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bB][01]+|[{},]")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Module:
    """One module of a flat netlist: ports, instances and the loads of every net."""

    def __init__(self, name, body):
        self.name = name
        self.outputs = set()
        self.ranges = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.sources = {}
        self.groups = {}
        statements = [statement.strip() for statement in body.split(";")]
        for statement in statements:
            declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.S)
            if not declaration:
                continue
            for name in declaration.group(5).split(","):
                name = clean(name)
                if declaration.group(2):
                    self.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) == "output":
                    self.outputs.update(self.bits(name))
        for statement in statements:
            if not statement or re.match(r"(input|output|inout|wire)\b", statement):
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                for target, source in zip(self.expression(assign.group(1)), self.expression(assign.group(2))):
                    self.aliases.setdefault(source, []).append(target)
                    self.sources[target] = source
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            name = clean(instance.group(2))
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
                nets = self.expression(pin.group(2))
                for bit, net in enumerate(reversed(nets)):
                    key = pin.group(1) if len(nets) == 1 else f"{pin.group(1)}[{bit}]"
                    pins[key] = net
                    self.loads.setdefault(net, []).append((name, key))
                    if key in OUTPUT_PINS:
                        self.drivers[net] = (name, key)
            self.instances[name] = (instance.group(1), pins)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, text):
        nets = []
        for token in TOKEN.findall(text):
            if token in "{},":
                continue
            token = clean(token)
            constant = re.match(r"\d+'[bB]([01]+)$", token)
            if constant:
                nets += [f"1'b{bit}" for bit in constant.group(1)]
            else:
                nets += self.bits(token)
        return nets

    def next_element(self, net, inverted):
        """Follow a net through buffers, inverters and assignments to the next chain element."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, None, parity))
            for target in self.aliases.get(current, []):
                pending.append((target, parity))
            for name, pin in self.loads.get(current, []):
                cell, pins = self.instances[name]
                if SCAN_CELL.match(cell) and pin == "SI":
                    found.append(("flop", name, pins.get("QN"), parity ^ 1))
                elif LATCH_CELL.match(cell) and pin == "D":
                    found.append(("latch", name, pins.get("Q"), parity))
                elif pin.startswith("scan_in[") and not re.match(r"^[A-Z]", cell):
                    found.append(("block", name, pin, parity))
                elif BUFFER_CELL.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], parity))
                elif INVERTER_CELL.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], parity ^ 1))
                elif GATE_CELL.match(cell) and name.startswith("scan_in_gate_") and pin == "A" and "Y" in pins:
                    # A partition's scan_in gate passes the chain while scan_en is 1
                    pending.append((pins["Y"], parity))
        return found

    def clock_group(self, net):
        """Follow a clock net back through buffers, inverters and clock gates to a group's mode multiplexer."""
        path = []
        group = None
        while group is None and net not in path:
            if net in self.groups:
                group = self.groups[net]
                break
            path.append(net)
            if net in self.sources:
                net = self.sources[net]
                continue
            if net not in self.drivers:
                break
            name, _ = self.drivers[net]
            cell, pins = self.instances[name]
            match = GROUP_MUX.match(name)
            if match:
                group = int(match.group(1))
            elif (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and "A" in pins:
                net = pins["A"]
            elif CLOCK_GATE_CELL.match(cell) and "CLK" in pins:
                net = pins["CLK"]
            else:
                break
        for step in path:
            self.groups[step] = group
        return group


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        modules[match.group(1)] = Module(match.group(1), match.group(3))
    return modules


def trace(module, chain, segments):
    """Return flops, latches, inversion and the elements of one chain, or a fault."""
    net = f"scan_in[{chain}]"
    parity = 0
    record = {"flops": 0, "top_flops": 0, "latches": 0, "block": None, "segment": None, "names": [], "groups": []}
    for _ in range(1000000):
        found = module.next_element(net, parity)
        if len(found) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            return None, f"chain {chain}: after {record['flops']} flops the net {net} reaches {where}"
        kind, name, onward, parity = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"chain {chain} ends at {name} after {record['flops']} flops"
            record["inverts"] = parity
            return record, None
        if kind == "flop":
            record["flops"] += 1
            record["top_flops"] += 1
            record["names"].append(name)
            record["groups"].append(module.clock_group(module.instances[name][1].get("CLK")))
            net = onward
        elif kind == "latch":
            record["latches"] += 1
            net = onward
        else:
            cell, pins = module.instances[name]
            bit = int(re.search(r"\[(\d+)\]", onward).group(1))
            if bit not in segments.get(cell, {}):
                return None, f"chain {chain} enters segment {bit} of {name} ({cell}), which was not traced"
            length, inverts = segments[cell][bit]
            clocks = {module.clock_group(pins.get(pin)) for pin in ("core_clk", "ring_clk")}
            record["block_group"] = clocks.pop() if len(clocks) == 1 else None
            record["groups"] += [record["block_group"]] * length
            record["flops"] += length
            record["block"] = name
            record["segment"] = bit
            parity ^= inverts
            net = pins.get(f"scan_out[{bit}]")
        if net is None:
            return None, f"chain {chain}: {name} has no scan output net"
    return None, f"chain {chain} does not end"


def runs(groups):
    """Shift groups along a chain as group x count, from scan_in."""
    text = []
    for group in groups:
        label = "?" if group is None else str(group)
        if text and text[-1][0] == label:
            text[-1][1] += 1
        else:
            text.append([label, 1])
    return " ".join(f"{label}x{count}" for label, count in text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--groups", type=int, required=True, help="shift groups, each with its own mode multiplexer")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST:MODULE:CHAINS",
                        help="hardened block whose segments the top's chains pass")
    parser.add_argument("--svh", help="write the lengths, parities and groups as a SystemVerilog include")
    parser.add_argument("--probes", help="write wires on the clock pin of one flop of each group")
    parser.add_argument("--report", help="write the table to this file too")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    faults = []
    segments = {}
    first_flops = {}
    for block in args.block:
        path, name, count = block.rsplit(":", 2)
        print(f"scan_chains: reading {path}")
        module = read_modules(path).get(name)
        if module is None:
            sys.exit(f"scan_chains: no module {name} in {path}")
        segments[name] = {}
        for segment in range(int(count)):
            record, fault = trace(module, segment, {})
            if fault:
                faults.append(f"{name} {fault}")
                continue
            segments[name][segment] = (record["flops"], record["inverts"])
            first_flops.setdefault(name, record["names"][0])
            say(f"segment {name} {segment}: {record['flops']} flops, {'inverting' if record['inverts'] else 'true'}")

    print(f"scan_chains: reading {args.netlist}")
    module = read_modules(args.netlist).get(args.top)
    if module is None:
        sys.exit(f"scan_chains: no module {args.top} in {args.netlist}")
    records = {}
    middles = []
    say("chain  block        segment  top flops  flops  latches  output    groups from scan_in")
    for chain in range(args.chains):
        record, fault = trace(module, chain, segments)
        if fault:
            faults.append(fault)
            continue
        if not record["groups"]:
            faults.append(f"chain {chain} holds no flop")
        elif None in record["groups"] or max(record["groups"]) >= args.groups:
            faults.append(f"chain {chain}: the clocks of some flops reach no group multiplexer ({runs(record['groups'])})")
        records[chain] = record
        middles.append(f"middle {chain} {record['names'][len(record['names']) // 2]}")
        say(f"{chain:5d}  {record['block'] or '-':12s} {record['segment'] if record['block'] else '-':>7}  "
            f"{record['top_flops']:9d}  {record['flops']:5d}  {record['latches']:7d}  "
            f"{'inverted' if record['inverts'] else 'true':8s}  {runs(record['groups'])}")

    # Take one flop of each group for the clock probes, inside a block where the group has one
    probes = {}
    for chain, record in sorted(records.items()):
        group = record.get("block_group")
        if record["block"] and group is not None and group not in probes:
            cell = module.instances[record["block"]][0]
            probes[group] = f"dut.{record['block']}.\\{first_flops[cell]} .CLK"
    for chain, record in sorted(records.items()):
        for name in record["names"]:
            group = module.clock_group(module.instances[name][1].get("CLK"))
            if group is not None and group not in probes:
                probes[group] = f"dut.\\{name} .CLK"
    for group in range(args.groups):
        if group not in probes:
            faults.append(f"no traced flop is clocked by group {group}")

    for fault in faults:
        say(f"scan_chains: FAIL {fault}")
    if records:
        lengths = [record["flops"] for record in records.values()]
        say(f"scan_chains: {len(records)} of {args.chains} chains traced, {min(lengths)} to {max(lengths)} flops, "
            f"spread {100.0 * (max(lengths) - min(lengths)) / max(lengths):.1f}%, "
            f"{sum(record['inverts'] for record in records.values())} inverting")
    if args.report:
        open(args.report, "w").write("\n".join(lines + middles) + "\n")
    if faults:
        sys.exit(1)

    if args.svh:
        with open(args.svh, "w") as out:
            out.write(f"// Scan chains of {args.netlist}\n")
            out.write(f"localparam int SCAN_CHAINS = {args.chains};\n")
            out.write("localparam int SCAN_LENGTH [SCAN_CHAINS] = '{"
                      + ", ".join(str(records[chain]["flops"]) for chain in range(args.chains)) + "};\n")
            out.write("localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{"
                      + ", ".join(str(records[chain]["inverts"]) for chain in range(args.chains)) + "};\n")
            out.write("localparam string SCAN_GROUPS [SCAN_CHAINS] = '{\n"
                      + ",\n".join('  "' + "".join(str(group) for group in records[chain]["groups"]) + '"'
                                   for chain in range(args.chains)) + "};\n")
    if args.probes:
        with open(args.probes, "w") as out:
            out.write(f"// Clock pins of one scan flop in each shift group of {args.netlist}\n")
            for group in range(args.groups):
                out.write(f"wire probe_group_{group} = {probes[group]};\n")
    print("scan_chains: PASS")


if __name__ == "__main__":
    main()
