#!/usr/bin/env python3
# ============================================================================
# reset_release.py
# Register access and first frame at reset release
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

NAME = "reset_release"
TOP = "rgbw_demosaic"
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(PROJECT, "tb", "reset_release_tb.sv")
PASS_LINE = "RESET RELEASE PASS"
FAIL_LINE = "RESET RELEASE FAIL"

PDK_ROOT = os.environ.get("PDK_ROOT", "")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

# Liberty gives the clock gate no function, so it is modelled here: the latch
# is open while CLK is low and the test enable acts ahead of it.
CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg open;
  always_latch if (!CLK) open = GATE | SCE;
  assign GCLK = CLK & open;
endmodule
"""

STUBS = """\
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [63:0] A_DIN,
  input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule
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
    return result.returncode


def icarus_version():
    try:
        text = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=60).stdout
    except (OSError, subprocess.TimeoutExpired):
        fail("iverilog does not run")
    match = re.search(r"Icarus Verilog version (\d+)\.(\d+)", text)
    if not match:
        fail("iverilog -V gave no version")
    if int(match.group(1)) < 13:
        fail(f"iverilog {match.group(1)}.{match.group(2)} comes first on PATH, and 13 or later is needed")
    return f"{match.group(1)}.{match.group(2)}"


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def rtl_files(root, description):
    path = description if os.path.isabs(description) else os.path.join(root, description)
    try:
        with open(path) as text:
            files = json.load(text)["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path} could not be read: {error}")
    paths = [os.path.join(root, name) for name in files]
    missing = [name for name, full in zip(files, paths) if not os.path.isfile(full)]
    if missing:
        fail(f"RTL files missing under {root}: {' '.join(missing)}")
    return paths


# Icarus rejects a few packed array selects of the RTL, so by default the RTL
# is simulated as Yosys elaborates it. The hierarchy is kept because the
# testbench forces a flip-flop by its instance path.
def elaborate_with_yosys(work, top, files, timeout):
    with open(os.path.join(work, "stubs.v"), "w") as stubs:
        stubs.write(STUBS)
    script = (f"read_verilog -lib stubs.v; read_slang --keep-hierarchy --top {top} {' '.join(files)}; "
              f"hierarchy -top {top}; proc; opt_clean; write_verilog -noattr elaborated.v")
    if run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), timeout, work):
        fail(f"yosys could not elaborate the RTL, see {work}/yosys.log")
    return ["elaborated.v"]


def compile_errors(log):
    sites = []
    with open(log) as text:
        for line in text:
            match = re.match(r"(\S+):(\d+): (?:error|assert): (.*)", line)
            if match:
                sites.append(f"{os.path.basename(match.group(1))}:{match.group(2)} {match.group(3).strip()}")
    return sites


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--root", default=PROJECT)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--frontend", choices=["yosys", "rtl"], default="yosys")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp") + (("yosys",) if args.frontend == "yosys" else ()):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    version = icarus_version()
    if not PDK_ROOT or not os.path.isdir(SRAM_DIR):
        fail("PDK_ROOT does not point at the kit's SRAM models")
    if not os.path.isfile(BENCH):
        fail(f"{BENCH} is missing")
    for define in args.define:
        if not re.fullmatch(r"[A-Za-z_]\w*(=\S*)?", define):
            fail(f"--define {define} is not NAME=VALUE")

    root = os.path.abspath(args.root)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    files = rtl_files(root, args.design)

    with open(os.path.join(work, "clock_gate.v"), "w") as model:
        model.write(CLOCK_GATE_MODEL)

    design = elaborate_with_yosys(work, args.top, files, args.timeout) if args.frontend == "yosys" else files
    sources = [BENCH, *design, "clock_gate.v"] + [os.path.join(SRAM_DIR, m) for m in SRAM_MODELS]
    defines = [f"-D{define}" for define in [f"DESIGN_TOP={args.top}", *args.define]]
    compile_log = os.path.join(work, "compile.log")
    for stale in (f"{NAME}.vvp", "simulate.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    status = run(["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-s", f"{NAME}_tb", "-o", f"{NAME}.vvp",
                  *sources], compile_log, args.timeout, work)
    if status or not os.path.isfile(os.path.join(work, f"{NAME}.vvp")):
        sites = compile_errors(compile_log)
        fail(f"iverilog {version} could not compile the testbench and RTL"
             f"{' (' + '; '.join(sites[:3]) + ')' if sites else ''}, see {compile_log}")

    # ------------------------------------------------------------------------
    # Simulation and result
    # ------------------------------------------------------------------------

    simulate_log = os.path.join(work, "simulate.log")
    status = run(["vvp", "-n", f"{NAME}.vvp"], simulate_log, args.timeout, work)
    with open(simulate_log) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if line.startswith("CASE ") or line.startswith(FAIL_LINE):
            print(line)
    failure = next((line for line in lines if line.startswith(FAIL_LINE)), None)
    settings = f"frontend {args.frontend}, iverilog {version}, defines {' '.join(args.define) or 'none'}"
    if failure:
        fail(f"{failure[len(FAIL_LINE) + 2:]}; {settings}; see {simulate_log}")
    if status:
        fail(f"vvp exited with {status}; {settings}; see {simulate_log}")
    if PASS_LINE not in lines:
        fail(f"the simulation ended without its pass line; {settings}; see {simulate_log}")
    cases = sum(line.startswith("CASE ") for line in lines)
    print(f"PASS {NAME} {cases} cases, {settings}")


try:
    main()
except Exception as error:
    fail(f"crashed: {error!r}")
