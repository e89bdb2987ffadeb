#!/usr/bin/env python3
"""Power under the specification's macro model"""
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="sign-off run folder of the level")
parser.add_argument("--config", required=True, help="sign-off configuration of the level")
parser.add_argument("--partition-run", help="sign-off run folder of the hardened partition")
parser.add_argument("--partition-config", help="sign-off configuration of the hardened partition")
args = parser.parse_args()

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.005


def fail(message):
    print(f"FAIL power model: {message}")
    sys.exit(1)


def progress(message):
    print(f"power model: {message}", flush=True)


def merge(target, source):
    for key, value in source.items():
        if isinstance(value, dict) and isinstance(target.get(key), dict):
            merge(target[key], value)
        elif isinstance(value, list) and isinstance(target.get(key), list):
            target[key] = target[key] + value
        else:
            target.setdefault(key, value)


def read_config(path):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot parse {path} ({error})")
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(include))
    return config


def read_report(run):
    path = Path(run) / "report.json"
    progress(f"reading {path}")
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path} ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        fail(f"{path} has no checks")
    return path, report


def figure(report, path, name):
    power = report["checks"].get("power")
    if not isinstance(power, dict):
        fail(f"{path} has no power check")
    entry = power.get("figures", {}).get(name)
    value = entry.get("value") if isinstance(entry, dict) else None
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} has no figure {name} in its power check")
    return float(value)


def read_table(run):
    path = Path(run) / "power" / "instances.tsv"
    progress(f"reading {path}")
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        fail(f"{path} does not begin with the header {' '.join(TABLE_HEADER)}")

    # Sum each cell's power in mW
    cells = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(TABLE_HEADER)}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number} has a power that is not a number")
        if not all(math.isfinite(value) for value in watts):
            fail(f"{path} line {number} has a power that is not finite")
        entry = cells.setdefault(fields[1], {"count": 0, "internal": 0.0, "switching": 0.0,
                                             "leakage": 0.0, "total": 0.0})
        entry["count"] += 1
        for key, value in zip(("internal", "switching", "leakage", "total"), watts):
            entry[key] += value * 1e3
    if not cells:
        fail(f"{path} has no instances")
    progress(f"{sum(entry['count'] for entry in cells.values())} instances of {len(cells)} cells")
    return path, cells


def counted_block(report, path, block):
    # Find each copy's figure in the power check's notes
    pattern = re.compile(rf"each {re.escape(block)} counts with the ([0-9.]+) mW of its own run")
    for note in report["checks"]["power"].get("notes", []):
        match = pattern.search(note)
        if match:
            return match.group(1)
    fail(f"{path} does not say what each {block} counts with")


