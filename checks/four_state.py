#!/usr/bin/env python3
# ============================================================================
# four_state.py
# X and Z on control outputs after reset
# ============================================================================

import argparse
import os

import rtl_sim

NAME = "four_state"
TOP = "rgbw_demosaic"
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CLK_PERIOD_NS = 8.47
RESET_CYCLES = 16
IDLE_CYCLES = 400
FRAME_WIDTH = 8
FRAME_HEIGHT = 4
BLANKING = 40
TAIL_CYCLES = 1500

PORTS = [
    ("input", 1, "s_axis_tvalid"), ("input", 16, "s_axis_tdata"), ("input", 1, "s_axis_tuser"),
    ("input", 1, "s_axis_tlast"),
    ("output", 1, "m_axis_tvalid"), ("output", 48, "m_axis_tdata"), ("output", 1, "m_axis_tuser"),
    ("output", 1, "m_axis_tlast"), ("input", 1, "m_axis_tready"),
    ("input", 1, "s_axil_awvalid"), ("output", 1, "s_axil_awready"), ("input", 8, "s_axil_awaddr"),
    ("input", 1, "s_axil_wvalid"), ("output", 1, "s_axil_wready"), ("input", 32, "s_axil_wdata"),
    ("input", 4, "s_axil_wstrb"), ("output", 1, "s_axil_bvalid"), ("input", 1, "s_axil_bready"),
    ("output", 2, "s_axil_bresp"), ("input", 1, "s_axil_arvalid"), ("output", 1, "s_axil_arready"),
    ("input", 8, "s_axil_araddr"), ("output", 1, "s_axil_rvalid"), ("input", 1, "s_axil_rready"),
    ("output", 32, "s_axil_rdata"), ("output", 2, "s_axil_rresp"),
    ("input", 1, "clk"), ("input", 1, "axil_clk"), ("input", 1, "rst_n"), ("input", 1, "axil_rst_n"),
    ("input", 1, "scan_mode"), ("input", 1, "scan_en"), ("input", 8, "scan_in"), ("output", 8, "scan_out"),
]
CONTROL = [name for direction, _, name in PORTS
           if direction == "output" and name != "m_axis_tdata"]

IDLE = {"m_axis_tready": "1", "s_axil_bready": "1", "s_axil_rready": "1"}


