#!/usr/bin/env python3
"""Verdict of one netlist scan run of poppy: exit status, SDF annotation, timing checks and chains."""
import argparse
import os
import re
import sys

SDF_LINE = re.compile(r"^\[sdf\] (\S+) \((\w+), scope (\S+)\): (.*)$")
CHAIN_LINE = re.compile(r"^\[\d+\] (flush|unload): (\d+) of (\d+) chains deliver")


def number(pattern, text):
    match = re.search(pattern, text)
    return tuple(int(value) for value in match.groups()) if match else None


def top_entries(path):
    """CELL entries without an instance name, which time the scope's own wires and not a cell."""
    return len(re.findall(r"\(INSTANCE\s*\)", open(path).read()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--sdf", action="append", default=[], metavar="SCOPE=FILE", help="file that must annotate the scope")
    parser.add_argument("--tchk", help="timing check report, which must list no violation")
    parser.add_argument("--chains", type=int, help="chains that the flush and the unload must both compare")
    parser.add_argument("--annotation-only", action="store_true", help="judge the annotation alone")
    args = parser.parse_args()

    faults = []
    log = open(args.log).read().splitlines() if os.path.isfile(args.log) else None
    if log is None:
        faults.append(f"no log {args.log}")
        log = []

    # Exit status and verdict line of the bench
    if not args.annotation_only:
        status = open(args.status).read().strip() if os.path.isfile(args.status) else "missing"
        if status != "0":
            faults.append(f"the simulator exited with status {status}")
        if "SCAN PASS" not in log:
            faults.append("the bench printed no SCAN PASS")

    # One complete annotation of every scope by its file
    before = len(faults)
    annotations = {}
    for line in log:
        match = SDF_LINE.match(line)
        if match:
            annotations.setdefault(match.group(3), []).append((match.group(1), match.group(4)))
        elif "poppy:" in line and ".sdf" in line:
            faults.append(line.strip())
    expected = dict(item.split("=", 1) for item in args.sdf)
    for scope in sorted(set(annotations) - set(expected)):
        faults.append(f"scope {scope} was annotated, but no file was expected there")
    instances = {}
    coverage = {}
    for scope, path in expected.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"SDF {path} of {scope} is missing or empty")
        lines = annotations.get(scope, [])
        if len(lines) != 1 or lines[0][0] != path:
            faults.append(f"scope {scope} was annotated {len(lines)} times, expected once from {path}")
            continue
        text = lines[0][1]
        cells = number(r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)", text)
        paths = number(r"IOPATH (\d+) \((\d+) applied\)", text)
        wires = number(r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)", text)
        checks = number(r"TIMINGCHECK (\d+) \((\d+) applied\)", text)
        errors = number(r"parse errors (\d+)", text)
        skipped = number(r"skipped constructs (\d+)", text)
        if None in (cells, paths, wires, checks, errors, skipped):
            faults.append(f"scope {scope}: annotation line not understood: {text[:200]}")
            continue
        if cells[0] != cells[1] or cells[1] == 0 or cells[2] or cells[3]:
            faults.append(f"scope {scope}: cells {cells[0]} of {cells[1]} matched, {cells[2]} not found, "
                          f"{cells[3]} of another type")
        if paths[0] != paths[1] or paths[0] == 0:
            faults.append(f"scope {scope}: {paths[1]} of {paths[0]} cell delays applied")
        if wires[2]:
            faults.append(f"scope {scope}: {wires[2]} wire delays unresolved")
        if checks[0] != checks[1] or checks[0] == 0:
            faults.append(f"scope {scope}: {checks[1]} of {checks[0]} timing checks applied")
        if errors[0] or skipped[0]:
            faults.append(f"scope {scope}: {errors[0]} parse errors, {skipped[0]} constructs skipped")
        instances[scope] = cells[0] - top_entries(path)
        covered = number(r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not", text)
        if covered:
            coverage[scope] = covered
            instances[scope] = covered[0]

    # Every cell instance annotated: a scope reports the instances left to it, which the files of the
    # scopes below it must cover exactly; a scope with nothing left reports no coverage
    for scope, (full, total, partial, missing) in coverage.items():
        inner = [other for other in instances if other.startswith(scope + ".")]
        inner = [other for other in inner if not any(other.startswith(outer + ".") for outer in inner)]
        covered_inside = sum(instances[other] for other in inner)
        if partial or missing != covered_inside:
            faults.append(f"scope {scope}: {full} of {total} instances annotated, {partial} in part, {missing} not, "
                          f"of which the scopes below cover {covered_inside}")

    # Timing checks
    annotated = "annotated in full" if len(faults) == before else "not annotated in full"
    notes = [f"{len(expected)} SDF files {annotated}" if expected else "no delays"]
    if args.tchk and not args.annotation_only:
        if not os.path.isfile(args.tchk):
            faults.append(f"no timing check report {args.tchk}")
        else:
            rows = open(args.tchk).read().splitlines()
            if not rows or not rows[0].startswith("t\t"):
                faults.append(f"timing check report {args.tchk} has no header")
            violations = rows[1:]
            notes.append(f"{len(violations)} timing check violations")
            if violations:
                faults.append(f"{len(violations)} timing check violations, the first: {violations[0][:160]}")

    # Chains compared at the flush and the unload
    counts = []
    if args.chains is not None and not args.annotation_only:
        for phase in ("flush", "unload"):
            seen = [match.groups() for match in map(CHAIN_LINE.match, log) if match and match.group(1) == phase]
            if len(seen) != 1:
                faults.append(f"the {phase} compared no chains")
                counts.append(f"{phase} no chains")
                continue
            good, total = int(seen[0][1]), int(seen[0][2])
            counts.append(f"{phase} {good} of {total} chains")
            if total != args.chains or good != total or total == 0:
                faults.append(f"the {phase} passed {good} of {total} chains, expected {args.chains} of {args.chains}")

    verdict = "annotation " if args.annotation_only else ""
    summary = ", ".join(counts + notes)
    if faults:
        print(f"{args.name}: {verdict}FAIL, {summary}")
        for fault in faults:
            print(f"{args.name}: {fault}")
        sys.exit(1)
    print(f"{args.name}: {verdict}PASS, {summary}")


if __name__ == "__main__":
    main()
