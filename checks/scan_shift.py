#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain shift simulation of the final netlist
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

import rtl_sim

NAME = "scan_shift"
CHAINS = 8
SHIFT_PERIOD_NS = 40.0
MARGIN_BITS = 256
TOP = "rgbw_demosaic"

PDK_ROOT = os.environ.get("PDK_ROOT", "")
STDCELL_LIB = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

WRITE_NETLIST_TCL = """\
read_db {odb}
set physical {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {{
    if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
      incr signals
    }}
  }}
  if {{!$signals && [$master getName] ni $physical}} {{
    lappend physical [$master getName]
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def fail(reason):
    print(f"FAIL {NAME} {reason}")
    sys.exit(1)


def run(command, log, timeout, cwd):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def netlist_source(results, netlist):
    if netlist:
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} is missing")
        return netlist, None
    final = os.path.join(results, "6_final.v")
    if os.path.isfile(final):
        return final, None
    for stem in ("6_final", "3_place"):
        odb = os.path.join(results, stem + ".odb")
        if os.path.isfile(odb):
            return None, odb
    fail(f"no 6_final.v, 6_final.odb or 3_place.odb in {results}")


def read_chains(path):
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s*", line)
            if not match or int(match.group(1)) >= CHAINS:
                fail(f"{os.path.basename(path)} line {number} not understood: {line.strip()[:60]}")
            chains.setdefault(int(match.group(1)), []).append(match.group(2))
    missing = [chain for chain in range(CHAINS) if not chains.get(chain)]
    if missing:
        fail(f"{os.path.basename(path)} lists no flip-flop for chain {missing}")
    return chains


def verilog_name(name):
    plain = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def top_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(rf"\s*module\s+{top}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*(wire|sg13g2_|RM_|assign|endmodule)", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                ports.append((match.group(1), width, match.group(4)))
    if not inside:
        fail(f"module {top} not found in {netlist}")
    return ports


def scan_flop_count(netlist):
    with open(netlist) as text:
        return sum(1 for line in text if re.match(r"\s*sg13g2_sdf\w*\s", line))


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(top, ports, chains, shifts):
    held = {"scan_mode": 1, "scan_en": 1, "rst_n": 1, "axil_rst_n": 1}
    names = {name for _, _, name in ports}
    for needed in ("clk", "axil_clk", "scan_in", "scan_out", *held):
        if needed not in names:
            fail(f"top port {needed} is missing from the netlist")

    lines = ["`timescale 1ns/1ps", f"module {NAME}_tb;", ""]
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in ("clk", "axil_clk", "scan_in"):
            lines.append(f"  reg  {vector}{name} = 0;")
        else:
            lines.append(f"  reg  {vector}{name} = {held.get(name, 0)};")
        connections.append(f".{name}({name})")
    half = SHIFT_PERIOD_NS / 2
    lines += [
        "",
        f"  reg [{CHAINS - 1}:0] pattern [0:{shifts - 1}];",
        "  integer cycle;",
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        "  // Both clock pins in phase, as the tester drives them",
        "  always begin",
        f"    #{half} clk = 1; axil_clk = 1;",
        f"    #{half} clk = 0; axil_clk = 0;",
        "  end",
        "",
        "  initial begin",
        "    $readmemb(\"pattern.mem\", pattern);",
        f"    for (cycle = 0; cycle <= {shifts}; cycle = cycle + 1) begin",
        f"      #{half / 2};",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        f"      if (cycle < {shifts}) begin",
        "        scan_in = pattern[cycle];",
        f"        #{SHIFT_PERIOD_NS - half / 2};",
        "      end",
        "    end",
    ]
    for chain in range(CHAINS):
        for position, flop in enumerate(chains[chain]):
            lines.append(f"    $display(\"FLOP {chain} {position} %b\", dut.{verilog_name(flop)}.Q);")
    lines += ["    $display(\"DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", default="")
    parser.add_argument("--chains", default="")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args()

    if not PDK_ROOT or not os.path.isfile(STDCELL_LIB):
        fail("PDK_ROOT does not point at the kit's Liberty")
    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    rtl_sim.icarus_version(NAME)

    # Copies first, since a run may be writing the results
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    chain_file = args.chains or os.path.join(args.results, "scan_chains.txt")
    if not os.path.isfile(chain_file):
        fail(f"chain order {chain_file} is missing")
    shutil.copyfile(chain_file, os.path.join(work, "scan_chains.txt"))
    source, odb = netlist_source(args.results, args.netlist)
    netlist = os.path.join(work, "netlist.v")
    if source:
        shutil.copyfile(source, netlist)
    else:
        shutil.copyfile(odb, os.path.join(work, "layout.odb"))
        with open(os.path.join(work, "write_netlist.tcl"), "w") as tcl:
            tcl.write(WRITE_NETLIST_TCL.format(odb="layout.odb", netlist="netlist.v"))
        run(["openroad", "-no_init", "-no_splash", "-exit", "write_netlist.tcl"],
            os.path.join(work, "write_netlist.log"), 600, work)
        if not os.path.isfile(netlist):
            fail("openroad wrote no netlist")
    origin = source or odb

    chains = read_chains(os.path.join(work, "scan_chains.txt"))
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    listed = sum(lengths)
    flops = scan_flop_count(netlist)
    if flops != listed:
        fail(f"netlist holds {flops} scan flip-flops, the chain order lists {listed}")

    # Cell models
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr cells.v"],
        os.path.join(work, "cells.log"), 300, work)
    with open(os.path.join(work, "clock_gate.v"), "w") as model:
        model.write(rtl_sim.CLOCK_GATE_MODEL)
    with open(os.path.join(work, "cells.v")) as text:
        if re.search(r"module\s+sg13g2_slgcp_1\b", text.read()):
            fail("Liberty now models sg13g2_slgcp_1, so the own model would clash")

    # Stimulus
    shifts = max(lengths) + MARGIN_BITS
    generator = random.Random(20260)
    pattern = [[generator.randint(0, 1) for _ in range(shifts)] for _ in range(CHAINS)]
    with open(os.path.join(work, "pattern.mem"), "w") as memory:
        for cycle in range(shifts):
            memory.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(work, f"{NAME}_tb.v"), "w") as bench:
        bench.write(testbench(args.top, top_ports(netlist, args.top), chains, shifts))

    # Simulation
    sources = [f"{NAME}_tb.v", "netlist.v", "cells.v", "clock_gate.v"]
    sources += [os.path.join(rtl_sim.SRAM_DIR, model) for model in rtl_sim.SRAM_MODELS]
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", f"{NAME}.vvp", *sources],
        os.path.join(work, "compile.log"), args.timeout, work)
    run(["vvp", "-n", f"{NAME}.vvp"], os.path.join(work, "simulate.log"), args.timeout, work)

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------

    observed = {}
    held = {chain: {} for chain in range(CHAINS)}
    done = False
    with open(os.path.join(work, "simulate.log")) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "OUT" and len(fields) == 3 and len(fields[2]) == CHAINS:
                observed[int(fields[1])] = fields[2][::-1]
            elif fields[0] == "FLOP" and len(fields) == 4:
                held[int(fields[1])][int(fields[2])] = fields[3]
            elif fields[0] == "DONE":
                done = True
    if not done or len(observed) != shifts + 1:
        fail(f"simulation ended early ({len(observed)} of {shifts + 1} cycles), see simulate.log")

    problems = []
    summary = []
    for chain in range(CHAINS):
        sent = "".join(str(bit) for bit in pattern[chain])
        seen = "".join(observed[cycle][chain] for cycle in range(shifts + 1))
        length = lengths[chain]

        # The bit sent before edge k leaves after edge k + length - 1
        matches = [delay for delay in range(1, shifts - 63)
                   if seen[delay:] == sent[:shifts + 1 - delay]]
        wrong = sum(1 for cycle in range(length, shifts + 1) if seen[cycle] != sent[cycle - length])
        unknown = sum(1 for cycle in range(length, shifts + 1) if seen[cycle] not in "01")

        # After the last edge, position k holds the bit sent k edges earlier
        misplaced = [k for k in range(length) if held[chain].get(k) != sent[shifts - 1 - k]]

        measured = matches[0] if len(matches) == 1 else None
        summary.append(f"{chain}:{measured if measured else '?'}/{length}")
        if measured != length or wrong:
            problems.append(f"chain {chain} listed {length} long, measured "
                            f"{measured if measured else 'none'}, {wrong} of {shifts + 1 - length} bits wrong"
                            f" ({unknown} X or Z)")
        if misplaced:
            first = misplaced[0]
            problems.append(f"chain {chain} holds {len(misplaced)} flip-flops out of the listed order, first at "
                            f"position {first} ({chains[chain][first]})")

    figures = f"lengths {' '.join(summary)}, {listed} flip-flops, {shifts} shifts, netlist {origin}"
    if problems:
        fail("; ".join(problems[:4]) + f"; {figures}")
    print(f"PASS {NAME} {figures}")


try:
    main()
except Exception as error:
    fail(f"crashed: {error!r}")
