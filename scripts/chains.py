#!/usr/bin/env python3
"""Scan chain lengths across the tile and its partitions"""
import argparse
import fnmatch
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="tile netlist")
parser.add_argument("--partition", required=True, help="partition netlist")
parser.add_argument("--tile-top", default="tsa_tile")
parser.add_argument("--partition-top", default="tsa_partition")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--spread", type=float, required=True, help="largest spread in percent of the shortest chain")
parser.add_argument("--spare", action="append", default=[], help="instance pattern of spare flops, which wait off the chains")
args = parser.parse_args()


def fail(message):
    print(f"FAIL chains: {message}")
    sys.exit(1)


CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL|^DHL")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_IN_GATE = re.compile(r"^AND2x")


class Level:
    """One module's nets, with the input pins on each and the output pin driving it"""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            if left is not None and right is not None:
                self.join(left, right)
        self.loads = {}
        self.outputs = {}
        self.flops = set()
        for index, (master, name, pins) in enumerate(module.instances):
            if FLOP.match(master):
                self.flops.add(index)
            for pin, bits in pins.items():
                names = self.pin_names(master, pin, len(bits))
                for pin_name, bit in zip(names, bits):
                    if bit is None:
                        continue
                    net = self.find(bit)
                    if self.is_output(master, pin):
                        self.outputs[(index, pin_name)] = net
                    else:
                        self.loads.setdefault(net, []).append((index, pin_name))

    def find(self, name):
        while self.alias.get(name, name) != name:
            name = self.alias[name]
        return name

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[right] = left

    def pin_names(self, master, pin, width):
        if master in self.blocks:
            return self.blocks[master].bits(pin)
        return [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def is_output(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].directions.get(pin) == "output"
        return pin in CELL_OUTPUTS or pin.startswith("rd")

    def port_bits(self, direction, port):
        return [bit for name, kind in self.module.directions.items() if kind == direction and name == port
                for bit in self.module.bits(name)]

    def stops(self, net):
        """Chain elements that a net reaches through buffers and inverters"""
        found = []
        pending = [self.find(net)]
        seen = set()
        outputs = {self.find(bit): bit for bit in self.port_bits("output", "scan_out")}
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net]))
            for index, pin in self.loads.get(net, []):
                master = self.module.instances[index][0]
                if FLOP.match(master) and pin == "SI":
                    found.append(("flop", index))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", index))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", index, pin))
                elif REPEATER.match(master) and pin == "A":
                    output = self.outputs.get((index, "Y"))
                    if output is not None:
                        pending.append(output)
                elif SCAN_IN_GATE.match(master) and self.name(index).startswith("scan_in_gate_") and pin == "A":
                    # A partition's scan_in gate passes the chain while scan_en is 1
                    output = self.outputs.get((index, "Y"))
                    if output is not None:
                        pending.append(output)
        return found

    def name(self, index):
        return self.module.instances[index][1]

    def output_of(self, index, pins):
        for pin in pins:
            net = self.outputs.get((index, pin))
            if net is not None:
                return net
        fail(f"{self.module.name}: {self.name(index)} drives nothing on {'/'.join(pins)}")

    def walk(self, start, what):
        """Follow one chain from a net to a scan_out port; a block's segment is walked by segment()"""
        net = start
        visited = set()
        flops = []
        latches = 0
        blocks = []
        while True:
            stops = self.stops(net)
            if len(stops) != 1:
                names = ", ".join(self.describe(stop) for stop in stops) or "nothing"
                fail(f"{what} breaks after {len(flops)} flops of this level: {net} reaches {names}")
            stop = stops[0]
            if stop[0] == "port":
                return flops, latches, blocks, stop[1]
            index = stop[1]
            if index in visited:
                fail(f"{what} loops back to {self.name(index)}")
            visited.add(index)
            if stop[0] == "flop":
                flops.append(index)
                net = self.output_of(index, ("QN", "Q"))
            elif stop[0] == "latch":
                latches += 1
                net = self.output_of(index, ("Q",))
            else:
                segment = int(stop[2][len("scan_in["):-1])
                length, end = segment_of(self.module.instances[index][0], segment)
                blocks.append((self.name(index), segment, end, length))
                net = self.output_of(index, (f"scan_out[{end}]",))

    def describe(self, stop):
        if stop[0] == "port":
            return stop[1]
        return f"{self.name(stop[1])} ({stop[0]})"


