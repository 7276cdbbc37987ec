#!/usr/bin/env python3
# ============================================================================
# make_design.py
# Design description of the highlight-recovery revision
# ============================================================================

import argparse
import difflib
import json
import os
import re
import sys

REVISION = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(REVISION))

TOP = "rgbw_demosaic_hr"
SOURCES = "build/hr/src"
MOST_RUNS = 12
WIDTH = 100


def fail(reason):
    sys.exit(f"make_design: {reason}")


def relative(path):
    return os.path.relpath(path, PROJECT)


def read_json(path):
    try:
        with open(path) as text:
            return json.load(text)
    except (OSError, ValueError) as error:
        fail(f"{relative(path)} could not be read: {error}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def source_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{relative(path)} could not be read: {error}")
    names = []
    for number, line in enumerate(lines, 1):
        name = line.strip()
        if not name:
            continue
        if not re.fullmatch(r"rtl/[\w./-]+\.s?v", name) or ".." in name.split("/"):
            fail(f"{relative(path)}:{number}: '{name}' is not a Verilog source under rtl/")
        if name in names:
            fail(f"{relative(path)}:{number}: {name} is listed twice")
        names.append(name)
    if not names:
        fail(f"{relative(path)} lists no source")
    return names


def bench_runs(path):
    bench = read_json(path)
    if not isinstance(bench, dict) or set(bench) != {"plusargs", "seconds"}:
        fail(f"{relative(path)} must be an object with exactly 'plusargs' and 'seconds'")
    plusargs, seconds = bench["plusargs"], bench["seconds"]
    if (not isinstance(plusargs, list) or not plusargs
            or not all(isinstance(entry, str) and entry.strip() for entry in plusargs)):
        fail(f"{relative(path)}: plusargs must be a list of strings")
    if len(plusargs) > MOST_RUNS or len(set(plusargs)) != len(plusargs):
        fail(f"{relative(path)}: {len(plusargs)} runs, at most {MOST_RUNS} and each once")
    if isinstance(seconds, bool) or not isinstance(seconds, (int, float)) or seconds <= 0:
        fail(f"{relative(path)}: seconds must be a positive number")
    return plusargs, seconds


# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------

# Sources and includes of the base move to the patched copies
def moved(paths):
    return [f"{SOURCES}/{path}" if path.split("/")[0] in ("rtl", "tb") else path for path in paths]


def description():
    design = read_json(os.path.join(PROJECT, "design.json"))
    files = source_list(os.path.join(REVISION, "files.txt"))
    plusargs, seconds = bench_runs(os.path.join(REVISION, "bench.json"))

    design["top"] = TOP
    design["files"] = [f"{SOURCES}/{name}" for name in files]
    design["inc"] = moved(design["inc"])

    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["seconds"] = seconds
    bench["plusargs"] = plusargs
    return design


# Short values on one line, longer ones an entry a line
def render(value, indent=0, room=0):
    flat = json.dumps(value)
    if len(flat) <= room or not isinstance(value, (dict, list)) or not value:
        return flat
    inner = " " * (indent + 2)
    if isinstance(value, dict):
        rows = []
        for key, entry in value.items():
            head = f"{json.dumps(key)}: "
            rows.append(inner + head + render(entry, indent + 2, WIDTH - len(inner) - len(head) - 1))
        return "{\n" + ",\n".join(rows) + "\n" + " " * indent + "}"
    rows = [inner + render(entry, indent + 2, WIDTH - len(inner) - 1) for entry in value]
    return "[\n" + ",\n".join(rows) + "\n" + " " * indent + "]"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the revision's design description.")
    parser.add_argument("--output", default=os.path.join(REVISION, "design.json"))
    parser.add_argument("--check", action="store_true", help="compare with the output file, write nothing")
    args = parser.parse_args()

    text = render(description()) + "\n"
    if not args.check:
        with open(args.output, "w") as output:
            output.write(text)
        return

    name = relative(os.path.abspath(args.output))
    try:
        committed = open(args.output).read()
    except OSError as error:
        fail(f"{name} could not be read: {error.strerror}")
    if committed != text:
        difference = difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                          "committed", "generated", lineterm="")
        print("\n".join(list(difference)[:40]))
        fail(f"{name} is stale: run python3 eco/hr/make_design.py and commit the result")
    print(f"make_design: {name} is up to date")


if __name__ == "__main__":
    main()
