#!/usr/bin/env python3
"""Mask list of a metal-only fix"""
import argparse
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="the previous release's GDS")
parser.add_argument("--new", required=True, help="the fixed GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", action="append", required=True,
                    help="KLayout layer properties (.lyp) or technology (.lyt); the first file that names a layer wins")
parser.add_argument("--out", required=True)
parser.add_argument("--expect", help="comma-separated layers that the fix may change")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
args = parser.parse_args()

GDS_HEADER = b"\x00\x06\x00\x02"
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
started = time.time()


def fail(message):
    print(f"FAIL masks {args.top}: {message}")
    sys.exit(1)


def progress(message):
    print(f"masks: {message} ({time.time() - started:.0f} s)", flush=True)


# Read layer names from the layer properties
# A name such as "19 / 0 M1 drawing" gives layer M1, purpose drawing.
def read_properties(path, names):
    root = ElementTree.parse(path).getroot()
    for entry in root.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if not source or not text:
            continue
        words = text.split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            layer = " ".join(words[:-1])
        else:
            layer = text
        names.setdefault((int(source.group(1)), int(source.group(2))), (text, layer))


# Read layer names from the technology's stream map
# An entry such as 'M1.PIN : 19/251' gives layer M1, purpose PIN.
def read_technology(path, names):
    root = ElementTree.parse(path).getroot()
    for layer_map in root.iter("layer-map"):
        for text, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), (text, text.split(".")[0]))


names = {}
for path in args.layers:
    try:
        if path.endswith(".lyp"):
            read_properties(path, names)
        elif path.endswith(".lyt"):
            read_technology(path, names)
        else:
            fail(f"{path} is neither a .lyp nor a .lyt file")
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read layer map {path} ({error})")
if not names:
    fail("the layer maps name no layer")
progress(f"{len(names)} layers named in {', '.join(args.layers)}")

# Check the expected layers against the map
expected = set()
if args.expect:
    expected = {layer.strip().upper() for layer in args.expect.split(",") if layer.strip()}
    known = {layer.upper() for text, layer in names.values()}
    unknown = sorted(expected - known)
    if unknown:
        fail(f"--expect names {', '.join(unknown)}, which the layer map does not")


# Read one GDS and find its top cell
def read_gds(label, path):
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        fail(f"cannot read {label} GDS {path} ({error.strerror})")
    if header != GDS_HEADER:
        fail(f"cannot read {label} GDS {path} (not a GDSII stream)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        reason = re.sub(r",? in Layout\.read$", "", str(error).splitlines()[0])
        fail(f"cannot read {label} GDS {path} ({reason})")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{label} GDS {path} has no cell {args.top}")
    progress(f"{label} {path} read, {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    return layout, top


# Read both levels
old_layout, old_top = read_gds("old", args.old)
new_layout, new_top = read_gds("new", args.new)


# Collect the layers of both files
def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


old_layers = layer_keys(old_layout)
new_layers = layer_keys(new_layout)
keys = sorted(set(old_layers) | set(new_layers))

# Split the frame into bands of whole tile rows
# The bands only pace the progress report. Each output is clipped to its own
# tile, so no difference is counted twice across a tile or band edge.
frame = old_top.dbbox() + new_top.dbbox()
if frame.empty():
    frame = db.DBox(0, 0, args.tile, args.tile)
band_rows = max(1, math.ceil(frame.height() / (8 * args.tile)))
band_height = band_rows * args.tile
bands = max(1, math.ceil(frame.height() / band_height))
progress(f"{len(keys)} layers over {frame.width():.1f} x {frame.height():.1f} um, "
         f"{bands} bands of {band_rows} rows of {args.tile:g} um tiles, {args.threads} threads")

# XOR every layer of the flattened top cells, band by band
# The empty region stands in for a layer that one file lacks. It must outlive
# the processors, which keep only a reference to it.
differences = {key: db.Region() for key in keys}
empty = db.Region()
for band in range(bands):
    bottom = frame.bottom + band * band_height
    processor = db.TilingProcessor()
    processor.dbu = new_layout.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.frame = db.DBox(frame.left, bottom, frame.right, bottom + band_height)
    for number, key in enumerate(keys):
        for side, layout, top, layers in (("old", old_layout, old_top, old_layers), ("new", new_layout, new_top, new_layers)):
            if key in layers:
                processor.input(f"{side}{number}", layout, top.cell_index(), layers[key])
            else:
                processor.input(f"{side}{number}", empty)
        processor.output(f"difference{number}", differences[key])
        processor.queue(f"_output(difference{number}, (old{number} ^ new{number}) & _tile)")
    processor.execute(f"XOR band {band + 1}")
    progress(f"band {band + 1} of {bands} compared")

# Summarize each layer
dbu = new_layout.dbu
rows = []
for key in keys:
    difference = differences[key]
    difference.merge()
    text, layer = names.get(key, ("", ""))
    presence = "both" if key in old_layers and key in new_layers else ("old only" if key in old_layers else "new only")
    count = difference.count()
    area = difference.area() * dbu * dbu
    box = difference.bbox().to_dtype(dbu) if count else None
    rows.append((key, text, layer, presence, count, area, box))
    if count:
        progress(f"{key[0]}/{key[1]} {text or '(no name)'}: {count} shapes differ, {area:.3f} um2")

changed = [row for row in rows if row[4]]
unnamed = [row for row in changed if not row[2]]
masks = []
for row in changed:
    if row[2] and row[2] not in masks:
        masks.append(row[2])
held = [layer for layer in masks if args.expect and layer.upper() not in expected]

# Write the report
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as report:
    report.write(f"Mask list of {args.top}\n\n")
    report.write(f"old  {args.old}\nnew  {args.new}\n")
    report.write(f"expected  {args.expect or '(any layer)'}\n\n")
    report.write(f"{'layer':<9} {'name':<18} {'present':<9} {'shapes':>8} {'area um2':>12}  bounding box um\n")
    for key, text, layer, presence, count, area, box in rows:
        corners = f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})" if box else ""
        report.write(f"{f'{key[0]}/{key[1]}':<9} {text or '(no name)':<18} {presence:<9} {count:>8} {area:>12.3f}  {corners}\n")
    report.write("\nShapes are merged polygons of the XOR. Text labels print on no mask and are not compared.\n")
    report.write(f"\nMasks to order: {' '.join(masks) if masks else 'none'}\n")
progress(f"report in {args.out}")

# Give the verdict
if unnamed:
    fail("layers without a name in the layer map differ: " + " ".join(f"{row[0][0]}/{row[0][1]}" for row in unnamed))
if held:
    fail(f"layers outside --expect {args.expect} differ: {' '.join(held)}")
print(f"PASS masks {args.top}: {len(changed)} of {len(keys)} layers differ, masks to order: {' '.join(masks) if masks else 'none'}")
