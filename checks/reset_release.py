#!/usr/bin/env python3
# ============================================================================
# reset_release.py
# Register access and first frame at reset release
# ============================================================================

import argparse
import os
import re

import rtl_sim

NAME = "reset_release"
TOP = "rgbw_demosaic"
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(PROJECT, "tb", "reset_release_tb.sv")
PASS_LINE = "RESET RELEASE PASS"
FAIL_LINE = "RESET RELEASE FAIL"


def fail(reason):
    rtl_sim.fail(NAME, reason)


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

    version = rtl_sim.check_tools(NAME, args.frontend == "yosys")
    if not os.path.isfile(BENCH):
        fail(f"{BENCH} is missing")
    for define in args.define:
        if not re.fullmatch(r"[A-Za-z_]\w*(=\S*)?", define):
            fail(f"--define {define} is not NAME=VALUE")

    root = os.path.abspath(args.root)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    files = rtl_sim.rtl_files(NAME, args.design, root)

    with open(os.path.join(work, "clock_gate.v"), "w") as model:
        model.write(rtl_sim.CLOCK_GATE_MODEL)

    # The hierarchy is kept because the testbench forces a flip-flop by its
    # instance path.
    if args.frontend == "yosys":
        design = rtl_sim.elaborate_with_yosys(NAME, work, args.top, files, args.timeout, keep_hierarchy=True)
    else:
        design = files
    sources = [BENCH, *design, "clock_gate.v"]
    sources += [os.path.join(rtl_sim.SRAM_DIR, m) for m in rtl_sim.SRAM_MODELS]
    defines = [f"-D{define}" for define in [f"DESIGN_TOP={args.top}", *args.define]]
    compile_log = os.path.join(work, "compile.log")
    for stale in (f"{NAME}.vvp", "simulate.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    status = rtl_sim.run(NAME, ["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-s", f"{NAME}_tb",
                                "-o", f"{NAME}.vvp", *sources], compile_log, args.timeout, work)
    if status or not os.path.isfile(os.path.join(work, f"{NAME}.vvp")):
        sites = [f"{os.path.basename(path)}:{number} {message}"
                 for path, number, message in rtl_sim.compile_errors(compile_log)]
        fail(f"iverilog {version} could not compile the testbench and RTL"
             f"{' (' + '; '.join(sites[:3]) + ')' if sites else ''}, see {compile_log}")

    # ------------------------------------------------------------------------
    # Simulation and result
    # ------------------------------------------------------------------------

    simulate_log = os.path.join(work, "simulate.log")
    status = rtl_sim.run(NAME, ["vvp", "-n", f"{NAME}.vvp"], simulate_log, args.timeout, work)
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