def fail(reason):
    rtl_sim.fail(NAME, reason)


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(top):
    half = CLK_PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps", f"module {NAME}_tb;", ""]
    for direction, width, name in PORTS:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "wire" if direction == "output" else "reg "
        start = " = 1'b0" if name in ("clk", "axil_clk") else ""
        lines.append(f"  {kind} {vector}{name}{start};")
    connections = ",\n    ".join(f".{name:<15}({name})" for _, _, name in PORTS)
    checks = "\n".join(
        f"      if ((^{name}) === 1'bx) begin\n"
        f"        unknown = unknown + 1;\n"
        f"        $display(\"XZ %0d %s %b\", cycle, \"{name}\", {name});\n"
        f"      end"
        for name in CONTROL)
    idle = "\n".join(f"      {name:<15} = {IDLE.get(name, '0')};"
                     for direction, _, name in PORTS
                     if direction == "input" and name not in ("clk", "axil_clk", "rst_n", "axil_rst_n"))
    lines += [
        "",
        "  integer cycle = 0;",
        "  integer checked = 0;",
        "  integer unknown = 0;",
        "  integer beats = 0;",
        "  integer row;",
        "  integer column;",
        "  reg checking = 1'b0;",
        "  reg [1:0] response;",
        "",
        f"  {top} dut (",
        f"    {connections}",
        "  );",
        "",
        "  // axil_clk rises at every second rising edge of clk",
        "  always begin",
        f"    #{half} clk = 1'b1;",
        "    axil_clk = ~axil_clk;",
        f"    #{half} clk = 1'b0;",
        "  end",
        "",
        "  always @(posedge clk) cycle = cycle + 1;",
        "",
        "  // Control outputs at every edge of clk",
        "  always @(clk) begin",
        "    if (checking) begin",
        "      checked = checked + 1;",
        checks,
        "    end",
        "  end",
        "",
        "  always @(posedge clk) begin",
        "    if (checking && m_axis_tvalid === 1'b1) beats = beats + 1;",
        "  end",
        "",
        "  // Steps at a falling clk edge ahead of a rising axil_clk edge",
        "  task automatic register_slot;",
        "    begin",
        "      @(negedge clk);",
        "      while (axil_clk !== 1'b0) @(negedge clk);",
        "    end",
        "  endtask",
        "",
        "  task automatic register_write(input [7:0] address, input [31:0] data);",
        "    integer slots;",
        "    reg address_taken;",
        "    reg data_taken;",
        "    begin",
        "      register_slot;",
        "      s_axil_awvalid = 1'b1;",
        "      s_axil_awaddr  = address;",
        "      s_axil_wvalid  = 1'b1;",
        "      s_axil_wdata   = data;",
        "      s_axil_wstrb   = 4'hf;",
        "      for (slots = 0; slots < 64 && (s_axil_awvalid || s_axil_wvalid); slots = slots + 1) begin",
        "        address_taken = s_axil_awready === 1'b1;",
        "        data_taken    = s_axil_wready === 1'b1;",
        "        register_slot;",
        "        if (address_taken) s_axil_awvalid = 1'b0;",
        "        if (data_taken) s_axil_wvalid = 1'b0;",
        "      end",
        "      for (slots = 0; slots < 64 && s_axil_bvalid !== 1'b1; slots = slots + 1) register_slot;",
        "      if (s_axil_awvalid || s_axil_wvalid || s_axil_bvalid !== 1'b1) begin",
        "        $display(\"STUCK write %h\", address);",
        "        $finish;",
        "      end",
        "      response = s_axil_bresp;",
        "      register_slot;",
        "    end",
        "  endtask",
        "",
        "  task automatic register_read(input [7:0] address);",
        "    integer slots;",
        "    begin",
        "      register_slot;",
        "      s_axil_arvalid = 1'b1;",
        "      s_axil_araddr  = address;",
        "      for (slots = 0; slots < 64 && s_axil_arready !== 1'b1; slots = slots + 1) register_slot;",
        "      register_slot;",
        "      s_axil_arvalid = 1'b0;",
        "      for (slots = 0; slots < 64 && s_axil_rvalid !== 1'b1; slots = slots + 1) register_slot;",
        "      if (s_axil_rvalid !== 1'b1) begin",
        "        $display(\"STUCK read %h\", address);",
        "        $finish;",
        "      end",
        "      $display(\"READ %h %h %b\", address, s_axil_rdata, s_axil_rresp);",
        "      register_slot;",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    // All-X start, then both resets with idle inputs",
        "    repeat (4) @(negedge clk);",
        "    rst_n      = 1'b0;",
        "    axil_rst_n = 1'b0;",
        idle,
        f"    repeat ({RESET_CYCLES}) @(negedge clk);",
        "    rst_n      = 1'b1;",
        "    axil_rst_n = 1'b1;",
        "    checking   = 1'b1;",
        f"    repeat ({IDLE_CYCLES}) @(negedge clk);",
        "",
        "    // A small frame, loaded at its start of frame after the reset",
        f"    register_write(8'h10, 32'd{FRAME_WIDTH});",
        "    $display(\"WRITE 10 %b\", response);",
        f"    register_write(8'h14, 32'd{FRAME_HEIGHT});",
        "    $display(\"WRITE 14 %b\", response);",
        "    register_read(8'h0c);",
        f"    for (row = 0; row < {FRAME_HEIGHT}; row = row + 1) begin",
        f"      for (column = 0; column < {FRAME_WIDTH}; column = column + 1) begin",
        "        @(negedge clk);",
        "        s_axis_tvalid = 1'b1;",
        "        s_axis_tdata  = 16'(row * 256 + column * 16 + 5);",
        "        s_axis_tuser  = row == 0 && column == 0;",
        f"        s_axis_tlast  = column == {FRAME_WIDTH - 1};",
        "      end",
        "      @(negedge clk);",
        "      s_axis_tvalid = 1'b0;",
        "      s_axis_tuser  = 1'b0;",
        "      s_axis_tlast  = 1'b0;",
        f"      repeat ({BLANKING - 1}) @(negedge clk);",
        "    end",
        f"    repeat ({TAIL_CYCLES}) @(negedge clk);",
        "    register_read(8'h08);",
        "    $display(\"DONE %0d %0d %0d %0d\", cycle, checked, unknown, beats);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def compile_sites(log):
    sites = {}
    for path, number, message in rtl_sim.compile_errors(log):
        site = f"{os.path.relpath(path, PROJECT) if os.path.isabs(path) else path}:{number}"
        if site in sites:
            continue
        try:
            with open(path) as source:
                code = source.readlines()[int(number) - 1].strip()
        except (OSError, IndexError):
            code = ""
        sites[site] = f"{message} in '{code}'"
    return sites


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--frontend", choices=["icarus", "yosys"], default="icarus")
    parser.add_argument("--rtl", nargs="*", default=None)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    version = rtl_sim.check_tools(NAME, args.frontend == "yosys")

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    files = [os.path.abspath(f) for f in args.rtl] if args.rtl else rtl_sim.rtl_files(NAME, args.design)

    with open(os.path.join(work, "clock_gate.v"), "w") as model:
        model.write(rtl_sim.CLOCK_GATE_MODEL)
    with open(os.path.join(work, f"{NAME}_tb.sv"), "w") as bench:
        bench.write(testbench(args.top))

    if args.frontend == "yosys":
        design = rtl_sim.elaborate_with_yosys(NAME, work, args.top, files, args.timeout)
    else:
        design = files
    sources = [f"{NAME}_tb.sv", *design, "clock_gate.v"]
    sources += [os.path.join(rtl_sim.SRAM_DIR, m) for m in rtl_sim.SRAM_MODELS]
    compile_log = os.path.join(work, "compile.log")
    if rtl_sim.run(NAME, ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", f"{NAME}_tb", "-o", f"{NAME}.vvp",
                          *sources], compile_log, args.timeout, work):
        sites = compile_sites(compile_log)
        if not sites:
            fail(f"iverilog cannot compile the RTL, see {compile_log}")
        first = next(iter(sites))
        fail(f"iverilog {version} cannot compile the RTL at {len(sites)} lines ({', '.join(sites)}), "
             f"first {first}: {sites[first]}; see {compile_log}")
    if rtl_sim.run(NAME, ["vvp", "-n", f"{NAME}.vvp"], os.path.join(work, "simulate.log"), args.timeout, work):
        fail(f"simulation failed, see {work}/simulate.log")

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------

    unknown_sites = []
    stuck = None
    done = None
    with open(os.path.join(work, "simulate.log")) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "XZ" and len(fields) == 4:
                if not any(site.startswith(fields[2] + "=") for site in unknown_sites):
                    unknown_sites.append(f"{fields[2]}={fields[3]} at cycle {fields[1]}")
            elif fields[0] == "STUCK":
                stuck = " ".join(fields[1:])
            elif fields[0] == "DONE" and len(fields) == 5:
                done = [int(value) for value in fields[1:]]
    if stuck:
        fail(f"register access hung ({stuck}), see simulate.log")
    if done is None:
        fail("simulation ended without its summary, see simulate.log")
    cycles, checked, unknown, beats = done
    expected = FRAME_WIDTH * FRAME_HEIGHT
    figures = (f"{checked} clk edges checked over {cycles} cycles, {beats} of {expected} output beats, "
               f"frontend {args.frontend}, iverilog {version}")
    if unknown:
        fail(f"{unknown} X or Z samples on control outputs, first {'; '.join(unknown_sites[:3])}; {figures}")
    if checked == 0 or beats != expected:
        fail(f"the frame did not pass through; {figures}")
    print(f"PASS {NAME} {figures}")


try:
    main()
except Exception as error:
    fail(f"crashed: {error!r}")
