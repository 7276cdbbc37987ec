#!/usr/bin/env python3
# ============================================================================
# module_area.py
# Synthesized area of each module, base against revision
# ============================================================================

# Run from the project after 'make REVISION=hr hr-sources'. Each revision is
# synthesized by module_area.tcl with its hierarchy kept. Slang names every
# instance's module TYPE$PATH, so the areas are summed by type. The area of
# a module is its own cells, without the modules it instantiates.

import argparse
import json
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REVISIONS = {"base": "design.json", "hr": "eco/hr/design.json"}


def synthesize(description, libs, work, label):
    design = json.load(open(os.path.join(PROJECT, description)))
    report = os.path.join(work, f"{label}.rpt")
    environment = dict(os.environ,
                       MODULE_AREA_TOP=design["top"],
                       MODULE_AREA_FILES=" ".join(os.path.join(PROJECT, name) for name in design["files"]),
                       MODULE_AREA_LIBS=" ".join(libs),
                       MODULE_AREA_REPORT=report)
    with open(os.path.join(work, f"{label}.log"), "w") as log:
        status = subprocess.run(["yosys", "-c", os.path.join(PROJECT, "flow", "module_area.tcl")],
                                env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        sys.exit(f"module_area: synthesis of {label} failed, see {work}/{label}.log")
    return report


def areas(report, top):
    totals = {}
    found = 0
    for line in open(report):
        match = re.search(r"Chip area for module '\\?([^']+)':\s*([0-9.]+)", line)
        if not match:
            continue
        found += 1
        kind = match.group(1).split("$")[0]
        if kind == top:
            kind = "top"
        area, count = totals.get(kind, (0.0, 0))
        totals[kind] = (area + float(match.group(2)), count + 1)
    if not found:
        sys.exit(f"module_area: no module area in {report}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True, help="standard cells first, then the SRAM")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    results = {}
    for label, description in REVISIONS.items():
        top = json.load(open(os.path.join(PROJECT, description)))["top"]
        results[label] = areas(synthesize(description, args.libs, args.work, label), top)

    base, revision = results["base"], results["hr"]
    print(f"{'module':18s} {'count':>5s} {'base um2':>11s} {'revision um2':>13s} {'change um2':>11s} {'change':>7s}")
    total_base = total_revision = 0.0
    for kind in sorted(set(base) | set(revision)):
        before, count_before = base.get(kind, (0.0, 0))
        after, count_after = revision.get(kind, (0.0, 0))
        total_base += before
        total_revision += after
        ratio = f"{100 * (after - before) / before:+6.1f}%" if before else "    new"
        count = f"{count_after}" if count_after == count_before else f"{count_before}/{count_after}"
        print(f"{kind:18s} {count:>5s} {before:11.0f} {after:13.0f} {after - before:+11.0f} {ratio:>7s}")
    print(f"{'all':18s} {'':>5s} {total_base:11.0f} {total_revision:13.0f} {total_revision - total_base:+11.0f} "
          f"{100 * (total_revision - total_base) / total_base:+6.1f}%")


if __name__ == "__main__":
    main()
