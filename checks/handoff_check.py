#!/usr/bin/env python3
# ============================================================================
# handoff_check.py
# Completeness and pin agreement of the hand-off views
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

DESIGN = "rgbw_demosaic"

# Operating conditions of each corner: voltage (V), temperature (C)
CORNERS = {
    "slow": (1.08, 125.0),
    "fast": (1.32, -40.0),
    "typ":  (1.20, 25.0),
}
MODES = ("func", "shift")

# Arcs that the shift-mode models must give each scan port
SHIFT_ARCS = {
    "scan_in": {"setup_rising", "hold_rising"},
    "scan_en": {"setup_rising", "hold_rising"},
    "scan_out": {"rising_edge"},
}

PIN_LAYERS = {"Metal2", "Metal3"}
OBSTRUCTED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
CHIP_LAYER = "TopMetal2"


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def netlist_ports(text, design):
    match = re.search(rf"^module\s+{design}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {design}")
    ports = set()
    declaration = r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for msb, lsb, names in re.findall(declaration, match.group(2), re.M):
        for name in names.split(","):
            ports.update(expand(name.strip().lstrip("\\"), msb or None, lsb or None))
    return ports


def lef_macro(text, design):
    match = re.search(rf"^MACRO\s+{design}\s*$(.*?)^END\s+{design}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {design}")
    body = match.group(1)
    signals = set()
    pin_layers = set()
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if not re.search(r"USE\s+(POWER|GROUND)", pin):
            signals.add(name)
            pin_layers.update(re.findall(r"LAYER\s+(\S+)", pin))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructed = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    return signals, pin_layers, obstructed, CHIP_LAYER in re.findall(r"LAYER\s+(\S+)", body)


def liberty_pins(text):
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))


def liberty_arcs(text):
    """Timing types of each pin group, by pin name."""
    arcs = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
        depth, end = 1, match.end()
        while depth and end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
            end += 1
        body = text[match.end():end]
        arcs[match.group(1)] = set(re.findall(r"timing_type\s*:\s*\"?(\w+)", body))
    return arcs


def liberty_conditions(text):
    match = re.search(r"default_operating_conditions\s*:\s*\"?([^\";\s]+)", text)
    if not match:
        return None
    name = re.escape(match.group(1))
    group = re.search(rf'operating_conditions\s*\(\s*"?{name}"?\s*\)\s*\{{([^}}]*)\}}', text)
    if not group:
        return None
    values = dict(re.findall(r"(\w+)\s*:\s*([-0-9.eE+]+)", group.group(1)))
    return float(values.get("voltage", "nan")), float(values.get("temperature", "nan"))


def spef_totals(path):
    capacitance = 0.0
    resistance = 0.0
    section = None
    with open(path, errors="replace") as spef:
        header = spef.read(4096)
        spef.seek(0)
        for line in spef:
            if line.startswith("*"):
                word = line.split(maxsplit=1)[0]
                if word == "*D_NET":
                    capacitance += float(line.split()[2])
                section = word
            elif section == "*RES":
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3])
    return header, capacitance, resistance


