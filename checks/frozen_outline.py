#!/usr/bin/env python3
# ============================================================================
# frozen_outline.py
# Die, core and pins of a revision against the base
# ============================================================================
"""Usage: openroad -python -no_init frozen_outline.py START.odb FINAL.odb"""
import os
import sys

import odb


# openroad -python turns sys.exit into a traceback and a failing status,
# which failed a passing check (HR23), so the process ends at once.
def finish(passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} frozen_outline {detail}")
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        finish(False, f"no block in {path}")
    return chip.getBlock()


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def outline(block):
    return box(block.getDieArea()), box(block.getCoreArea())


def pins(block):
    shapes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                found.append((shape.getTechLayer().getName(),) + box(shape))
        shapes[bterm.getName()] = sorted(found)
    return shapes


def pin_order(block, shapes):
    """Edge of each pin and the order of the pins along it."""
    die = box(block.getDieArea())
    edges = {}
    for name, found in shapes.items():
        if not found:
            continue
        _, x0, y0, x1, y1 = found[0]
        distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        edge = min(distances, key=distances.get)
        along = (x0 + x1) // 2 if edge in ("south", "north") else (y0 + y1) // 2
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(members)] for edge, members in edges.items()}


def main():
    if len(sys.argv) != 3:
        finish(False, "usage: frozen_outline.py START.odb FINAL.odb")
    start, final = load(sys.argv[1]), load(sys.argv[2])

    problems = []
    if outline(start) != outline(final):
        problems.append(f"die and core {outline(final)} against {outline(start)}")
    start_pins, final_pins = pins(start), pins(final)
    if sorted(start_pins) != sorted(final_pins):
        problems.append(f"pin names differ: {sorted(set(start_pins) ^ set(final_pins))[:8]}")
    moved = [name for name in start_pins if name in final_pins and start_pins[name] != final_pins[name]]
    if moved:
        problems.append(f"{len(moved)} pins changed shape or place, first {moved[:4]}")
    if pin_order(start, start_pins) != pin_order(final, final_pins):
        problems.append("pin order along the edges differs")
    if not start_pins:
        problems.append("no signal pins in the start database")

    detail = (f"{len(final_pins)} signal pins, die {box(final.getDieArea())}, "
              f"start {sys.argv[1].split('/')[-1]}")
    if problems:
        finish(False, "; ".join(problems) + f"; {detail}")
    finish(True, detail)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    finish(False, f"crashed: {error!r}")