def evaluate(run, config_path, blocks):
    config = read_config(config_path)
    report_path, report = read_report(run)
    level = report.get("name")
    name = config.get("name", Path(config_path).stem)
    if level != name and "$" not in name:
        fail(f"{report_path} is the run of {level}, not of {name} ({config_path})")
    signoff_mw = figure(report, report_path, "power_mw")
    signoff_macro_mw = figure(report, report_path, "macro_power_mw")
    status = report["checks"]["power"].get("status")
    progress(f"{level}: verdict {report.get('verdict')}, power check {status}")

    # Sort the macros into stand-ins and hardened blocks
    stated = config.get("power", {}).get("macro_mw", {})
    macros = {entry.get("name"): entry for entry in config.get("macro", [])}
    stand_ins = sorted(kind for kind, entry in macros.items() if "lib" not in entry)
    hardened = sorted(kind for kind, entry in macros.items() if "lib" in entry)
    table_path, cells = read_table(run)
    table_mw = sum(entry["total"] for entry in cells.values())
    print(f"{level} table total: {table_mw:.2f} mW (every instance of {table_path})")

    # Add the stated figure for each stand-in instance, as sign-off does
    stated_mw = 0.0
    in_table = [kind for kind in stand_ins if kind in cells]
    for kind in stated:
        if kind not in in_table:
            fail(f"{level}: power.macro_mw names {kind}, which is no stand-in macro in {table_path}")
    for kind in in_table:
        if not isinstance(stated.get(kind), (int, float)):
            fail(f"{level}: {config_path} states no power.macro_mw for {kind}")
        entry = cells[kind]
        count = entry["count"]
        stated_mw += count * stated[kind]
        print(f"{level} stated {kind}: {count * stated[kind]:.2f} mW ({count} x {stated[kind]:.2f} mW, "
              f"power.macro_mw of {config_path})")

    # Count each hardened block with its own run, as sign-off does
    blocks_mw = 0.0
    blocks_model_mw = 0.0
    macro_rows_mw = 0.0
    blocks_liberty = []
    block_lines = []
    for kind in hardened:
        if kind not in cells:
            continue
        if kind not in blocks:
            fail(f"{level}: {table_path} holds {kind}, and no run of {kind} was given")
        block = blocks[kind]
        count = cells[kind]["count"]
        macro_rows_mw += cells[kind]["total"]
        counted = counted_block(report, report_path, kind)
        digits = len(counted.partition(".")[2])
        if abs(float(counted) - block["signoff"]) > 0.5 * 10 ** -digits + 1e-9:
            fail(f"{level}: sign-off counts each {kind} with {counted} mW, and {block['run']} gives "
                 f"{block['signoff']:.2f} mW")
        check_level_run(report, kind, block)
        blocks_mw += count * block["signoff"]
        blocks_model_mw += count * block["model"]
        block_lines.append(f"{level} {kind} under the model: {count * block['model']:.2f} mW ({count} x "
                           f"{block['model']:.2f} mW)")
        for part_kind, part_count, part_mw in block["liberty"]:
            blocks_liberty.append((kind, count, part_kind, part_count, part_mw))
        print(f"{level} {kind} at sign-off: {count * block['signoff']:.2f} mW ({count} x "
              f"{block['signoff']:.2f} mW, power_mw of {block['report']}; the {count} rows of the table "
              f"hold {cells[kind]['total']:.2f} mW)")
    for kind in blocks:
        if kind not in cells:
            fail(f"{level}: {table_path} holds no instance of {kind}")

    # Rebuild sign-off's figures from the table
    rebuilt_mw = table_mw + stated_mw + blocks_mw
    if abs(rebuilt_mw - signoff_mw) > TOLERANCE_MW:
        fail(f"{level} sign-off total: the table and the stated figures give {rebuilt_mw:.2f} mW "
             f"and {report_path} gives {signoff_mw:.2f} mW")
    print(f"{level} sign-off total: {signoff_mw:.2f} mW ({table_mw:.2f} table + {stated_mw:.2f} stated"
          + (f" + {blocks_mw:.2f} partitions" if blocks_mw else "") + f", power_mw of {report_path})")

    # Take out what the stand-ins' own Liberty states
    # Internal and leakage power belong to the macro, and the switching power of the nets that
    # it drives stays with the logic, because the specification's figure covers the macro alone.
    liberty = []
    liberty_mw = 0.0
    for kind in in_table:
        entry = cells[kind]
        count = entry["count"]
        own_mw = entry["internal"] + entry["leakage"]
        liberty_mw += own_mw
        macro_rows_mw += entry["total"]
        liberty.append((kind, count, own_mw))
        print(f"{level} stand-in Liberty {kind}: {own_mw:.2f} mW ({count} x {own_mw / count:.2f} mW, "
              f"internal {entry['internal']:.2f} + leakage {entry['leakage']:.2f}; the "
              f"{entry['switching']:.2f} mW switching of the nets they drive is kept)")
    rebuilt_macro_mw = macro_rows_mw + stated_mw + blocks_mw
    if abs(rebuilt_macro_mw - signoff_macro_mw) > TOLERANCE_MW:
        fail(f"{level}: the macro rows and the stated figures give {rebuilt_macro_mw:.2f} mW and "
             f"{report_path} gives macro_power_mw {signoff_macro_mw:.2f} mW")
    blocks_liberty_mw = 0.0
    for kind, count, part_kind, part_count, part_mw in blocks_liberty:
        blocks_liberty_mw += count * part_mw
        print(f"{level} stand-in Liberty {part_kind} in {kind}: {count * part_mw:.2f} mW ({count} x "
              f"{part_mw:.2f} mW, {count} x {part_count} instances)")

    # Put the stated figures in the stand-ins' place
    logic_mw = table_mw - liberty_mw
    model_mw = logic_mw + stated_mw + blocks_model_mw
    print(f"{level} cells and nets: {logic_mw:.2f} mW ({table_mw:.2f} table - {liberty_mw:.2f} stand-in Liberty)")
    for line in block_lines:
        print(line)
    print(f"{level} model total: {model_mw:.2f} mW ({logic_mw:.2f} cells and nets + {stated_mw:.2f} stated"
          + (f" + {blocks_model_mw:.2f} partitions" if blocks_model_mw else "")
          + f", which is {signoff_mw:.2f} sign-off - {liberty_mw + blocks_liberty_mw:.2f} stand-in Liberty)")
    if model_mw <= 0.0:
        fail(f"{level}: the model gives {model_mw:.2f} mW")
    return {"top": report.get("top"), "level": level, "run": run, "report": report_path,
            "signoff": signoff_mw, "model": model_mw, "liberty": liberty}


def check_level_run(report, kind, block):
    # Compare the run that sign-off's levels check read with the given one
    for item in report["checks"].get("levels", {}).get("items", []):
        if item.get("name") != kind:
            continue
        match = re.match(r"(\S+/report\.json) says", item.get("text", ""))
        if not match:
            break
        counted_path = Path(match.group(1))
        if counted_path.resolve() == Path(block["report"]).resolve():
            return
        try:
            counted = json.loads(counted_path.read_text())
        except (OSError, json.JSONDecodeError):
            progress(f"note: sign-off read {counted_path}, which cannot be read now")
            return
        counted_mw = figure(counted, counted_path, "power_mw")
        if abs(counted_mw - block["signoff"]) > 1e-9:
            fail(f"sign-off counted each {kind} from {counted_path} at {counted_mw:.2f} mW, and "
                 f"{block['report']} gives {block['signoff']:.2f} mW")
        progress(f"note: sign-off read each {kind} from {counted_path}, with the same power_mw as {block['report']}")
        return
    progress(f"note: the levels check names no run of {kind}")


# Partition first, because the tile counts its copies
blocks = {}
if args.partition_run or args.partition_config:
    if not (args.partition_run and args.partition_config):
        fail("a partition needs both its run folder and its configuration")
    partition = evaluate(args.partition_run, args.partition_config, {})
    blocks[partition["top"]] = partition

level = evaluate(args.run, args.config, blocks)
summary = f"{level['level']} {level['model']:.2f} mW under the specification's macro model, " \
          f"{level['signoff']:.2f} mW at sign-off"
for block in blocks.values():
    summary += f" ({block['level']} {block['model']:.2f} and {block['signoff']:.2f} mW)"
print(f"PASS power model: {summary}")