def pin_order(text):
    ports = set()
    for line in text.splitlines():
        if line.strip() and not line.startswith("#"):
            edge, port = line.split()[:2]
            if edge not in ("S", "E", "N", "W"):
                raise ValueError(f"unknown edge in: {line}")
            ports.add(port)
    return ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the routed block.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--c-scale", type=float, required=True,
                        help="C scale of the slow (+) and fast (-) SPEF against typical")
    parser.add_argument("--design", default=DESIGN, help="name of the block in the views")
    args = parser.parse_args()
    folder = args.folder
    design = args.design

    views = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.pins"]
    views += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    views += [f"{design}_shift_{corner}.lib" for corner in CORNERS]
    views += [f"{design}_{mode}.sdc" for mode in MODES]

    failures = []
    checked = 0

    def check(condition, message):
        nonlocal checked
        checked += 1
        if not condition:
            failures.append(message)
            print(f"FAIL {message}")

    for name in views + ["MANIFEST"]:
        path = folder / name
        check(path.is_file() and path.stat().st_size > 0, f"{name} is missing or empty")
    if failures:
        print(f"handoff check: {checked - len(failures)} passed, {len(failures)} failed")
        return 1

    def read(name):
        return (folder / name).read_text(errors="replace")

    # Netlist ports are the reference for every other view
    try:
        ports = netlist_ports(read(f"{design}.v"), design)
    except ValueError as error:
        ports = set()
        check(False, f"{design}.v: {error}")
    check(len(ports) > 0, f"{design}.v: no ports found")

    def compare(view, found):
        missing = sorted(ports - found)
        extra = sorted(found - ports)
        check(not missing and not extra,
              f"{view}: pins differ from the netlist ports, missing {missing[:8]}, extra {extra[:8]}")

    try:
        signals, pin_layers, obstructed, chip_layer = lef_macro(read(f"{design}.lef"), design)
        compare(f"{design}.lef", signals)
        check(pin_layers <= PIN_LAYERS, f"{design}.lef: signal pins on {sorted(pin_layers - PIN_LAYERS)}")
        check(OBSTRUCTED <= obstructed, f"{design}.lef: no obstruction on {sorted(OBSTRUCTED - obstructed)}")
        check(not chip_layer, f"{design}.lef: shapes on {CHIP_LAYER}, which is left to the chip")
    except ValueError as error:
        check(False, f"{design}.lef: {error}")

    try:
        compare(f"{design}.pins", pin_order(read(f"{design}.pins")))
    except ValueError as error:
        check(False, f"{design}.pins: {error}")

    for corner, (voltage, temperature) in CORNERS.items():
        for name in (f"{design}_{corner}.lib", f"{design}_shift_{corner}.lib"):
            text = read(name)
            compare(name, liberty_pins(text))
            conditions = liberty_conditions(text)
            check(conditions is not None
                  and abs(conditions[0] - voltage) < 1e-6 and abs(conditions[1] - temperature) < 1e-6,
                  f"{name}: operating conditions {conditions}, expected {voltage} V and {temperature} C")

        # Shift-mode arcs of every scan port
        name = f"{design}_shift_{corner}.lib"
        arcs = liberty_arcs(read(name))
        scan_ports = sorted(port for port in ports if re.match(r"scan_(in|out|en)\b", port))
        check(len(scan_ports) > 0, f"{design}.v: no scan ports")
        for port in scan_ports:
            wanted = SHIFT_ARCS[re.match(r"(scan_in|scan_out|scan_en)", port).group(1)]
            found = arcs.get(port, set())
            check(wanted <= found, f"{name}: {port} has arcs {sorted(found)}, expected {sorted(wanted)}")

    # The slow and fast SPEF are the typical one scaled in C, with R kept
    totals = {}
    for corner in CORNERS:
        name = f"{design}_{corner}.spef"
        header, capacitance, resistance = spef_totals(folder / name)
        check(header.startswith("*SPEF") and f'*DESIGN "{design}"' in header and capacitance > 0 and resistance > 0,
              f"{name}: not a SPEF of {design} with R and C")
        totals[corner] = (capacitance, resistance)
    for corner, factor in (("slow", 1 + args.c_scale), ("fast", 1 - args.c_scale)):
        for index, quantity in enumerate(("capacitance", "resistance")):
            if quantity == "resistance":
                factor = 1.0
            ratio = totals[corner][index] / totals["typ"][index] if totals["typ"][index] else 0.0
            check(abs(ratio - factor) < 0.002,
                  f"{design}_{corner}.spef: total {quantity} is {ratio:.4f} of typical, expected {factor:.4f}")

    # A mode's SDC must stand alone, without the sign-off procedures
    for mode in MODES:
        name = f"{design}_{mode}.sdc"
        text = read(name)
        check("create_clock" in text and not re.search(r"^\s*source\s", text, re.M),
              f"{name}: no clock, or it sources another file")

    listed = {}
    for line in read("MANIFEST").splitlines():
        fields = line.split(maxsplit=1)
        check(len(fields) == 2 and re.fullmatch(r"[0-9a-f]{64}", fields[0]), f"MANIFEST: bad line {line!r}")
        if len(fields) == 2:
            listed[fields[1].lstrip("*")] = fields[0]
    check(sorted(listed) == sorted(views), f"MANIFEST lists {sorted(listed)}")
    for name, digest in listed.items():
        if (folder / name).is_file():
            actual = hashlib.sha256((folder / name).read_bytes()).hexdigest()
            check(actual == digest, f"MANIFEST: sha256 of {name} differs")

    print(f"handoff check: {checked - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
