#!/usr/bin/env python3
"""Event port paths of a sign-off run"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="the tile's sign-off run folder")
parser.add_argument("--mode", default="func")
parser.add_argument("--port", default="evt_", help="start of the port's names")
parser.add_argument("--prefix", default="hold", help="instance names that hold repair gives")
args = parser.parse_args()

CHECKS = (("setup", "SS", "max", "setup.rpt"), ("hold", "FF", "min", "hold.rpt"))
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN = re.compile(r"^(\S+) \(([^()]+)\)$")
STEPS = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
    r"|(input|output) external delay|data (arrival|required) time|clock uncertainty|clock reconvergence pessimism"
    r"|(library|clock gating|data check) \w+ time|time borrowed from endpoint|time given to startpoint"
    r"|max_delay|min_delay|slack \((MET|VIOLATED)\))$")
BORROW = re.compile(r"^(Time Borrowing Information|-+|[A-Za-z_][\w ]*?\s+-?\d+\.\d+)$")


def fail(message):
    print(f"FAIL port paths: {message}")
    sys.exit(1)


def is_port(name):
    return name.startswith(args.port)


def instance(pin):
    return pin.rsplit("/", 1)[0]


def lines(path, label):
    try:
        with open(path) as text:
            return text.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{label}: cannot read {path} ({error})")


# Split one line of a path into its figures and its description
def row(line):
    words = line.split()
    figures = []
    while words and NUMBER.match(words[0]):
        figures.append(float(words.pop(0)))
    edge = words.pop(0) if words and words[0] in ("^", "v") else ""
    return figures, edge, " ".join(words)


# Read every path of a report, with each line of its table
def read_paths(path, label):
    paths = []
    current = None
    after_slack = False
    for number, line in enumerate(lines(path, label), 1):
        text = line.strip()
        if text.startswith("Startpoint:"):
            if current and "slack" not in current:
                fail(f"{label}: cut short at line {number - 1} of {path}, "
                     f"where the path from {current['start']} has no slack line")
            current = {"start": text.split()[1], "line": number, "rows": []}
            paths.append(current)
            after_slack = False
            continue
        if current is None:
            if text and not re.match(r"^\[(WARNING|INFO) ", text):
                fail(f"{label}: unread line {number} of {path}")
            continue
        if not text:
            continue
        if after_slack:
            if not BORROW.match(text):
                fail(f"{label}: unread line {number} of {path}")
            continue
        if text.startswith("Endpoint:"):
            current["end"] = text.split()[1]
        elif text.startswith("Path Type:"):
            current["type"] = text.split()[2]
        elif text.startswith("Path Group:") or text.startswith("Fanout ") or re.match(r"^-+$", text):
            pass
        elif re.match(r"^\((rising|falling|positive|negative) .*\)$", text):
            pass
        else:
            figures, edge, description = row(text)
            if not figures:
                fail(f"{label}: unread line {number} of {path}")
            if STEPS.match(description):
                edge = ""
            elif not edge or not PIN.match(description):
                fail(f"{label}: unread step '{description}' at line {number} of {path}")
            current["rows"].append((number, figures, edge, description))
            if description.startswith("slack ("):
                current["slack"] = figures[-1]
                current["verdict"] = description[7:-1]
                after_slack = True
    if current and "slack" not in current:
        fail(f"{label}: cut short at the end of {path}, where the path from {current['start']} has no slack line")
    for found in paths:
        if "end" not in found or "type" not in found:
            fail(f"{label}: the path at line {found['line']} of {path} has no endpoint or path type")
    return paths


# Take one path apart: launch and capture clocks, data path and its cells
def measure(path, side, label, source):
    where = f"{label}: the path at line {path['line']} of {source}"
    rows = path["rows"]
    marks = [i for i, (_, _, _, description) in enumerate(rows) if description in ("data arrival time", "data required time")]
    if len(marks) < 2 or rows[marks[0]][3] != "data arrival time":
        fail(f"{where} has no data arrival or required time")
    launch = rows[:marks[0] + 1]
    capture = rows[marks[0] + 1:marks[1] + 1]
    if not launch[0][3].startswith("clock ") or not capture[0][3].startswith("clock "):
        fail(f"{where} does not begin with a clock edge")
    launch_edge = launch[0][1][-1]
    capture_edge = capture[0][1][-1]

    # Find where data leaves the clock tree
    start = None
    for i, (_, _, edge, description) in enumerate(launch):
        if description == "input external delay" or (edge and instance(PIN.match(description).group(1)) == path["start"]):
            start = i
            break
    if start is None or start == 0:
        fail(f"{where} shows no launch point")
    clock_row = launch[start - 1] if launch[start][3] == "input external delay" else launch[start]
    launch_pin = PIN.match(clock_row[3]).group(1) if clock_row[2] else "(clock edge)"
    launch_latency = clock_row[1][-1] - launch_edge
    data_from = launch[start][1][-1]
    arrival = launch[-1][1][-1]

    # Collect the data path's cells, the endpoint left out
    cells = []
    for number, figures, edge, description in launch[start + 1:-2]:
        if not edge:
            fail(f"{where} has a step '{description}' inside its data path")
        name, kind = PIN.match(description).groups()
        cells.append((instance(name) if kind not in ("in", "out") else name, kind, figures[-2]))
    if not launch[-2][2]:
        fail(f"{where} has no endpoint pin")

    # Take the capture clock at the last pin ahead of the checks
    pins = [r for r in capture[:-1] if r[2]]
    if not pins:
        fail(f"{where} shows no capture clock pin")
    capture_pin = PIN.match(pins[-1][3]).group(1)
    capture_latency = pins[-1][1][-1] - capture_edge
    steps = {description: figures[-2] for _, figures, edge, description in capture if not edge and len(figures) > 1}
    required = capture[-1][1][-1]

    # Hold the figures to the reported slack
    slack = required - arrival if side == "max" else arrival - required
    if abs(slack - path["slack"]) > 0.00015:
        fail(f"{where} does not add up: {slack:.4f} ns against a slack of {path['slack']:.4f} ns")
    difference = launch_latency - capture_latency if side == "max" else capture_latency - launch_latency
    library = next((abs(value) for key, value in steps.items() if key.endswith(" time") and "data" not in key), 0.0)
    return {
        "start": path["start"], "end": path["end"], "slack": path["slack"], "verdict": path["verdict"],
        "arrival": arrival, "data": arrival - data_from, "launch": launch_latency, "capture": capture_latency,
        "launch_pin": launch_pin, "capture_pin": capture_pin, "difference": difference,
        "uncertainty": abs(steps.get("clock uncertainty", 0.0)), "crpr": steps.get("clock reconvergence pessimism", 0.0),
        "library": library, "cells": cells,
    }


# Find the port's worst slack over the whole design
def worst_in_facts(path, side, label):
    worst = None
    ended = False
    for number, line in enumerate(lines(path, label), 1):
        ended = line == "end"
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or not NUMBER.match(fields[4]):
            fail(f"{label}: unread line {number} of {path}")
        if fields[1] != side or not (is_port(fields[5]) or is_port(fields[6])):
            continue
        slack = float(fields[4])
        if worst is None or slack < worst[0]:
            worst = (slack, fields[6], fields[5])
    if not ended:
        fail(f"{label}: {path} is cut short, its last line is not 'end'")
    return worst


# Check every file before reading any
folder = os.path.join(args.run, "timing", args.mode)
for check, corner, side, report in CHECKS:
    for name in (report, "sta.tsv"):
        path = os.path.join(folder, corner, name)
        if not os.path.isfile(path):
            fail(f"{check} {corner}: no timing report {path}")
run_name = os.path.basename(os.path.normpath(args.run))
print(f"port paths: run {args.run}, mode {args.mode}, ports {args.port}*")

results = []
for check, corner, side, report in CHECKS:
    label = f"{check} {corner}"
    source = os.path.join(folder, corner, report)
    paths = read_paths(source, label)
    print(f"{label}: {len(paths)} paths in {source}")

    # Pick the port's worst path of the check's own kind
    ours = [p for p in paths if p["type"] == side and (is_port(p["start"]) or is_port(p["end"]))]
    if not ours:
        fail(f"{label}: no path of the {args.port}* ports in {source}")
    worst = min(ours, key=lambda p: p["slack"])
    result = measure(worst, side, label, source)
    print(f"{label}: worst of {len(ours)} port paths in the report at line {worst['line']}")

    # Compare with every endpoint, since the report lists only a few paths of each group
    facts = os.path.join(folder, corner, "sta.tsv")
    listed = worst_in_facts(facts, side, label)
    if listed is None:
        fail(f"{label}: no endpoint of the {args.port}* ports in {facts}")
    if listed[0] < result["slack"] - 0.00006:
        fail(f"{label}: {source} leaves out the worst port path, {listed[0] * 1000:.1f} ps "
             f"from {listed[1]} to {listed[2]} in {facts}")
    print(f"{label}: {facts} agrees, worst {listed[0] * 1000:.2f} ps")
    results.append((label, result))

# Print the table, one column for each check
holds = {label: [c for c in r["cells"] if c[0].startswith(args.prefix)] for label, r in results}
table = [
    ("", [label for label, _ in results]),
    ("start", [r["start"] for _, r in results]),
    ("end", [r["end"] for _, r in results]),
    ("slack ps", [f"{r['slack'] * 1000:.1f} ({r['verdict']})" for _, r in results]),
    ("data arrival ns", [f"{r['arrival']:.4f}" for _, r in results]),
    ("data path ps", [f"{r['data'] * 1000:.1f}" for _, r in results]),
    ("launch clock ns", [f"{r['launch']:.4f}" for _, r in results]),
    ("capture clock ns", [f"{r['capture']:.4f}" for _, r in results]),
    ("clock difference ps", [f"{r['difference'] * 1000:.1f}" for _, r in results]),
    ("reconvergence ps", [f"{r['crpr'] * 1000:.1f}" for _, r in results]),
    ("uncertainty ps", [f"{r['uncertainty'] * 1000:.1f}" for _, r in results]),
    ("library time ps", [f"{r['library'] * 1000:.1f}" for _, r in results]),
    ("hold buffers", [f"{len(holds[label])}, {sum(c[2] for c in holds[label]) * 1000:.1f} ps" for label, _ in results]),
]
width = max(len(name) for name, _ in table)
columns = [max(len(values[i]) for _, values in table) for i in range(len(results))]
print()
print(f"{run_name}, {args.mode} mode")
for name, values in table:
    print(f"{name:<{width}}  " + "  ".join(f"{value:<{columns[i]}}" for i, value in enumerate(values)).rstrip())
print("clock difference: launch minus capture for setup, capture minus launch for hold")

# List the clock pins and the data path's cells
for label, r in results:
    print()
    note = ", the input delay's reference pin" if is_port(r["start"]) else ""
    print(f"{label} launch clock at {r['launch_pin']}{note}")
    print(f"{label} capture clock at {r['capture_pin']}")
    for name, kind, delay in r["cells"]:
        note = "  hold buffer" if name.startswith(args.prefix) else ""
        print(f"{label}   {name:<14} {kind:<20} {delay * 1000:6.1f} ps{note}")
print()

summary = ", ".join(
    f"{label} {r['slack'] * 1000:.1f} ps {r['start']} to {r['end']} (clock difference {r['difference'] * 1000:.1f} ps, "
    f"{len(holds[label])} hold buffers {sum(c[2] for c in holds[label]) * 1000:.1f} ps)"
    for label, r in results)
print(f"PASS port paths: {run_name} {args.mode}, {summary}")
