# ============================================================================
# check_floorplan.py
# Placed block held to its floorplan and scan targets
# ============================================================================

# Run as 'openroad -python' from the flow's make environment (RESULTS_DIR,
# the DMS_* settings and the flow variables are read from it). Reads
# 3_place.odb, or the database named by DMS_CHECK_ODB, and 1_synth.odb.
# Prints one line for each check and exits non-zero when any fails.

import fnmatch
import os
import re
import sys

import odb

ENV = os.environ
RESULTS = ENV["RESULTS_DIR"]
PLACED = ENV.get("DMS_CHECK_ODB", os.path.join(RESULTS, "3_place.odb"))
SYNTH = os.path.join(RESULTS, "1_synth.odb")

# A revision's own planned utilization, where its plan differs from the base's
UTILIZATION = float(ENV.get("DMS_PLANNED_UTILIZATION") or ENV["DMS_UTILIZATION"])
ASPECT = float(ENV["DMS_ASPECT"])
HALO_SPINE = float(ENV["DMS_HALO_SPINE"])
HALO_PIN_EDGE = float(ENV["DMS_HALO_PIN_EDGE"])
MIN_CHANNEL = float(ENV["DMS_MIN_CHANNEL"])
REGION_LIMIT = 0.65
CHAINS = 8
REGISTER_CHAIN = 7

COLUMNS = {
    "west": ["u_buffer_b1", "u_buffer_b2", "u_buffer_b3", "u_buffer_b4", "u_buffer_b5"],
    "east": ["u_buffer_b6", "u_buffer_w1", "u_buffer_w2", "u_buffer_w3", "u_buffer_w4"],
}

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {detail}")


def load(path):
    if not os.path.exists(path):
        print(f"FAIL  database {path} is missing")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def union_area(boxes):
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 and b[2] >= x1)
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


def rect(dbbox):
    return (dbbox.xMin(), dbbox.yMin(), dbbox.xMax(), dbbox.yMax())


def owner_of(name):
    match = re.match(r"^(u_buffer_[bw]\d)[./]", name)
    return match.group(1) if match else None


# A driver of the scan enable tree may join a fence when every load that it
# drives lies in that fence.
def serves_only(inst, members):
    if not inst.getName().startswith("scan_enable_"):
        return False
    loads = []
    for output in inst.getITerms():
        if output.isOutputSignal() and output.getNet() is not None:
            loads += [sink.getInst() for sink in output.getNet().getITerms() if sink.isInputSignal()]
    return bool(loads) and all(load.getName() in members for load in loads)


def master_area(master):
    return master.getWidth() * master.getHeight()


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def flag_value(args, flag):
    if flag in args and args.index(flag) + 1 < len(args):
        return args[args.index(flag) + 1]
    return ""


def check_settings():
    check("signal layers Metal1 to Metal5",
          ENV.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2") and ENV.get("MAX_ROUTING_LAYER") == "Metal5",
          f"{ENV.get('MIN_ROUTING_LAYER')}-{ENV.get('MAX_ROUTING_LAYER')}")
    check("corners slow and fast", ENV.get("CORNERS", "").split() == ["slow", "fast"], ENV.get("CORNERS", ""))
    check("placement timing driven", ENV.get("GPL_TIMING_DRIVEN") == "1", f"GPL_TIMING_DRIVEN={ENV.get('GPL_TIMING_DRIVEN')}")
    cts_args = ENV.get("CTS_ARGS", "").split()
    cluster = flag_value(cts_args, "-sink_clustering_size")
    distance = flag_value(cts_args, "-distance_between_buffers")
    check("tree leaves within fanout 8", "-sink_clustering_enable" in cts_args and cluster.isdigit() and int(cluster) <= 8,
          f"-sink_clustering_size {cluster}")
    check("tree root buffer distance", distance.replace(".", "", 1).isdigit(), f"-distance_between_buffers {distance}")
    check("own trunk before the tree", ENV.get("PRE_CTS_TCL", "") != "", f"PRE_CTS_TCL={ENV.get('PRE_CTS_TCL')}")
    check("repair after constraints on tree", ENV.get("SKIP_CTS_REPAIR_TIMING") == "1" and ENV.get("POST_CTS_TCL", "") != "",
          f"SKIP_CTS_REPAIR_TIMING={ENV.get('SKIP_CTS_REPAIR_TIMING')}")
    fill = ENV.get("FILL_CELLS", "").split()
    check("fill without decap", fill != [] and not any("decap" in cell for cell in fill), " ".join(fill))


# ----------------------------------------------------------------------------
# Outline, macros and channels
# ----------------------------------------------------------------------------

