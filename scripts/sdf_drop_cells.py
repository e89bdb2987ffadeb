#!/usr/bin/env python3
"""Copy an SDF file without the CELL entries of the named cell types or instances."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sdf")
parser.add_argument("output")
parser.add_argument("--celltype", action="append", default=[])
parser.add_argument("--instance", action="append", default=[], help="instance path without the SDF's escapes")
args = parser.parse_args()
if not args.celltype and not args.instance:
    sys.exit("sdf_drop_cells: name a cell type or an instance")

text = open(args.sdf).read()
kept = []
dropped = 0
position = 0
celltype = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)')
instance = re.compile(r"\(INSTANCE\s*([^)]*?)\s*\)")

# Walk the top-level CELL entries by their parenthesis depth
for match in re.finditer(r"\(CELL\b", text):
    if match.start() < position:
        continue
    depth = 0
    index = match.start()
    while True:
        character = text[index]
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                break
        index += 1
    entry = text[match.start():index + 1]
    kind = celltype.search(entry)
    name = instance.search(entry)
    kept.append(text[position:match.start()])
    if (kind and kind.group(1) in args.celltype) or (name and name.group(1).replace("\\", "") in args.instance):
        dropped += 1
    else:
        kept.append(entry)
    position = index + 1
kept.append(text[position:])

names = ", ".join(args.celltype + args.instance)
if dropped == 0:
    sys.exit(f"sdf_drop_cells: no CELL of {names} in {args.sdf}")
open(args.output, "w").write("".join(kept))
print(f"sdf_drop_cells: {dropped} CELL entries of {names} left out of {args.output}")
