// ============================================================================
// reset_release_tb.sv
// Access and first frame at reset release
// ============================================================================

`timescale 1ns/1ps

// First flip-flop of the synchronizer chain that gives the synchronous copy
`ifndef HELD_STAGE
  `define HELD_STAGE async_stage1
`endif

`ifndef DESIGN_TOP
  `define DESIGN_TOP rgbw_demosaic
`endif

// Each test runs with a clean release, then with the stage held over E1
`ifndef HOLD
  `define HOLD 1
`endif

`ifndef REGISTER_TEST
  `define REGISTER_TEST 1
`endif

`ifndef CORE_TEST
  `define CORE_TEST 1
`endif

module reset_release_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD = 8.47;
  localparam real LEAD       = 1.0;
  localparam real WATCHDOG   = 400000.0;

  localparam int AXIL_RESET_CYCLES = 6;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RESPONSE_EDGES    = 32;

  localparam int FRAME_COLUMNS = 16;
  localparam int FRAME_LINES   = 8;
  localparam int LINE_GAP      = 40;
  localparam int FRAME_TAIL    = 1200;

  localparam logic [7:0] CTRL_OFFSET         = 8'h00;
  localparam logic [7:0] STATUS_OFFSET       = 8'h04;
  localparam logic [7:0] FRAME_COUNT_OFFSET  = 8'h08;
  localparam logic [7:0] LINE_WIDTH_OFFSET   = 8'h10;
  localparam logic [7:0] FRAME_HEIGHT_OFFSET = 8'h14;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        axil_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        axil_rst_n = 1'b0;

  logic        s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata  = 16'd0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;

  logic        m_axis_tvalid;
  logic [47:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;

  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr  = 8'd0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata   = 32'd0;
  logic [3:0]  s_axil_wstrb   = 4'd0;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b1;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [7:0]  s_axil_araddr  = 8'd0;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'd0;
  logic [7:0]  scan_out;

  `DESIGN_TOP dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  // axil_clk rises with every second rising edge of clk
  always begin
    #(CLK_PERIOD / 2.0);
    clk      = 1'b1;
    axil_clk = ~axil_clk;
    #(CLK_PERIOD / 2.0);
    clk      = 1'b0;
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog expired");
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string case_name = "start";

  task automatic fail(input string reason);
    $display("RESET RELEASE FAIL: %s, %s", case_name, reason);
    $fatal(1);
  endtask

  function automatic string response_text(input logic [1:0] response);
    case (response)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      default:     return $sformatf("%b", response);
    endcase
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int beats      = 0;
  int lines      = 0;
  int starts     = 0;
  int line_beats = 0;
  int misplaced  = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
      fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
    end
    if (m_axis_tvalid === 1'b1) begin
      beats      = beats + 1;
      line_beats = line_beats + 1;
      if (m_axis_tuser === 1'b1) begin
        starts = starts + 1;
        if (line_beats != 1 || lines != 0) misplaced = misplaced + 1;
      end
      if (m_axis_tlast === 1'b1) begin
        if (line_beats != FRAME_COLUMNS) misplaced = misplaced + 1;
        lines      = lines + 1;
        line_beats = 0;
      end else if (line_beats >= FRAME_COLUMNS) begin
        misplaced = misplaced + 1;
      end
    end
  end

  task automatic clear_output;
    beats      = 0;
    lines      = 0;
    starts     = 0;
    line_beats = 0;
    misplaced  = 0;
  endtask

  task automatic check_output(input int frames, input string label);
    if (beats != frames * FRAME_COLUMNS * FRAME_LINES || lines != frames * FRAME_LINES ||
        starts != frames || misplaced != 0 || line_beats != 0) begin
      fail($sformatf("%s: %0d beats in %0d lines with %0d starts and %0d misplaced tuser or tlast, expected %0d frames of %0d lines of %0d beats",
                     label, beats, lines, starts, misplaced, frames, FRAME_LINES, FRAME_COLUMNS));
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Stimulus changes LEAD after an edge, and handshakes are sampled at edges
  task automatic write_start(input logic [7:0] address, input logic [31:0] data);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hf;
  endtask

  task automatic write_finish(output logic [1:0] response);
    logic address_taken;
    logic data_taken;
    bit   done;
    done = 1'b0;
    for (int edge_count = 0; edge_count < RESPONSE_EDGES && !done; edge_count++) begin
      @(posedge axil_clk);
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken    = s_axil_wvalid && s_axil_wready === 1'b1;
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        done     = 1'b1;
      end
      #(LEAD);
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
    end
    if (!done) fail("a write got no response");
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [1:0] expected);
    logic [1:0] response;
    write_start(address, data);
    write_finish(response);
    if (response !== expected) begin
      fail($sformatf("write of %0d to 0x%02h answered %s", data, address, response_text(response)));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    logic address_taken;
    bit   done;
    done = 1'b0;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    for (int edge_count = 0; edge_count < RESPONSE_EDGES && !done; edge_count++) begin
      @(posedge axil_clk);
      address_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      if (s_axil_rvalid === 1'b1) begin
        data     = s_axil_rdata;
        response = s_axil_rresp;
        done     = 1'b1;
      end
      #(LEAD);
      if (address_taken) s_axil_arvalid = 1'b0;
    end
    if (!done) fail($sformatf("a read of 0x%02h got no response", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    read_register(address, data, response);
    if (response !== RESP_OKAY || data !== expected) begin
      fail($sformatf("0x%02h reads %0d with %s, expected %0d with OKAY",
                     address, data, response_text(response), expected));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets, released far from any edge
  task automatic reset_both;
    @(posedge axil_clk);
    #(LEAD);
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    repeat (2 * CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 2.0);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge axil_clk);
    #(LEAD);
  endtask

  // The release lands LEAD before E1, the first edge that samples it high. A
  // held stage is forced low over E1 and released LEAD after it, so that it
  // takes the release only at E2. A variable keeps its forced value after
  // release until the flop's next clock edge.
  task automatic release_register_reset(input bit hold);
    @(posedge axil_clk);
    #(2.0 * CLK_PERIOD - LEAD);
    if (hold) force dut.u_axil_reset.`HELD_STAGE = 1'b0;
    axil_rst_n = 1'b1;
    @(posedge axil_clk);
    #(LEAD);
    if (hold) begin
      release dut.u_axil_reset.`HELD_STAGE;
      if (dut.u_axil_reset.`HELD_STAGE !== 1'b0) fail("the held stage did not keep its reset value");
      fork
        begin
          @(posedge axil_clk);
          #(LEAD);
          if (dut.u_axil_reset.`HELD_STAGE !== 1'b1) fail("the held stage did not take the release at E2");
        end
      join_none
    end
  endtask

  // E1 is a clk edge between two axil_clk edges, so that E4 is an edge of
  // both clocks and a read can complete there.
  task automatic release_core_reset(input bit hold);
    @(posedge axil_clk);
    #(CLK_PERIOD - LEAD);
    if (hold) force dut.u_core_reset.`HELD_STAGE = 1'b0;
    rst_n = 1'b1;
    @(posedge clk);
    #(LEAD);
    if (hold) begin
      release dut.u_core_reset.`HELD_STAGE;
      if (dut.u_core_reset.`HELD_STAGE !== 1'b0) fail("the held stage did not keep its reset value");
      fork
        begin
          @(posedge clk);
          #(LEAD);
          if (dut.u_core_reset.`HELD_STAGE !== 1'b1) fail("the held stage did not take the release at E2");
        end
      join_none
    end
  endtask

  // ==========================================================================
  // Pixel input
  // ==========================================================================

  // Called LEAD after a clk edge, and the first beat is sampled at the next
  task automatic send_frame;
    for (int row = 0; row < FRAME_LINES; row++) begin
      for (int column = 0; column < FRAME_COLUMNS; column++) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = 16'(400 + 32 * row + 8 * column);
        s_axis_tuser  = row == 0 && column == 0;
        s_axis_tlast  = column == FRAME_COLUMNS - 1;
        @(posedge clk);
        #(LEAD);
      end
      s_axis_tvalid = 1'b0;
      s_axis_tuser  = 1'b0;
      s_axis_tlast  = 1'b0;
      repeat (LINE_GAP) @(posedge clk);
      #(LEAD);
    end
  endtask

  task automatic wait_frame_tail;
    repeat (FRAME_TAIL) @(posedge clk);
    #(LEAD);
  endtask

  // ==========================================================================
  // Test 1: register reset
  // ==========================================================================

  // A write waits on AW and W through the reset, so it completes at the first
  // edge with the readies high (E4 after a clean release) and must then take
  // effect.
  task automatic register_case(input bit hold);
    logic [1:0] response;
    string      release_kind;
    release_kind = hold ? "held release" : "clean release";

    case_name = {"register reset, LINE_WIDTH, ", release_kind};
    axil_rst_n = 1'b0;
    write_start(LINE_WIDTH_OFFSET, 32'd640);
    repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
    release_register_reset(hold);
    write_finish(response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("the waiting write answered %s", response_text(response)));
    end
    expect_register(LINE_WIDTH_OFFSET, 32'd640);
    $display("CASE %s: write OKAY, reads 640", case_name);

    // No start of frame comes, so APPLY stays pending
    case_name = {"register reset, CTRL.APPLY, ", release_kind};
    axil_rst_n = 1'b0;
    write_start(CTRL_OFFSET, 32'd1);
    repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
    release_register_reset(hold);
    write_finish(response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("the waiting write answered %s", response_text(response)));
    end
    expect_register(CTRL_OFFSET, 32'd1);
    $display("CASE %s: write OKAY, APPLY reads 1", case_name);
  endtask

  // ==========================================================================
  // Test 2: core reset
  // ==========================================================================

  // A read of CTRL and a start of frame both land on E4, the first edge out of
  // core reset after a clean release. The core leaves reset for both at one
  // edge, so the frame must be taken exactly when the read answers OKAY and
  // dropped when it answers SLVERR.
  task automatic core_case(input bit hold);
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] first_data;
    logic [1:0]  first_response;
    bit          first_taken;
    string       outcome;
    string       release_kind;
    release_kind = hold ? "held release" : "clean release";
    case_name = {"core reset, ", release_kind};

    // Set pending across the core reset
    reset_both;
    write_register(LINE_WIDTH_OFFSET, 32'd16, RESP_OKAY);
    write_register(FRAME_HEIGHT_OFFSET, 32'd8, RESP_OKAY);
    write_register(CTRL_OFFSET, 32'd1, RESP_OKAY);
    expect_register(CTRL_OFFSET, 32'd1);

    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    release_core_reset(hold);
    clear_output;

    // Read handshake and first tuser beat at E4
    fork
      begin
        @(posedge axil_clk);
        #(LEAD);
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = CTRL_OFFSET;
        @(posedge axil_clk);
        if (s_axil_arready !== 1'b1) fail("ARREADY is low at E4");
        #(LEAD);
        s_axil_arvalid = 1'b0;
        @(posedge axil_clk);
        if (s_axil_rvalid !== 1'b1) fail("no read response after E4");
        first_data     = s_axil_rdata;
        first_response = s_axil_rresp;
      end
      begin
        repeat (2) @(posedge clk);
        #(LEAD);
        send_frame;
      end
    join
    wait_frame_tail;

    if (first_response === RESP_OKAY && first_data === 32'd1) begin
      first_taken = 1'b1;
    end else if (first_response === RESP_SLVERR && first_data === 32'd0) begin
      first_taken = 1'b0;
    end else begin
      fail($sformatf("CTRL read at E4 gave %0d with %s", first_data, response_text(first_response)));
    end
    if (!hold && !first_taken) fail("CTRL read at E4 answered SLVERR after a clean release");
    if (first_taken) begin
      outcome = "taken";
      check_output(1, "frame at E4, CTRL answered OKAY there");
    end else begin
      outcome = "dropped";
      check_output(0, "frame at E4, CTRL answered SLVERR there");
    end

    // The next frame must run on the loaded set in every case
    clear_output;
    send_frame;
    wait_frame_tail;
    check_output(1, "frame after the first");

    expect_register(CTRL_OFFSET, 32'd0);
    expect_register(STATUS_OFFSET, 32'd0);
    expect_register(FRAME_COUNT_OFFSET, first_taken ? 32'd2 : 32'd1);
    expect_register(LINE_WIDTH_OFFSET, 32'd16);
    $display("CASE %s: CTRL at E4 %s, frame at E4 %s, %0d frames of %0d lines of %0d beats",
             case_name, response_text(first_response), outcome, first_taken ? 2 : 1,
             FRAME_LINES, FRAME_COLUMNS);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (2 * CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 2.0);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge axil_clk);
    #(LEAD);

    if (`REGISTER_TEST) begin
      register_case(1'b0);
      if (`HOLD) register_case(1'b1);
    end
    if (`CORE_TEST) begin
      core_case(1'b0);
      if (`HOLD) core_case(1'b1);
    end

    $display("RESET RELEASE PASS");
    $finish;
  end

endmodule
