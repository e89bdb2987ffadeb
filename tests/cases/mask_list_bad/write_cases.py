#!/usr/bin/env python3
"""Bad inputs of the mask list"""
import os
import sys

import klayout.db as db

SCRIPT = "tests/cases/mask_list_bad/write_cases.py"
WIRES = {"M1": (19, 0), "M2": (20, 0), "V1": (21, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


# Build a small level: a cell row with fins and gates, and a wire on each metal
def level(top_name="tsa_partition", moved=(), extra=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(layout.layer(2, 0)).insert(db.DBox(0, 0.0, 0.216, 0.02))
    cell.shapes(layout.layer(7, 0)).insert(db.DBox(0.08, 0, 0.1, 0.27))
    cell.shapes(layout.layer(19, 0)).insert(db.DBox(0.02, 0.1, 0.2, 0.118))
    top = layout.create_cell(top_name)
    for column in range(4):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(column * 0.216, 0)))
    for index, (name, (layer, datatype)) in enumerate(WIRES.items()):
        shift = 0.1 if name in moved else 0.0
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(shift, 0.3 + index * 0.1, 0.8 + shift, 0.32 + index * 0.1))
    if extra:
        top.shapes(layout.layer(*extra)).insert(db.DBox(0, 1.0, 0.5, 1.1))
    return layout


# Write one GDS that names this script in its library name
def write(layout, name):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = SCRIPT
    path = os.path.join(folder, name)
    layout.write(path, options)
    print(f"mask cases: {path}")
    return path


# Write the previous release
base = write(level(), "release.gds")

# Move M2 and V1, which the fix may change
write(level(moved=("M2", "V1")), "metal_fix.gds")

# Move the held M5 beside an allowed M2 change
write(level(moved=("M2", "M5")), "held_m5.gds")

# Add layer 200/0, which the map does not name
write(level(extra=(200, 0)), "unnamed_layer.gds")

# Rename the top cell
write(level(top_name="tsa_other"), "other_top.gds")

# Cut the stream inside its first cell
with open(base, "rb") as stream:
    head = stream.read(200)
with open(os.path.join(folder, "truncated.gds"), "wb") as stream:
    stream.write(head)
print(f"mask cases: {os.path.join(folder, 'truncated.gds')}")

# Write a text file under a GDS name
with open(os.path.join(folder, "not_gds.gds"), "w") as stream:
    stream.write(f"Written by {SCRIPT}: a text file, not a GDSII stream\n")
print(f"mask cases: {os.path.join(folder, 'not_gds.gds')}")
