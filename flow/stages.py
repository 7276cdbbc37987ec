#!/usr/bin/env python3
# ============================================================================
# stages.py
# Content stamps that decide which flow stages are redone
# ============================================================================

"""The flow's make rules compare file dates, and a fresh checkout makes every
source newer than every result. Before the flow runs, 'prepare' compares a
hash of each stage's inputs with the stamp that 'record' wrote after the
stage last finished. Stages whose inputs are unchanged get their results
touched in stage order, so make keeps them. The first changed stage and every
later one lose their results, so make redoes them. Synthesis hashes the design
description, design.json or a revision's, and the sources that it lists."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Each stage: result prefix, the file that marks it finished, its own inputs,
# and the sections of flow/config.mk that it reads
STAGES = [
    ("synth", "1_", "1_synth.odb",
     ["constraints/flow.sdc", "constraints/func.sdc"],
     ["", "Sources and constraints", "Line buffer SRAM", "Corners", "Synthesis"]),
    ("floorplan", "2_", "2_floorplan.odb",
     ["flow/floorplan.tcl", "flow/scan_replace.tcl", "flow/macros.tcl", "flow/tapcell.tcl",
      "flow/pdn.tcl", "flow/make_tracks.tcl", "flow/set_rc.tcl"],
     ["Floorplan"]),
    ("place", "3_", "3_place.odb",
     ["flow/regions.tcl", "flow/pins.tcl", "flow/scan_stitch.tcl", "flow/place_repair.tcl",
      "flow/tie_share.tcl", "flow/scan_enable_tree.tcl"],
     ["Placement", "Repair margins"]),
    ("cts", "4_", "4_cts.odb",
     ["flow/clock_tree.tcl", "flow/post_cts.tcl", "flow/clock_balance.tcl", "flow/buffer_chains.tcl",
      "flow/fence_join.tcl"],
     ["Clock tree"]),
    ("route", "5_", "5_route.odb",
     ["flow/fastroute.tcl", "flow/route_clock.tcl", "flow/eco_route.tcl", "flow/eco_extract.tcl",
      "flow/clock_balance.tcl"],
     ["Routing", "Routed-block ECO", "Finish"]),
    ("finish", "6_", "6_final.gds",
     [],
     []),
]


def config_sections():
    sections = {"": []}
    title = ""
    lines = open(os.path.join(PROJECT, "flow", "config.mk")).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if (re.match(r"^# -{20,}$", line) and index + 2 < len(lines)
                and re.match(r"^# -{20,}$", lines[index + 2])):
            title = lines[index + 1][2:].strip()
            sections.setdefault(title, [])
            index += 3
            continue
        sections[title].append(line)
        index += 1
    return sections


# The description goes first and its sources after the stage's own inputs,
# the order that the base's stamps were hashed in. A revision's sources are
# built from the patches beside its description, so a changed patch redoes
# synthesis even before the sources are rebuilt.
def synth_inputs(description, inputs):
    try:
        files = json.load(open(os.path.join(PROJECT, description)))["files"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"stages: the design description {description} could not be read: {error}")
    folder = os.path.dirname(os.path.relpath(os.path.join(PROJECT, description), PROJECT))
    patches = [os.path.join(folder, "*.patch")] if folder else []
    return [description] + inputs + files + patches


def stage_hashes(description, pins=None):
    sections = config_sections()
    revision = os.path.normpath(description) != "design.json"
    previous = ""
    hashes = []
    for name, prefix, marker, inputs, wanted in STAGES:
        digest = hashlib.sha256(previous.encode())
        patterns = synth_inputs(description, inputs) if name == "synth" else inputs
        # A revision's pins come from the base's pin placement
        if name == "place" and revision:
            patterns = patterns + ["flow/base_pins.tcl"]
            wanted = wanted + ["Revision placement"]
        for pattern in patterns:
            paths = sorted(glob.glob(os.path.join(PROJECT, pattern)))
            if not paths:
                sys.exit(f"stages: no file matches {pattern}")
            for path in paths:
                digest.update(os.path.relpath(path, PROJECT).encode())
                digest.update(open(path, "rb").read())
        if name == "place" and revision:
            # Before the base is placed the stage cannot be current
            if pins and os.path.isfile(pins):
                digest.update(open(pins, "rb").read())
            else:
                digest.update(b"no base pins")
        # The base's own synthesis and tree stage do not read the revision's
        # settings
        if name == "synth" and revision:
            wanted = wanted + ["Revision synthesis"]
        if name == "cts" and revision:
            wanted = wanted + ["Revision clock tree"]
        for title in wanted:
            if title not in sections:
                sys.exit(f"stages: flow/config.mk has no section '{title}'")
            digest.update("\n".join(sections[title]).encode())
        previous = digest.hexdigest()
        hashes.append(previous)
    return hashes


def stage_files(folders, prefix):
    found = []
    for folder in folders:
        found += sorted(glob.glob(os.path.join(folder, prefix + "*")))
    return [path for path in found if os.path.isfile(path)]


def prepare(arguments):
    folders = [arguments.results, arguments.logs, arguments.reports]
    hashes = stage_hashes(arguments.design, arguments.pins)
    # Kept results must stay newer than the sources of a checkout laid just
    # before, which make compares with them
    newest = max(os.path.getmtime(os.path.join(root, filename))
                 for folder in ("rtl", "constraints", "flow", "eco")
                 for root, _, names in os.walk(os.path.join(PROJECT, folder)) for filename in names)
    moment = max(time.time() - 2.0 * len(STAGES) - 1.0, newest + 1.0)
    kept = True

    # The flow's objects (merged Liberty) and the results that no stage
    # prefix names (the clock period taken from the SDC) precede synthesis.
    # In a fresh checkout the SDC is newer than both, and make then redid
    # synthesis (runs R10 to R16).
    prefixes = tuple(prefix for _, prefix, _, _, _ in STAGES)
    early = [os.path.join(root, filename)
             for root, _, names in os.walk(arguments.objects) for filename in names]
    if os.path.isdir(arguments.results):
        early += [os.path.join(arguments.results, filename) for filename in os.listdir(arguments.results)
                  if not filename.startswith(prefixes)]
    for path in early:
        if os.path.isfile(path):
            os.utime(path, (moment, moment))
    for (name, prefix, marker, _, _), digest in zip(STAGES, hashes):
        stamp = os.path.join(arguments.stamps, name)
        recorded = open(stamp).read().strip() if os.path.exists(stamp) else ""
        finished = os.path.exists(os.path.join(arguments.results, marker))
        if kept and recorded == digest and finished:
            moment += 1.0
            for path in stage_files(folders, prefix):
                os.utime(path, (moment, moment))
            print(f"stages: {name:10s} unchanged, kept")
            continue
        if kept:
            print(f"stages: {name:10s} changed, redone with every later stage")
        kept = False
        for path in stage_files(folders, prefix):
            os.remove(path)
        if os.path.exists(stamp):
            os.remove(stamp)


def record(arguments):
    os.makedirs(arguments.stamps, exist_ok=True)
    for (name, prefix, marker, _, _), digest in zip(STAGES, stage_hashes(arguments.design, arguments.pins)):
        if not os.path.exists(os.path.join(arguments.results, marker)):
            break
        with open(os.path.join(arguments.stamps, name), "w") as stamp:
            stamp.write(digest + "\n")
        print(f"stages: {name:10s} stamped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prepare", "record"])
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--objects", required=True)
    parser.add_argument("--design", default=os.environ.get("DMS_DESIGN_JSON") or "design.json",
                        help="design description, relative to the project")
    parser.add_argument("--pins", help="the base's pin placement, read by a revision's placement")
    arguments = parser.parse_args()
    if arguments.action == "prepare":
        prepare(arguments)
    else:
        record(arguments)


if __name__ == "__main__":
    main()
