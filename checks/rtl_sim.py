# ============================================================================
# rtl_sim.py
# Shared parts of the Icarus simulation checks
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Kit models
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

# Black boxes for Yosys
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


def fail(name, reason):
    print(f"FAIL {name} {reason}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

def run(name, command, log, timeout, cwd):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except FileNotFoundError:
            fail(name, f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(name, f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def icarus_version(name):
    try:
        text = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=60).stdout
    except (OSError, subprocess.TimeoutExpired):
        fail(name, "iverilog does not run")
    match = re.search(r"Icarus Verilog version (\d+)\.(\d+)", text)
    if not match:
        fail(name, "iverilog -V gave no version")
    if int(match.group(1)) < 13:
        fail(name, f"iverilog {match.group(1)}.{match.group(2)} comes first on PATH, and 13 or later is needed")
    return f"{match.group(1)}.{match.group(2)}"


def check_tools(name, yosys):
    for tool in ("iverilog", "vvp") + (("yosys",) if yosys else ()):
        if shutil.which(tool) is None:
            fail(name, f"{tool} is not installed")
    version = icarus_version(name)
    if not PDK_ROOT or not os.path.isdir(SRAM_DIR):
        fail(name, "PDK_ROOT does not point at the kit's SRAM models")
    return version


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A root given by the caller is named in the messages, the project root is not.
def rtl_files(name, description, root=None):
    base = root or PROJECT
    path = description if os.path.isabs(description) else os.path.join(base, description)
    try:
        with open(path) as text:
            files = json.load(text)["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(name, f"{path if root else description} could not be read: {error}")
    paths = [os.path.join(base, file) for file in files]
    missing = [file for file, full in zip(files, paths) if not os.path.isfile(full)]
    if missing:
        fail(name, f"RTL files missing{' under ' + root if root else ''}: {' '.join(missing)}")
    return paths


# Icarus rejects a few packed array selects of the RTL, so the RTL can be
# simulated as Yosys elaborates it. Its muxes pass X on where the RTL's if
# statements would pick a branch, so it tends to be stricter.
def elaborate_with_yosys(name, work, top, files, timeout, keep_hierarchy=False):
    with open(os.path.join(work, "stubs.v"), "w") as stubs:
        stubs.write(STUBS)
    reader = "read_slang --keep-hierarchy" if keep_hierarchy else "read_slang"
    script = (f"read_verilog -lib stubs.v; {reader} --top {top} {' '.join(files)}; "
              f"hierarchy -top {top}; proc; opt_clean; write_verilog -noattr elaborated.v")
    if run(name, ["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), timeout, work):
        fail(name, f"yosys could not elaborate the RTL, see {work}/yosys.log")
    return ["elaborated.v"]


def compile_errors(log):
    errors = []
    with open(log) as text:
        for line in text:
            match = re.match(r"(\S+):(\d+): (?:error|assert): (.*)", line)
            if match:
                errors.append((match.group(1), match.group(2), match.group(3).strip()))
    return errors