# Read both levels
try:
    tile_modules = netlist.read(args.tile)
    partition_modules = netlist.read(args.partition)
except netlist.NetlistError as error:
    fail(str(error))
for modules, top, path in ((tile_modules, args.tile_top, args.tile), (partition_modules, args.partition_top, args.partition)):
    if top not in modules:
        fail(f"{path} has no module {top}")
partition = Level(partition_modules[args.partition_top], {})
tile = Level(tile_modules[args.tile_top], {args.partition_top: partition_modules[args.partition_top]})
print(f"chains: {len(tile.flops)} scan flops in {args.tile_top}, {len(partition.flops)} in each {args.partition_top}")

# Walk the partition's segments once each
segments = {}
covered_partition = set()


def segment_of(master, segment):
    if segment not in segments:
        flops, latches, blocks, end = partition.walk(f"scan_in[{segment}]", f"segment {segment} of {master}")
        covered_partition.update(flops)
        segments[segment] = (len(flops), int(end[len("scan_out["):-1]))
        print(f"chains: {master} segment {segment} runs to scan_out[{segments[segment][1]}] through {len(flops)} flops"
              + (f" and {latches} latches" if latches else ""))
    return segments[segment]


# Walk every chain of the tile
inputs = tile.port_bits("input", "scan_in")
if len(inputs) != args.chains:
    fail(f"{args.tile_top} has {len(inputs)} scan inputs, expected {args.chains}")
lengths = []
covered_tile = set()
for chain in range(args.chains):
    flops, latches, blocks, end = tile.walk(f"scan_in[{chain}]", f"chain {chain}")
    if end != f"scan_out[{chain}]":
        fail(f"chain {chain} ends at {end}")
    if len(blocks) != 1:
        fail(f"chain {chain} passes {len(blocks)} partition segments, expected one")
    covered_tile.update(flops)
    name, segment, out, length = blocks[0]
    total = len(flops) + length
    lengths.append(total)
    print(f"chains: chain {chain}: {len(flops)} top flops, {name} segment {segment} of {length}, "
          f"{latches} lockup latches, {total} flops in all")

# Every scan flop but the spares must be on a chain
# A spare flop joins a chain only when a metal fix puts it to use.
def spare(level, index):
    return any(fnmatch.fnmatchcase(level.name(index), pattern) for pattern in args.spare)


off_tile = {index for index in tile.flops - covered_tile if not spare(tile, index)}
off_partition = {index for index in partition.flops - covered_partition if not spare(partition, index)}
spares = len(tile.flops - covered_tile) - len(off_tile) + len(partition.flops - covered_partition) - len(off_partition)
if args.spare:
    print(f"chains: {spares} spare flops off the chains ({', '.join(args.spare)})")
missing = len(off_tile) + len(off_partition)
if missing:
    names = [tile.name(index) for index in sorted(off_tile)][:3] + [partition.name(index) for index in sorted(off_partition)][:3]
    fail(f"{missing} scan flops on no chain, such as {', '.join(names)}")

shortest, longest = min(lengths), max(lengths)
spread = 100.0 * (longest - shortest) / shortest
figure = (f"{args.chains} chains of {shortest} to {longest} flops, spread {spread:.1f}% of the shortest "
          f"(limit {args.spread:g}%) in {args.tile} and {args.partition}")
if spread > args.spread:
    fail(figure)
print(f"PASS chains: {figure}")
