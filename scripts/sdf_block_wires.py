#!/usr/bin/env python3
"""Split a top's SDF from its hardened blocks' SDF, moving the top's wires into the blocks' pins."""
import argparse
import os
import re
import sys

INTERCONNECT = re.compile(r"^([ \t]*\(INTERCONNECT[ \t]+)(\S+)([ \t]+)(\S+)([ \t]+)(\([^()]*\))([ \t]*)(\([^()]*\))?([ \t]*\)[ \t]*)$",
                          re.M)


def split_cells(text, celltype):
    """Return the text without the CELL entries of one cell type, and how many were left out."""
    kept = []
    dropped = 0
    position = 0
    kind = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)')
    for match in re.finditer(r"\(CELL\b", text):
        if match.start() < position:
            continue
        depth = 0
        index = match.start()
        while True:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        entry = text[match.start():index + 1]
        kept.append(text[position:match.start()])
        found = kind.search(entry)
        if found and found.group(1) == celltype:
            dropped += 1
        else:
            kept.append(entry)
        position = index + 1
    kept.append(text[position:])
    return "".join(kept), dropped


def add(block, top):
    """Add two SDF triples value by value, keeping the block's where either is empty."""
    block_values = block.strip("()").split(":")
    top_values = top.strip("()").split(":")
    if len(block_values) != len(top_values):
        sys.exit(f"sdf_block_wires: cannot add {top} to {block}")
    total = []
    for block_value, top_value in zip(block_values, top_values):
        if block_value == "" or top_value == "":
            total.append(block_value)
        else:
            total.append(f"{float(block_value) + float(top_value):.3f}")
    return "(" + ":".join(total) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_sdf")
    parser.add_argument("block_sdf")
    parser.add_argument("--celltype", required=True, help="cell type of the hardened block")
    parser.add_argument("--instance", action="append", required=True, help="instance of the block in the top")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--top-name", required=True, help="file name of the top's SDF in the output folder")
    args = parser.parse_args()

    # Leave out the blocks' cells
    text, dropped = split_cells(open(args.top_sdf).read(), args.celltype)
    if dropped != len(args.instance):
        sys.exit(f"sdf_block_wires: {dropped} CELL entries of {args.celltype} in {args.top_sdf}, "
                 f"expected {len(args.instance)}")

    # Take out the top's wires that end at a block pin
    wires = {instance: {} for instance in args.instance}

    def take(match):
        load = match.group(4).replace("\\", "")
        instance, _, pin = load.partition("/")
        if instance in wires and "/" not in pin:
            if match.group(8) is None:
                rise = fall = match.group(6)
            else:
                rise, fall = match.group(6), match.group(8)
            wires[instance][pin] = (rise, fall)
            return ""
        return match.group(0)

    text = INTERCONNECT.sub(take, text)
    os.makedirs(args.out_dir, exist_ok=True)
    open(os.path.join(args.out_dir, args.top_name), "w").write(text)
    print(f"sdf_block_wires: {dropped} cells of {args.celltype} left out of {args.top_name}")

    # Write one copy of the block's SDF for each instance, its pin wires lengthened by the top's
    block_text = open(args.block_sdf).read()
    faults = []
    for instance, pins in wires.items():
        used = set()

        def lengthen(match):
            pin = match.group(2).replace("\\", "")
            if "/" in pin or pin not in pins:
                return match.group(0)
            used.add(pin)
            rise, fall = pins[pin]
            if match.group(8) is None:
                if rise != fall:
                    faults.append(f"{instance}/{pin} has one triple in the block and two in the top")
                return match.expand(r"\1\2\3\4\5") + add(match.group(6), rise) + match.group(9)
            return (match.expand(r"\1\2\3\4\5") + add(match.group(6), rise) + match.group(7)
                    + add(match.group(8), fall) + match.group(9))

        copy = INTERCONNECT.sub(lengthen, block_text)
        for pin in sorted(set(pins) - used):
            faults.append(f"the top's wire into {instance}/{pin} has no load in {args.block_sdf}")
        open(os.path.join(args.out_dir, f"{instance}.sdf"), "w").write(copy)
        print(f"sdf_block_wires: {len(pins)} wires into the pins of {instance} added to its copy")

    for fault in faults:
        print(f"sdf_block_wires: FAIL {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
