# ============================================================================
# density.py
# Utilization and placement density of each region
# ============================================================================

# Run as 'openroad -python checks/density.py --results DIR --work DIR'.

import argparse
import os
import re
import shutil
import sys

import odb

NAME = "density"
REGION_LIMIT = 0.65
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# openroad -python prints a traceback for sys.exit, so the result line is
# flushed and the process ends at once.
def finish(passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {NAME} {detail}")
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def fail(reason):
    finish(False, reason)


def flow_setting(name):
    if os.environ.get(name):
        return float(os.environ[name])
    try:
        with open(os.path.join(PROJECT, "flow", "config.mk")) as config:
            for line in config:
                match = re.match(rf"\s*export\s+{name}\s*[:?]?=\s*([0-9.]+)\s*$", line)
                if match:
                    return float(match.group(1))
    except OSError:
        pass
    fail(f"{name} is set neither in the environment nor in flow/config.mk")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        covered, top = 0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (x1 - x0)
    return total


# ----------------------------------------------------------------------------
# Regions: fences, channels outside their fences, spine
# ----------------------------------------------------------------------------

# Each region is (name, boxes, holes): a fence, a channel less the fences in
# it, or the spine. Together they tile the free core.
def layout_regions(block, core, macros, hx, hy):
    middle = (core[0] + core[2]) / 2
    west = sorted((m for m in macros if (m[0] + m[2]) / 2 < middle), key=lambda m: m[1])
    east = sorted((m for m in macros if (m[0] + m[2]) / 2 >= middle), key=lambda m: m[1])
    if not west or not east:
        fail("the macros do not form a west and an east column")

    fences = {}
    for region in block.getRegions():
        boxes = [rect(b) for b in region.getBoundaries()]
        if boxes:
            fences[region.getName()] = boxes
    if not fences:
        fail("no fence in the layout")

    regions = []
    for name, boxes in sorted(fences.items()):
        regions.append((name, boxes, []))

    for side, column in (("west", west), ("east", east)):
        if side == "west":
            x0, x1 = core[0], max(m[2] for m in column) + hx
        else:
            x0, x1 = min(m[0] for m in column) - hx, core[2]
        floor, floor_halo, number = core[1], 0, 0
        for macro in column + [None]:
            top = macro[1] - hy if macro else core[3]
            if top - (floor + floor_halo) > 0:
                number += 1
                box = (x0, floor + floor_halo, x1, top)
                inner = [(max(f[0], box[0]), max(f[1], box[1]), min(f[2], box[2]), min(f[3], box[3]))
                         for boxes in fences.values() for f in boxes if overlap(f, box) > 0]
                regions.append((f"{side}_channel_{number}", [box], inner))
            if macro:
                floor, floor_halo = macro[3], hy
        if number != 3:
            fail(f"{number} channels found in the {side} column, expected 3")

    spine = (max(m[2] for m in west) + hx, core[1], min(m[0] for m in east) - hx, core[3])
    if spine[2] <= spine[0]:
        fail("no spine between the macro columns")
    regions.append(("spine", [spine], []))
    return regions


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--odb", default="")
    parser.add_argument("--limit", type=float, default=REGION_LIMIT)
    args = parser.parse_args()

    source = args.odb
    if not source:
        for stem in ("6_final", "3_place"):
            candidate = os.path.join(args.results, stem + ".odb")
            if os.path.isfile(candidate):
                source = candidate
                break
    if not source or not os.path.isfile(source):
        fail(f"no database: {source or 'neither 6_final.odb nor 3_place.odb in ' + args.results}")

    halo_spine = flow_setting("DMS_HALO_SPINE")
    halo_pin_edge = flow_setting("DMS_HALO_PIN_EDGE")

    # A copy, since a run may be writing the results
    os.makedirs(args.work, exist_ok=True)
    copy = os.path.join(args.work, "layout.odb")
    shutil.copyfile(source, copy)
    db = odb.dbDatabase.create()
    odb.read_db(db, copy)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{source} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = rect(block.getCoreArea())
    hx, hy = int(round(halo_spine * dbu)), int(round(halo_pin_edge * dbu))

    # ------------------------------------------------------------------------
    # Cells and macros
    # ------------------------------------------------------------------------

    # Filler cells take no part in density
    macros, cells, unplaced = [], [], 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(rect(inst.getBBox()))
            continue
        if master.getType() == "CORE_SPACER":
            continue
        if not inst.isPlaced():
            unplaced += 1
        cells.append(rect(inst.getBBox()))
    if len(macros) != 10:
        fail(f"{len(macros)} macros in {source}, expected the ten line buffer SRAMs")
    if unplaced:
        fail(f"{unplaced} cells are not placed in {source}")

    # Utilization: cell area over the core less macros and halos
    blocked = [(max(core[0], m[0] - hx), max(core[1], m[1] - hy), min(core[2], m[2] + hx), min(core[3], m[3] + hy))
               for m in macros]
    free = area(core) - union_area(blocked)
    cell_area = sum(area(c) for c in cells)
    utilization = cell_area / free

    regions = layout_regions(block, core, macros, hx, hy)

    # ------------------------------------------------------------------------
    # Density
    # ------------------------------------------------------------------------

    rows = []
    covered = 0
    for name, boxes, holes in regions:
        room = sum(area(b) for b in boxes) - sum(area(h) for h in holes)
        used = sum(overlap(c, b) for c in cells for b in boxes) - sum(overlap(c, h) for c in cells for h in holes)
        covered += room
        rows.append((name, room, used, used / room if room else 0.0))

    with open(os.path.join(args.work, "density.tsv"), "w") as table:
        table.write("region\tarea_um2\tcell_um2\tdensity\n")
        for name, room, used, density in rows:
            table.write(f"{name}\t{room / dbu**2:.1f}\t{used / dbu**2:.1f}\t{density:.4f}\n")
        table.write(f"free_core\t{free / dbu**2:.1f}\t{cell_area / dbu**2:.1f}\t{utilization:.4f}\n")

    # The regions must tile the free core, or a cell escapes the count
    if abs(covered - free) > 0.001 * free:
        fail(f"regions cover {covered / dbu**2:.0f} um2 of {free / dbu**2:.0f} um2 free core")

    stray = cell_area - sum(row[2] for row in rows)
    if stray > 0.001 * cell_area:
        fail(f"{stray / dbu**2:.0f} um2 of cells lie in macro halos, outside every region")

    over = [row for row in rows if row[3] > args.limit]
    ranked = sorted(rows, key=lambda row: -row[3])
    figures = (f"utilization {utilization:.3f} ({cell_area / dbu**2:.0f} of {free / dbu**2:.0f} um2), "
               f"densest {', '.join(f'{n} {d:.3f}' for n, _, _, d in ranked[:4])}, "
               f"{len(rows)} regions, limit {args.limit:.2f}, {os.path.basename(source)}")
    if over:
        fail(f"{len(over)} regions over {args.limit:.2f} "
             f"({', '.join(f'{n} {d:.3f}' for n, _, _, d in over)}); {figures}")
    finish(True, figures)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"crashed: {error!r}")
