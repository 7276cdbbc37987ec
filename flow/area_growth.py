# ============================================================================
# area_growth.py
# Cell area added between two stages, by kind and region
# ============================================================================

# Run as 'openroad -python flow/area_growth.py BEFORE.odb AFTER.odb'. Cells
# are matched by name. A cell only in the later database is counted by its
# kind, a cell whose master changed by the change of its area, and a cell
# that was removed by its lost area. Filler, decap and tap cells are left out,
# as in the density check, whose regions are used here.

import argparse
import os
import sys

import odb

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(PROJECT, "checks"))

import density  # noqa: E402

KINDS = ["clock", "hold and delay", "repeater", "scan enable", "sized", "tie", "antenna", "other", "removed"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"area_growth: {path} holds no block")
    return db.getChip().getBlock()


def counted(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP")


def cell_area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def kind_of(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return "clock"
    if name.startswith(("clock_", "clkbuf", "clkload", "cts_")):
        return "clock"
    if name.startswith("scan_enable_"):
        return "scan enable"
    if "dlygate" in master or name.startswith("hold"):
        return "hold and delay"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
        return "repeater"
    return "other"


def region_of(regions, inst):
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2

    def inside(rect):
        return rect[0] <= x < rect[2] and rect[1] <= y < rect[3]

    for name, boxes, holes in regions:
        if any(inside(b) for b in boxes) and not any(inside(h) for h in holes):
            return name
    return "halo"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    dbu = after.getDbUnitsPerMicron()
    hx = int(round(density.flow_setting("DMS_HALO_SPINE") * dbu))
    hy = int(round(density.flow_setting("DMS_HALO_PIN_EDGE") * dbu))
    core = density.rect(after.getCoreArea())
    macros = [density.rect(inst.getBBox()) for inst in after.getInsts() if inst.getMaster().isBlock()]
    regions = density.layout_regions(after, core, macros, hx, hy)
    names = [name for name, _, _ in regions] + ["halo"]

    growth = {(kind, region): 0.0 for kind in KINDS for region in names}
    counts = {kind: 0 for kind in KINDS}
    earlier = {inst.getName(): inst for inst in before.getInsts() if counted(inst)}
    later = set()
    for inst in after.getInsts():
        if not counted(inst):
            continue
        later.add(inst.getName())
        old = earlier.get(inst.getName())
        if old is None:
            kind, change = kind_of(inst), cell_area(inst)
        elif old.getMaster().getName() != inst.getMaster().getName():
            kind, change = "sized", cell_area(inst) - cell_area(old)
        else:
            continue
        growth[(kind, region_of(regions, inst))] += change
        counts[kind] += 1
    for name, inst in earlier.items():
        if name not in later:
            growth[("removed", region_of(regions, inst))] -= cell_area(inst)
            counts["removed"] += 1

    # Area of each region before and after
    rooms = {}
    for name, boxes, holes in regions:
        rooms[name] = sum(density.area(b) for b in boxes) - sum(density.area(h) for h in holes)

    shown = [name for name in names if name != "halo" or any(growth[(k, "halo")] for k in KINDS)]
    print(f"{'kind':16s} {'cells':>6s} " + " ".join(f"{name.replace('fence_u_buffer_', 'f_'):>9s}" for name in shown)
          + f" {'total':>9s}")
    for kind in KINDS:
        row = [growth[(kind, name)] / dbu ** 2 for name in shown]
        print(f"{kind:16s} {counts[kind]:6d} " + " ".join(f"{value:9.0f}" for value in row)
              + f" {sum(row):9.0f}")
    totals = [sum(growth[(kind, name)] for kind in KINDS) / dbu ** 2 for name in shown]
    print(f"{'total':16s} {'':6s} " + " ".join(f"{value:9.0f}" for value in totals) + f" {sum(totals):9.0f}")
    points = [100 * sum(growth[(kind, name)] for kind in KINDS) / rooms[name] if name in rooms else 0.0
              for name in shown]
    print(f"{'density points':16s} {'':6s} " + " ".join(f"{value:9.1f}" for value in points))


if __name__ == "__main__":
    main()