def check_outline(block, synth_db, dbu):
    die = rect(block.getDieArea())
    core = rect(block.getCoreArea())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check("die at 3:2", abs(aspect - ASPECT) < 0.005, f"{(die[2]-die[0])/dbu:.2f} x {(die[3]-die[1])/dbu:.2f} um ({aspect:.4f})")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    check("core inset by the ring", min(margins) >= float(ENV["DMS_RING_MARGIN"]) * dbu,
          "margins " + " ".join(f"{m/dbu:.2f}" for m in margins))

    # Utilization as the floorplan derives it: synthesized cells without ABC
    # buffers, flip-flops at their scan twin's area, over the core less macros
    # and halos
    scan = master_area(synth_db.findMaster(ENV["DMS_SCAN_FLOP"]))
    cells = 0
    for inst in synth_db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("sg13g2_buf_"):
            continue
        cells += scan if master.getName() == ENV["DMS_FLOP"] else master_area(master)

    blocked = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            b = rect(inst.getBBox())
            hx, hy = HALO_SPINE * dbu, HALO_PIN_EDGE * dbu
            grown = (max(core[0], b[0] - hx), max(core[1], b[1] - hy), min(core[2], b[2] + hx), min(core[3], b[3] + hy))
            blocked.append(grown)
    free = area(core) - union_area(blocked)
    utilization = cells / free
    check("utilization as planned", abs(utilization - UTILIZATION) <= 0.01,
          f"{cells/dbu**2:.0f} um2 over {free/dbu**2:.0f} um2 = {utilization:.4f}")

    placed = sum(master_area(i.getMaster()) for i in block.getInsts() if not i.getMaster().isBlock())
    print(f"INFO  placed cell area {placed/dbu**2:.0f} um2, {placed/free:.4f} of the free core")
    return core, blocked


def pin_edge(inst):
    box = rect(inst.getBBox())
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pins = rect(iterm.getBBox())
        distance = {
            "south": pins[1] - box[1], "north": box[3] - pins[3],
            "west": pins[0] - box[0], "east": box[2] - pins[2],
        }
        edges.add(min(distance, key=distance.get))
    return edges


def check_macros(block, core, dbu):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            owner = owner_of(inst.getName())
            macros[owner] = inst
    expected = {o for column in COLUMNS.values() for o in column}
    check("ten line buffer SRAMs", set(macros) == expected, f"{len(macros)} found")
    if set(macros) != expected:
        return macros, {}

    boxes = {o: rect(i.getBBox()) for o, i in macros.items()}
    legal = all(inside(b, core) for b in boxes.values()) and \
        not any(overlap(boxes[a], boxes[b]) for a in boxes for b in boxes if a < b) and \
        all(i.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for i in macros.values())
    check("macros inside the core, fixed, apart", legal)

    channels = {}
    for side, owners in COLUMNS.items():
        stack = [boxes[o] for o in owners]
        flush = all(b[0] == core[0] for b in stack) if side == "west" else all(b[2] == core[2] for b in stack)
        ordered = all(stack[k][1] < stack[k + 1][1] for k in range(4))
        check(f"{side} column flush and in order", flush and ordered and stack[-1][3] == core[3],
              " ".join(owners))

        # Every pin edge faces a channel: beyond it lies open core, not a macro
        facing, blind = [], []
        for k, owner in enumerate(owners):
            edges = pin_edge(macros[owner])
            if edges == {"south"}:
                gap = stack[k][1] - (stack[k - 1][3] if k > 0 else core[1])
            elif edges == {"north"}:
                gap = (stack[k + 1][1] if k < 4 else core[3]) - stack[k][3]
            else:
                gap = 0
            facing.append(f"{owner[9:]} {macros[owner].getOrient()} {'/'.join(sorted(edges))}")
            if gap <= 2 * HALO_PIN_EDGE * dbu:
                blind.append(owner)
        check(f"{side} pin edges face channels", not blind, ", ".join(facing))

        # Channels: gaps between the stacks, less a halo at each macro edge
        floor, heights = core[1], []
        for b in stack:
            if b[1] - floor > dbu:
                halos = 1 if floor == core[1] else 2
                heights.append((floor, b[1], (b[1] - floor) / dbu - halos * HALO_PIN_EDGE))
            floor = b[3]
        channels[side] = heights
        ok = len(heights) == 3 and all(h[2] >= MIN_CHANNEL for h in heights)
        check(f"{side} channels at least {MIN_CHANNEL:.0f} um", ok,
              " ".join(f"{h[2]:.2f}" for h in heights))
    return macros, channels


def check_keepouts(block, blocked, dbu):
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        b = rect(inst.getBBox())
        for keepout in blocked:
            if overlap(b, keepout):
                intruders.append(inst.getName())
                break
    rows = [r for r in block.getRows() if any(overlap(rect(r.getBBox()), k) for k in blocked)]
    check("no cell or row in a macro halo", not intruders and not rows,
          f"{len(intruders)} cells, {len(rows)} rows" + (f", e.g. {intruders[0]}" if intruders else ""))


