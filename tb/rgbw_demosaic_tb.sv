// ============================================================================
// rgbw_demosaic_tb.sv
// Self-checking top-level testbench of the demosaic block
// ============================================================================

module rgbw_demosaic_tb;

  // ==========================================================================
  // Case file limits and record fields
  // ==========================================================================

  localparam int STIM_DEPTH   = 1 << 20;
  localparam int OPS_DEPTH    = 1 << 14;
  localparam int EXPECT_DEPTH = 1 << 20;
  localparam int FRAME_LIMIT  = 4096;
  localparam int CHOICE_LIMIT = 4;

  // Input rows kept for the latency figure
  localparam int TRACK_FRAMES = 64;
  localparam int TRACK_ROWS   = 2049;

  localparam int RESET_CYCLES = 16;

  localparam logic [7:0] OP_WRITE       = 8'd1;
  localparam logic [7:0] OP_READ        = 8'd2;
  localparam logic [7:0] OP_CORE_RESET  = 8'd3;
  localparam logic [7:0] OP_AXIL_RESET  = 8'd4;
  localparam logic [7:0] OP_TREADY_LOW  = 8'd5;
  localparam logic [7:0] OP_END         = 8'd6;

  localparam logic [3:0] EXPECT_OKAY   = 4'd0;
  localparam logic [3:0] EXPECT_SLVERR = 4'd2;
  localparam logic [3:0] EXPECT_EITHER = 4'd15;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam real WATCHDOG_MARGIN_NS = 2000000.0;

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

  rgbw_demosaic dut (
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
  // Run state
  // ==========================================================================

  string test_name   = "";
  real   period_ns   = 0.0;
  real   half_period = 0.0;
  bit    clocks_on   = 1'b0;
  bit    failed      = 1'b0;
  bit    finished    = 1'b0;
  int    cycle       = 0;
  int    end_cycle   = -1;

  bit    watchdog_armed = 1'b0;
  real   watchdog_ns    = 0.0;

  // Case files
  logic [31:0]  stim_words   [STIM_DEPTH];
  logic [127:0] ops_words    [OPS_DEPTH];
  logic [63:0]  expect_words [EXPECT_DEPTH];
  int           stim_count   = 0;
  int           ops_count    = 0;
  int           expect_count = 0;

  // Expected frames, and groups of alternative frames
  int frame_first [FRAME_LIMIT];
  int frame_beats [FRAME_LIMIT];
  int frame_width [FRAME_LIMIT];
  bit frame_cut   [FRAME_LIMIT];
  bit frame_alt   [FRAME_LIMIT];
  int frame_count = 0;
  int group_first [FRAME_LIMIT];
  int group_size  [FRAME_LIMIT];
  int group_count = 0;

  // Scoreboard
  int                      group        = 0;
  int                      beat_index   = 0;
  bit [CHOICE_LIMIT-1:0]   alive        = '0;
  bit                      complete     = 1'b0;
  int                      frames_seen  = 0;
  int                      frames_cut   = 0;

  // Stimulus
  int stim_next = 1;
  int idle_left = 0;
  int ops_next  = 1;

  // First cycle after each reset or ready-low window
  int core_reset_until = RESET_CYCLES;
  int axil_reset_until = RESET_CYCLES;
  int tready_low_until = 0;

  // AXI4-Lite master
  bit          axi_busy          = 1'b0;
  bit          axi_write         = 1'b0;
  int          axi_op_number     = 0;
  logic [7:0]  axi_address       = 8'd0;
  logic [31:0] axi_data          = 32'd0;
  logic [31:0] axi_mask          = 32'd0;
  logic [3:0]  axi_resp_expected = 4'd0;
  int          address_from      = 0;
  int          data_from         = 0;
  int          hold_left         = 0;
  bit          response_seen     = 1'b0;
  logic [1:0]  seen_resp         = 2'b00;
  logic [31:0] seen_data         = 32'd0;
  bit          aw_pending        = 1'b0;
  bit          w_pending         = 1'b0;
  bit          ar_pending        = 1'b0;
  bit          b_waiting         = 1'b0;
  bit          r_waiting         = 1'b0;
  bit          transfer_open     = 1'b0;
  int          axil_high_edges   = 0;
  int          axi_ops_checked   = 0;
  int          axi_ops_dropped   = 0;

  // Figures
  int in_beats           = 0;
  int out_beats          = 0;
  int in_beat_cycle      [STIM_DEPTH];
  int row_first_beat     [TRACK_FRAMES * TRACK_ROWS];
  int in_frame           = -1;
  int in_row             = 0;
  int in_col             = 0;
  int in_row_cycle       = 0;
  int line_period        = 0;
  bit line_period_varies = 1'b0;
  int out_frame          = -1;
  int out_row            = 0;
  int out_col            = 0;
  int worst_latency      = 0;
  int latency_samples    = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axil_clk toggles on every rising edge of clk, so it rises at even cycles
  always begin : clock_generator
    wait (clocks_on);
    #(half_period);
    clk      = 1'b1;
    axil_clk = ~axil_clk;
    #(half_period);
    clk      = 1'b0;
  end

  // ==========================================================================
  // Failure and formatting
  // ==========================================================================

  task automatic fail(input string reason);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle, reason);
      $finish;
    end
  endtask

  function automatic string beat_text(input logic [49:0] beat);
    return $sformatf("R %03h G %03h B %03h W %03h tuser %b tlast %b",
                     beat[11:0], beat[23:12], beat[35:24], beat[47:36], beat[48], beat[49]);
  endfunction

  function automatic string op_text(input int number);
    logic [127:0] word;
    string        order;
    word  = ops_words[number];
    order = "";
    if (word[71])
      order = ", address late";
    return $sformatf("op %0d (cycle %0d, kind %0d, address 0x%02h, hold %0d, lag %0d%s)",
                     number, word[127:96], word[95:88], word[87:80], word[75:72], word[67:64], order);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_stim(input string folder);
    logic [31:0] word;
    for (int index = 0; index < STIM_DEPTH; index++)
      stim_words[index] = '1;
    $readmemh({folder, "stim.mem"}, stim_words);

    // An all-ones word marks a line that the file did not fill
    if (stim_words[0] === '1 || stim_words[0][31] !== 1'b0) begin
      fail({"cannot read ", folder, "stim.mem"});
      return;
    end
    stim_count = int'(stim_words[0]);
    if (stim_count > STIM_DEPTH - 2) begin
      fail($sformatf("stim.mem holds %0d records, more than the bench takes", stim_count));
      return;
    end
    if (stim_words[stim_count + 1] !== '1) begin
      fail("stim.mem holds more records than its count");
      return;
    end

    for (int index = 1; index <= stim_count; index++) begin
      word = stim_words[index];
      if ($isunknown(word) || word === '1) begin
        fail($sformatf("stim.mem is shorter than its count (%0d records)", stim_count));
        return;
      end
      if (word[31] && word[30:0] == 31'd0) begin
        fail($sformatf("stim.mem record %0d is an idle record of no cycles", index));
        return;
      end
      if (!word[31] && word[30:18] != 13'd0) begin
        fail($sformatf("stim.mem record %0d has bits 30:18 set", index));
        return;
      end
    end
  endtask

  task automatic load_ops(input string folder);
    logic [127:0] word;
    logic [7:0]   kind;
    int           last_cycle;
    for (int index = 0; index < OPS_DEPTH; index++)
      ops_words[index] = '1;
    $readmemh({folder, "ops.mem"}, ops_words);

    if (ops_words[0] === '1 || $isunknown(ops_words[0]) || ops_words[0] > 128'(OPS_DEPTH - 2)) begin
      fail({"cannot read ", folder, "ops.mem, or it holds too many ops"});
      return;
    end
    ops_count = int'(ops_words[0]);
    if (ops_words[ops_count + 1] !== '1) begin
      fail("ops.mem holds more ops than its count");
      return;
    end

    last_cycle = 0;
    for (int index = 1; index <= ops_count; index++) begin
      word = ops_words[index];
      kind = word[95:88];
      if ($isunknown(word) || word === '1) begin
        fail($sformatf("ops.mem is shorter than its count (%0d ops)", ops_count));
        return;
      end
      if (word[127] || int'(word[127:96]) < last_cycle) begin
        fail($sformatf("ops.mem is not sorted by cycle at %s", op_text(index)));
        return;
      end
      last_cycle = int'(word[127:96]);
      if (kind < OP_WRITE || kind > OP_END) begin
        fail($sformatf("ops.mem has an unknown kind at %s", op_text(index)));
        return;
      end
      if ((kind == OP_WRITE || kind == OP_READ) && word[96]) begin
        fail($sformatf("ops.mem starts an AXI op at an odd cycle at %s", op_text(index)));
        return;
      end
      if ((kind == OP_WRITE || kind == OP_READ) && word[79:76] != EXPECT_OKAY
          && word[79:76] != EXPECT_SLVERR && word[79:76] != EXPECT_EITHER) begin
        fail($sformatf("ops.mem has an unknown expected response at %s", op_text(index)));
        return;
      end
      if (word[70:68] != 3'd0 || ((kind != OP_WRITE && kind != OP_READ) && word[75:64] != 12'd0)
          || (kind == OP_READ && word[71:64] != 8'd0)) begin
        fail($sformatf("ops.mem has master timing bits that do not apply at %s", op_text(index)));
        return;
      end
      if ((kind == OP_CORE_RESET || kind == OP_AXIL_RESET || kind == OP_TREADY_LOW) && word[63:32] == 32'd0) begin
        fail($sformatf("ops.mem has a window of no cycles at %s", op_text(index)));
        return;
      end
      if (kind == OP_AXIL_RESET && (word[96] || word[32])) begin
        fail($sformatf("ops.mem has a register reset of odd start or length at %s", op_text(index)));
        return;
      end
      if (kind == OP_END && end_cycle < 0)
        end_cycle = last_cycle;
    end
    if (end_cycle < 0)
      fail("ops.mem has no end-of-run op");
  endtask

  task automatic load_expect(input string folder);
    logic [63:0] word;
    int          index;
    int          frame;
    for (int position = 0; position < EXPECT_DEPTH; position++)
      expect_words[position] = '1;
    $readmemh({folder, "expect.mem"}, expect_words);

    if (expect_words[0] === '1 || $isunknown(expect_words[0]) || expect_words[0] > 64'(EXPECT_DEPTH - 2)) begin
      fail({"cannot read ", folder, "expect.mem, or it holds too many records"});
      return;
    end
    expect_count = int'(expect_words[0]);
    if (expect_words[expect_count + 1] !== '1) begin
      fail("expect.mem holds more records than its count");
      return;
    end

    // Frames
    index = 1;
    while (index <= expect_count) begin
      word = expect_words[index];
      if ($isunknown(word) || word === '1) begin
        fail($sformatf("expect.mem is shorter than its count (%0d records)", expect_count));
        return;
      end
      if (!word[63]) begin
        fail($sformatf("expect.mem record %0d is a beat outside any frame", index));
        return;
      end
      if (frame_count == FRAME_LIMIT) begin
        fail("expect.mem holds more frames than the bench takes");
        return;
      end
      frame = frame_count;
      frame_first[frame] = index + 1;
      frame_beats[frame] = int'(word[31:0]);
      frame_cut[frame]   = word[32];
      frame_alt[frame]   = word[33];
      frame_width[frame] = 0;
      if (word[31] || index + frame_beats[frame] > expect_count) begin
        fail($sformatf("expect.mem frame %0d runs past the end of the file", frame));
        return;
      end
      for (int beat = 0; beat < frame_beats[frame]; beat++) begin
        word = expect_words[frame_first[frame] + beat];
        if ($isunknown(word) || word[63:50] != 14'd0) begin
          fail($sformatf("expect.mem record %0d is not a beat record", frame_first[frame] + beat));
          return;
        end
        if (word[49] && frame_width[frame] == 0)
          frame_width[frame] = beat + 1;
      end

      // A listed prefix shorter than one line gives no width
      if (frame_width[frame] == 0)
        frame_width[frame] = frame_cut[frame] ? FRAME_LIMIT * FRAME_LIMIT : frame_beats[frame] + 1;

      // Every expected frame has tuser on its first beat alone and tlast
      // closing each line of equal width, so matching it checks both. A
      // cuttable frame may list only a prefix.
      for (int beat = 0; beat < frame_beats[frame]; beat++) begin
        word = expect_words[frame_first[frame] + beat];
        if (word[48] != (beat == 0) || word[49] != ((beat + 1) % frame_width[frame] == 0)) begin
          fail($sformatf("expect.mem frame %0d has tuser or tlast out of place at beat %0d", frame, beat));
          return;
        end
      end
      if (!frame_cut[frame] && frame_beats[frame] % frame_width[frame] != 0) begin
        fail($sformatf("expect.mem frame %0d ends inside a line", frame));
        return;
      end

      index = index + frame_beats[frame] + 1;
      frame_count++;
    end

    // Groups of alternatives
    frame = 0;
    while (frame < frame_count) begin
      group_first[group_count] = frame;
      group_size[group_count]  = 1;
      while (frame_alt[frame]) begin
        if (frame + 1 == frame_count) begin
          fail($sformatf("expect.mem frame %0d announces an alternative that is missing", frame));
          return;
        end
        frame++;
        group_size[group_count]++;
      end
      if (group_size[group_count] > CHOICE_LIMIT) begin
        fail($sformatf("expect.mem has more than %0d alternatives for one frame", CHOICE_LIMIT));
        return;
      end
      frame++;
      group_count++;
    end
  endtask

  // ==========================================================================
  // Output scoreboard
  // ==========================================================================

  function automatic bit [CHOICE_LIMIT-1:0] all_choices(input int which);
    bit [CHOICE_LIMIT-1:0] mask;
    mask = '0;
    for (int choice = 0; choice < group_size[which]; choice++)
      mask[choice] = 1'b1;
    return mask;
  endfunction

  function automatic bit cut_allowed();
    for (int choice = 0; choice < CHOICE_LIMIT; choice++)
      if (alive[choice] && frame_cut[group_first[group] + choice])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit any_open_choice();
    for (int choice = 0; choice < CHOICE_LIMIT; choice++)
      if (alive[choice] && beat_index < frame_beats[group_first[group] + choice])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic open_group();
    beat_index = 0;
    complete   = 1'b0;
    alive      = '0;
    if (group < group_count) begin
      alive = all_choices(group);
      for (int choice = 0; choice < group_size[group]; choice++)
        if (frame_beats[group_first[group] + choice] == 0)
          complete = 1'b1;
    end
  endtask

  task automatic close_group(input bit was_cut);
    frames_seen++;
    if (was_cut)
      frames_cut++;
    group++;
    open_group();
  endtask

  task automatic report_mismatch(input logic [49:0] seen);
    int          choice;
    int          frame;
    logic [49:0] expected;
    string       among;
    among  = (group_size[group] > 1) ? $sformatf(", one of %0d alternatives", group_size[group]) : "";
    choice = 0;
    while (choice < CHOICE_LIMIT - 1 && !(alive[choice] && beat_index < frame_beats[group_first[group] + choice]))
      choice++;
    frame    = group_first[group] + choice;
    expected = expect_words[frame_first[frame] + beat_index][49:0];
    fail($sformatf("output frame %0d line %0d column %0d (beat %0d%s): expected %s, seen %s",
                   group, beat_index / frame_width[frame], beat_index % frame_width[frame], beat_index,
                   among, beat_text(expected), beat_text(seen)));
  endtask

  // A beat that fits no open choice ends a complete frame, or a cuttable one
  // at a start of frame, and is then tried on the next frame.
  task automatic take_beat(input logic [49:0] seen);
    bit [CHOICE_LIMIT-1:0] matching;
    int                    frame;
    bit                    placed;
    placed = 1'b0;
    while (!placed && !failed) begin
      if (group >= group_count) begin
        fail($sformatf("output beat after the last expected frame: %s", beat_text(seen)));
        return;
      end

      matching = '0;
      for (int choice = 0; choice < group_size[group]; choice++) begin
        frame = group_first[group] + choice;
        if (alive[choice] && beat_index < frame_beats[frame]
            && expect_words[frame_first[frame] + beat_index][49:0] === seen)
          matching[choice] = 1'b1;
      end

      if (matching != '0) begin
        alive      = matching;
        beat_index = beat_index + 1;
        complete   = 1'b0;
        for (int choice = 0; choice < group_size[group]; choice++)
          if (alive[choice] && beat_index == frame_beats[group_first[group] + choice])
            complete = 1'b1;
        if (!any_open_choice())
          close_group(1'b0);
        placed = 1'b1;
      end else if (complete) begin
        close_group(1'b0);
      end else if (seen[48] && cut_allowed()) begin
        close_group(1'b1);
      end else begin
        report_mismatch(seen);
      end
    end
  endtask

  task automatic core_reset_cut();
    if (group >= group_count || beat_index == 0)
      return;
    if (complete)
      close_group(1'b0);
    else if (cut_allowed())
      close_group(1'b1);
    else
      fail($sformatf("output frame %0d is cut by the core reset after %0d beats and is not marked as cuttable",
                     group, beat_index));
  endtask

  task automatic check_frames_done();
    while (group < group_count && !failed) begin
      if (complete || cut_allowed()) begin
        close_group(!complete);
      end else if (beat_index > 0) begin
        fail($sformatf("output frame %0d has %0d of %0d beats at the end of the run",
                       group, beat_index, frame_beats[group_first[group]]));
      end else begin
        fail($sformatf("output frame %0d of %0d was not seen", group, group_count));
      end
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic note_input_beat(input bit tuser, input bit tlast);
    in_beat_cycle[in_beats] = cycle;
    if (tuser) begin
      in_frame++;
      in_row = 0;
      in_col = 0;
    end
    if (in_frame >= 0) begin
      if (in_col == 0) begin
        if (in_frame < TRACK_FRAMES && in_row < TRACK_ROWS)
          row_first_beat[in_frame * TRACK_ROWS + in_row] = in_beats;
        if (in_row > 0) begin
          if (line_period == 0)
            line_period = cycle - in_row_cycle;
          else if (cycle - in_row_cycle != line_period)
            line_period_varies = 1'b1;
        end
        in_row_cycle = cycle;
      end
      in_col++;
      if (tlast) begin
        in_row++;
        in_col = 0;
      end
    end
    in_beats++;
  endtask

  task automatic note_output_beat(input bit tuser, input bit tlast);
    int beat;
    int latency;
    if (tuser) begin
      out_frame++;
      out_row = 0;
      out_col = 0;
    end
    if (out_frame >= 0 && out_frame < TRACK_FRAMES && out_frame <= in_frame && out_row < TRACK_ROWS
        && (out_frame < in_frame || out_row < in_row)) begin
      beat = row_first_beat[out_frame * TRACK_ROWS + out_row] + out_col;
      if (row_first_beat[out_frame * TRACK_ROWS + out_row] >= 0 && beat < in_beats) begin
        latency = cycle - in_beat_cycle[beat] - 4 * line_period;
        if (latency_samples == 0 || latency > worst_latency)
          worst_latency = latency;
        latency_samples++;
      end
    end
    out_col++;
    if (tlast) begin
      out_row++;
      out_col = 0;
    end
  endtask

  task automatic print_figures();
    if (in_beats == 0 || latency_samples == 0 || line_period == 0) begin
      fail("the workload gives no input beats, output beats or line period for its figures");
      return;
    end
    if (line_period_varies) begin
      fail("the input line period varies, so the latency figure is undefined");
      return;
    end
    $display("FIGURE pixels_per_cycle %.3f", real'(out_beats) / real'(in_beats));
    $display("FIGURE latency_over_four_lines %0d", worst_latency);
    $display("line period %0d cycles, %0d pixels timed", line_period, latency_samples);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic drop_axi_op();
    $display("note: %s dropped by the register reset at cycle %0d", op_text(axi_op_number), cycle);
    axi_ops_dropped++;
    axi_busy      = 1'b0;
    hold_left     = 0;
    response_seen = 1'b0;
    aw_pending    = 1'b0;
    w_pending     = 1'b0;
    ar_pending    = 1'b0;
    b_waiting     = 1'b0;
    r_waiting     = 1'b0;
    transfer_open = 1'b0;
  endtask

  task automatic start_axi_op(input int number);
    logic [127:0] word;
    word = ops_words[number];
    if (axi_busy) begin
      if (!axil_rst_n) begin
        drop_axi_op();
      end else begin
        fail($sformatf("%s starts while %s is unfinished", op_text(number), op_text(axi_op_number)));
        return;
      end
    end
    axi_busy          = 1'b1;
    axi_op_number     = number;
    axi_write         = (word[95:88] == OP_WRITE);
    axi_address       = word[87:80];
    axi_resp_expected = word[79:76];
    axi_data          = word[63:32];
    axi_mask          = word[31:0];
    hold_left         = int'(word[75:72]);
    response_seen     = 1'b0;
    address_from      = cycle + (word[71] ? 2 * int'(word[67:64]) : 0);
    data_from         = cycle + (word[71] ? 0 : 2 * int'(word[67:64]));
    aw_pending        = axi_write;
    w_pending         = axi_write;
    ar_pending        = !axi_write;
  endtask

  task automatic finish_axi_op();
    axi_ops_checked++;
    axi_busy      = 1'b0;
    response_seen = 1'b0;
    b_waiting     = 1'b0;
    r_waiting     = 1'b0;
    transfer_open = 1'b0;
  endtask

  function automatic bit response_fits(input logic [1:0] response);
    case (axi_resp_expected)
      EXPECT_OKAY:   return response === RESP_OKAY;
      EXPECT_SLVERR: return response === RESP_SLVERR;
      default:       return response === RESP_OKAY || response === RESP_SLVERR;
    endcase
  endfunction

  function automatic string response_name(input logic [3:0] response);
    case (response)
      4'd0:    return "OKAY";
      4'd2:    return "SLVERR";
      4'd15:   return "OKAY or SLVERR";
      default: return $sformatf("%b", response[1:0]);
    endcase
  endfunction

  // Responses are taken before the requests of the same edge, because a
  // response may only follow the edge of its request.
  task automatic sample_axi();
    if (!axil_rst_n) begin
      if (axi_busy)
        drop_axi_op();
      axil_high_edges = 0;
      return;
    end
    if (axil_high_edges < 4)
      axil_high_edges++;

    // A channel's ready stays low from its handshake until the response is
    // taken (interface, 2.3)
    if (axi_busy && axi_write && !aw_pending && s_axil_awready !== 1'b0) begin
      fail($sformatf("AWREADY is high after the address handshake of %s", op_text(axi_op_number)));
      return;
    end
    if (axi_busy && axi_write && !w_pending && s_axil_wready !== 1'b0) begin
      fail($sformatf("WREADY is high after the data handshake of %s", op_text(axi_op_number)));
      return;
    end
    if (axi_busy && !axi_write && !ar_pending && s_axil_arready !== 1'b0) begin
      fail($sformatf("ARREADY is high after the address handshake of %s", op_text(axi_op_number)));
      return;
    end

    // Write response, checked when it appears and then held until taken
    if (s_axil_bvalid === 1'b1) begin
      if (!b_waiting) begin
        fail("BVALID without a write waiting for its response");
        return;
      end
      if (!response_seen) begin
        if (!response_fits(s_axil_bresp)) begin
          fail($sformatf("%s answers BRESP %b, expected %s", op_text(axi_op_number), s_axil_bresp,
                         response_name(axi_resp_expected)));
          return;
        end
        response_seen = 1'b1;
        seen_resp     = s_axil_bresp;
      end else if (s_axil_bresp !== seen_resp) begin
        fail($sformatf("%s changes BRESP from %b to %b while BREADY is low", op_text(axi_op_number),
                       seen_resp, s_axil_bresp));
        return;
      end
      if (s_axil_bready)
        finish_axi_op();
      else
        hold_left--;
    end else if (b_waiting && response_seen) begin
      fail($sformatf("BVALID of %s falls before BREADY takes it", op_text(axi_op_number)));
      return;
    end

    // Read response, likewise
    if (s_axil_rvalid === 1'b1) begin
      if (!r_waiting) begin
        fail("RVALID without a read waiting for its data");
        return;
      end
      if (!response_seen) begin
        if (!response_fits(s_axil_rresp)) begin
          fail($sformatf("%s answers RRESP %b, expected %s", op_text(axi_op_number), s_axil_rresp,
                         response_name(axi_resp_expected)));
          return;
        end
        if ((s_axil_rdata & axi_mask) !== (axi_data & axi_mask)) begin
          fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", op_text(axi_op_number),
                         s_axil_rdata, axi_data, axi_mask));
          return;
        end
        response_seen = 1'b1;
        seen_resp     = s_axil_rresp;
        seen_data     = s_axil_rdata;
      end else if (s_axil_rresp !== seen_resp || s_axil_rdata !== seen_data) begin
        fail($sformatf("%s changes RRESP %b RDATA 0x%08h to %b 0x%08h while RREADY is low",
                       op_text(axi_op_number), seen_resp, seen_data, s_axil_rresp, s_axil_rdata));
        return;
      end
      if (s_axil_rready)
        finish_axi_op();
      else
        hold_left--;
    end else if (r_waiting && response_seen) begin
      fail($sformatf("RVALID of %s falls before RREADY takes it", op_text(axi_op_number)));
      return;
    end

    // Requests
    if (aw_pending && s_axil_awvalid && s_axil_awready === 1'b1) begin
      aw_pending    = 1'b0;
      transfer_open = 1'b1;
    end
    if (w_pending && s_axil_wvalid && s_axil_wready === 1'b1) begin
      w_pending     = 1'b0;
      transfer_open = 1'b1;
    end
    if (axi_busy && axi_write && !aw_pending && !w_pending)
      b_waiting = 1'b1;
    if (ar_pending && s_axil_arready === 1'b1) begin
      ar_pending    = 1'b0;
      r_waiting     = 1'b1;
      transfer_open = 1'b1;
    end
  endtask

  task automatic drive_axi();
    s_axil_awvalid = aw_pending && cycle >= address_from;
    s_axil_awaddr  = s_axil_awvalid ? axi_address : 8'd0;
    s_axil_wvalid  = w_pending && cycle >= data_from;
    s_axil_wdata   = s_axil_wvalid ? axi_data : 32'd0;
    s_axil_wstrb   = s_axil_wvalid ? axi_mask[3:0] : 4'd0;
    s_axil_arvalid = ar_pending;
    s_axil_araddr  = ar_pending ? axi_address : 8'd0;
    s_axil_bready  = !(axi_busy && axi_write && hold_left > 0);
    s_axil_rready  = !(axi_busy && !axi_write && hold_left > 0);
  endtask

  // ==========================================================================
  // Protocol assertions
  // ==========================================================================

  // Checked on values sampled at each clk edge, from the second edge on, so
  // that the reset has acted on every start state.
  task automatic check_protocol();
    bit          held;
    logic [43:0] controls;

    if (cycle < 1)
      return;

    core_reset_clears_tvalid: assert (rst_n || m_axis_tvalid === 1'b0)
      else fail("m_axis_tvalid is high while rst_n is low");

    tlast_needs_tvalid: assert (m_axis_tlast !== 1'b1 || m_axis_tvalid === 1'b1)
      else fail("m_axis_tlast is high without m_axis_tvalid");

    if (cycle >= RESET_CYCLES) begin
      controls = {m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                  s_axil_awready, s_axil_wready, s_axil_arready,
                  s_axil_bvalid, s_axil_bresp, s_axil_rvalid,
                  s_axil_rresp, s_axil_rdata};
      outputs_known: assert (!$isunknown(controls))
        else fail($sformatf("unknown control output: tvalid %b tuser %b tlast %b awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b rdata %h",
                            m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axil_awready, s_axil_wready,
                            s_axil_arready, s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp,
                            s_axil_rdata));
    end

    if (cycle % 2 != 0 || cycle < 2)
      return;

    // Register side, at axil_clk edges
    held = !axil_rst_n || axil_high_edges < 3;
    slave_quiet_in_reset: assert (!held || {s_axil_awready, s_axil_wready, s_axil_arready,
                                            s_axil_bvalid, s_axil_rvalid} === 5'b00000)
      else fail($sformatf("AXI4-Lite handshake output high in register reset or before the fourth edge out of it: awready %b wready %b arready %b bvalid %b rvalid %b",
                          s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));

    write_response_legal: assert (s_axil_bvalid !== 1'b1 || s_axil_bresp === RESP_OKAY || s_axil_bresp === RESP_SLVERR)
      else fail($sformatf("BRESP %b is neither OKAY nor SLVERR", s_axil_bresp));

    read_response_legal: assert (s_axil_rvalid !== 1'b1 || s_axil_rresp === RESP_OKAY || s_axil_rresp === RESP_SLVERR)
      else fail($sformatf("RRESP %b is neither OKAY nor SLVERR", s_axil_rresp));

    ready_when_idle: assert (held || transfer_open || {s_axil_awready, s_axil_wready, s_axil_arready} === 3'b111)
      else fail($sformatf("idle slave out of reset without every ready high: awready %b wready %b arready %b",
                          s_axil_awready, s_axil_wready, s_axil_arready));
  endtask

  // ==========================================================================
  // Cycle steps
  // ==========================================================================

  // Values sampled at edge `cycle`
  task automatic sample_cycle();
    check_protocol();
    if (failed)
      return;

    if (cycle % 2 == 0) begin
      sample_axi();
      if (failed)
        return;
    end

    if (cycle >= 1 && m_axis_tvalid === 1'b1) begin
      out_beats++;
      note_output_beat(m_axis_tuser, m_axis_tlast);
      take_beat({m_axis_tlast, m_axis_tuser, m_axis_tdata});
      if (failed)
        return;
    end

    if (cycle == end_cycle)
      end_run();
  endtask

  task automatic apply_op(input int number);
    logic [127:0] word;
    logic [7:0]   kind;
    int           length;
    word   = ops_words[number];
    kind   = word[95:88];
    length = int'(word[63:32]);
    case (kind)
      OP_CORE_RESET: begin
        core_reset_cut();
        if (cycle + length > core_reset_until)
          core_reset_until = cycle + length;
      end
      OP_AXIL_RESET: begin
        if (cycle + length > axil_reset_until)
          axil_reset_until = cycle + length;
      end
      OP_TREADY_LOW: begin
        if (cycle + length > tready_low_until)
          tready_low_until = cycle + length;
      end
      default: ;
    endcase
  endtask

  // Inputs for edge `cycle`, set half a cycle before it
  task automatic drive_cycle();
    logic [31:0] word;
    int          first;

    // Ops of this cycle: resets and ready first, then the AXI request
    first = ops_next;
    while (ops_next <= ops_count && int'(ops_words[ops_next][127:96]) == cycle) begin
      apply_op(ops_next);
      ops_next++;
    end
    rst_n         = (cycle >= core_reset_until);
    axil_rst_n    = (cycle >= axil_reset_until);
    m_axis_tready = (cycle >= tready_low_until);
    for (int number = first; number < ops_next && !failed; number++)
      if (ops_words[number][95:88] == OP_WRITE || ops_words[number][95:88] == OP_READ)
        start_axi_op(number);
    drive_axi();

    // Pixel input
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 16'd0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    if (idle_left > 0) begin
      idle_left--;
    end else if (stim_next <= stim_count) begin
      word = stim_words[stim_next];
      stim_next++;
      if (word[31]) begin
        idle_left = int'(word[30:0]) - 1;
      end else begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = word[15:0];
        s_axis_tuser  = word[16];
        s_axis_tlast  = word[17];
        note_input_beat(word[16], word[17]);
      end
    end
  endtask

  task automatic end_run();
    if (axi_busy) begin
      fail($sformatf("%s is unfinished at the end of the run", op_text(axi_op_number)));
      return;
    end
    check_frames_done();
    if (failed)
      return;
    if (test_name == "workload") begin
      print_figures();
      if (failed)
        return;
    end
    $display("%0d output frames (%0d cut), %0d output beats, %0d input beats, %0d AXI ops checked, %0d dropped by reset",
             frames_seen, frames_cut, out_beats, in_beats, axi_ops_checked, axi_ops_dropped);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    string folder;

    if (!$value$plusargs("test=%s", test_name) || test_name == "") begin
      fail("no +test=NAME given");
    end else if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("no +period_ns=VALUE given");
    end else begin
      folder = {"tests/cases/", test_name, "/"};
      load_stim(folder);
      if (!failed)
        load_ops(folder);
      if (!failed)
        load_expect(folder);
    end

    if (!failed) begin
      $display("test %s: %0d stimulus records, %0d ops, %0d expected frames, end at cycle %0d, clk %.3f ns",
               test_name, stim_count, ops_count, group_count, end_cycle, period_ns);
      for (int index = 0; index < TRACK_FRAMES * TRACK_ROWS; index++)
        row_first_beat[index] = -1;
      open_group();

      half_period    = period_ns / 2.0;
      watchdog_ns    = period_ns * (end_cycle + 2) + WATCHDOG_MARGIN_NS;
      watchdog_armed = 1'b1;
      clocks_on      = 1'b1;

      drive_cycle();
      while (!failed && !finished) begin
        @(posedge clk);
        sample_cycle();
        if (failed || finished)
          break;
        @(negedge clk);
        cycle++;
        drive_cycle();
      end
    end
  end

  initial begin : watchdog
    wait (watchdog_armed);
    #(watchdog_ns);
    fail($sformatf("watchdog: no verdict %.0f ns after the start", watchdog_ns));
  end

endmodule