def check_regions(block, macros, channels, core, dbu):
    regions = {r.getName(): r for r in block.getRegions()}
    spine = None
    west = [m for o, m in macros.items() if o in COLUMNS["west"]]
    east = [m for o, m in macros.items() if o in COLUMNS["east"]]
    if west and east:
        spine = (max(m.getBBox().xMax() for m in west) + int(HALO_SPINE * dbu), core[1],
                 min(m.getBBox().xMin() for m in east) - int(HALO_SPINE * dbu), core[3])

    cells = [(rect(i.getBBox()), master_area(i.getMaster()), i) for i in block.getInsts() if not i.getMaster().isBlock()]

    def density(box):
        used = sum(max(0, min(b[2], box[2]) - max(b[0], box[0])) * max(0, min(b[3], box[3]) - max(b[1], box[1]))
                   for b, _, _ in cells)
        return used / area(box)

    print(f"INFO  {'area':<22} {'um2':>10} {'density':>8}")
    worst = 0.0
    for owner, macro in sorted(macros.items()):
        region = regions.get(f"fence_{owner}")
        if region is None:
            check(f"{owner} fence", False, "missing")
            continue
        boxes = [rect(b) for b in region.getBoundaries()]
        box = boxes[0]
        members = [i for g in region.getGroups() for i in g.getInsts()]
        strays = [i.getName() for i in members if not any(inside(rect(i.getBBox()), b) for b in boxes)]
        names = {i.getName() for i in members}
        mine = all(owner_of(i.getName()) == owner or serves_only(i, names) for i in members)
        m = rect(macro.getBBox())
        edges = pin_edge(macro)
        facing = box[0] >= m[0] - dbu and box[2] <= m[2] + dbu and \
            ((edges == {"south"} and box[3] <= m[1]) or (edges == {"north"} and box[1] >= m[3]))
        value = density(box)
        worst = max(worst, value)
        print(f"INFO  {'fence ' + owner:<22} {area(box)/dbu**2:10.0f} {value:8.3f}")
        if strays or not mine or not facing or region.getRegionType() != "EXCLUSIVE":
            check(f"{owner} fence", False, f"{len(strays)} cells outside, own cells only {mine}, at its pin edge {facing}")
    check(f"fence density at most {REGION_LIMIT:.2f}", worst <= REGION_LIMIT, f"worst {worst:.3f}")

    for side, heights in channels.items():
        for k, (low, high, _) in enumerate(heights):
            xs = (core[0], min(m.getBBox().xMax() for m in west)) if side == "west" else \
                (max(m.getBBox().xMin() for m in east), core[2])
            box = (xs[0], low, xs[1], high)
            print(f"INFO  {side + ' channel ' + str(k + 1):<22} {area(box)/dbu**2:10.0f} {density(box):8.3f}")
    if spine:
        print(f"INFO  {'spine':<22} {area(spine)/dbu**2:10.0f} {density(spine):8.3f}")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def check_pins(block, channels, macros, core, dbu):
    die = rect(block.getDieArea())
    west = [m for o, m in macros.items() if o in COLUMNS["west"]]
    east = [m for o, m in macros.items() if o in COLUMNS["east"]]
    spine = (max(m.getBBox().xMax() for m in west), min(m.getBBox().xMin() for m in east))

    def mouth(side, y0, y1):
        return any(y0 >= low and y1 <= high for low, high, _ in channels.get(side, []))

    rules = [
        ("s_axis_*", "west", lambda b: b[0] == die[0] and mouth("west", b[1], b[3])),
        ("m_axis_*", "east", lambda b: b[2] == die[2] and mouth("east", b[1], b[3])),
        ("s_axil_*", "south spine", lambda b: b[1] == die[1] and b[0] >= spine[0] and b[2] <= spine[1]),
        ("scan_*", "south spine", lambda b: b[1] == die[1] and b[0] >= spine[0] and b[2] <= spine[1]),
        ("clk", "southwest corner", lambda b: b[1] == die[1] and b[2] <= core[0] + 100 * dbu),
        ("axil_clk", "southwest corner", lambda b: b[1] == die[1] and b[2] <= core[0] + 100 * dbu),
        ("rst_n", "southwest corner", lambda b: b[1] == die[1] and b[2] <= core[0] + 100 * dbu),
        ("axil_rst_n", "southwest corner", lambda b: b[1] == die[1] and b[2] <= core[0] + 100 * dbu),
    ]
    layers = {"Metal2", "Metal3"}
    misplaced, wrong_layer, unplaced = [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [(b.getTechLayer().getName(), rect(b)) for p in bterm.getBPins() for b in p.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        for layer, box in boxes:
            if layer not in layers:
                wrong_layer.append(f"{name}@{layer}")
        rule = next((r for r in rules if fnmatch.fnmatchcase(name, r[0])), None)
        if rule is None or not all(rule[2](box) for _, box in boxes):
            misplaced.append(f"{name} (wants {rule[1] if rule else 'a rule'})")
    check("pins on their sides", not misplaced and not unplaced,
          f"{len(misplaced)} misplaced, {len(unplaced)} unplaced" + (f", e.g. {misplaced[0]}" if misplaced else ""))
    check("pins on Metal2 or Metal3", not wrong_layer, ", ".join(wrong_layer[:3]))

    top = [w for n in block.getNets() if n.getSigType() in ("POWER", "GROUND")
           for s in n.getSWires() for w in s.getWires()
           if not w.isVia() and w.getTechLayer().getName() == "TopMetal2"]
    check("nothing on TopMetal2", not top, f"{len(top)} shapes")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net, through):
    """The input port behind a net, through cells whose input pin is in 'through'."""
    # Timing-driven placement strings the scan enable through up to 66
    # buffers on its way to the far SRAM fences (run R16)
    for _ in range(256):
        if net is None:
            return None
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        out = driver(net)
        if out is None:
            return None
        inputs = [i for i in out.getInst().getITerms() if i.isInputSignal() and i.getMTerm().getName() in through]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def scan_sinks(net):
    """SCD pins and scan outputs reached from a net through buffers only."""
    sinks, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                sinks.append(bterm.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                sinks.append(inst)
            elif is_buffer(inst):
                outputs = [o for o in inst.getITerms() if o.isOutputSignal()]
                pending.extend(o.getNet() for o in outputs)
    return sinks


def check_scan(block):
    family = re.sub(r"_\d+$", "", ENV["DMS_SCAN_FLOP"])
    flops, others = [], []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        # Timing repair may upsize a scan flip-flop to its stronger twin
        if re.fullmatch(re.escape(family) + r"_\d+", name):
            flops.append(inst)
        elif re.match(r"sg13g2_.*(df|dl)", name) and not name.startswith("sg13g2_dly"):
            others.append(f"{inst.getName()} ({name})")
    check("every flip-flop a scan flip-flop", not others and flops,
          f"{len(flops)} {family}" + (f", {len(others)} others, e.g. {others[0]}" if others else ""))

    enables = [f for f in flops if source_port(f.findITerm("SCE").getNet(), {"A"}) != "scan_en"]
    check("scan enable from scan_en", not enables, f"{len(enables)} flip-flops elsewhere")

    clock_of = {}
    for flop in flops:
        clock_of[flop.getId()] = source_port(flop.findITerm("CLK").getNet(), {"A", "CLK"})

    chained = set()
    problems = []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length, clocks, last = 0, set(), None
        while True:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                names = [x if isinstance(x, str) else x.getName() for x in sinks]
                problems.append(f"chain {chain} forks or breaks after {length} flip-flops"
                                f" at {last.getName() if last else 'its input'} ({', '.join(names[:2]) or 'no sink'})")
                break
            sink = sinks[0]
            if isinstance(sink, str):
                if sink != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {sink}")
                break
            if sink.getId() in chained:
                problems.append(f"chain {chain} loops at {sink.getName()}")
                break
            chained.add(sink.getId())
            clocks.add(clock_of[sink.getId()])
            length += 1
            last = sink
            net = sink.findITerm("Q").getNet()
        expected = {"axil_clk"} if chain == REGISTER_CHAIN else {"clk"}
        if clocks != expected:
            problems.append(f"chain {chain} clocked by {sorted(c or '?' for c in clocks)}")
        if last is not None and fnmatch.fnmatchcase(last.getName(), "*_reset?*stage1*"):
            problems.append(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        print(f"INFO  chain {chain}: {length} flip-flops on {'/'.join(sorted(c or '?' for c in clocks))}")
    missing = len(flops) - len(chained)
    check("eight chains cover every flip-flop", not problems and missing == 0,
          "; ".join(problems[:3]) + (f" {missing} flip-flops off the chains" if missing else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    check_settings()
    _, block = load(PLACED)
    synth_db, _ = load(SYNTH)
    dbu = block.getDbUnitsPerMicron()
    core, blocked = check_outline(block, synth_db, dbu)
    macros, channels = check_macros(block, core, dbu)
    check_keepouts(block, blocked, dbu)
    if channels:
        check_regions(block, macros, channels, core, dbu)
        check_pins(block, channels, macros, core, dbu)
    check_scan(block)
    failed = results.count(False)
    print(f"{'FLOORPLAN CHECK PASS' if not failed else f'FLOORPLAN CHECK FAIL ({failed})'}: {PLACED}")
    sys.exit(1 if failed else 0)


main()
