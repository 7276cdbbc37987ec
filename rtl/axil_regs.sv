// ============================================================================
// axil_regs.sv
// AXI4-Lite slave and configuration register file
// ============================================================================

module axil_regs (
  input  logic         axil_clk,
  input  logic         axil_rst_n_async,
  input  logic         axil_rst_n_sync,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // Register file
  output logic [10:0]  line_width,
  output logic [11:0]  frame_height,
  output logic [1:0]   phase_row,
  output logic [1:0]   phase_col,
  output logic [14:0]  infill_threshold,
  output logic [11:0]  coef_a,
  output logic [11:0]  coef_b,
  output logic [11:0]  coef_c,
  output logic [3:0]   confidence_shift,
  output logic [3:0]   confidence_base,
  output logic         apply_request,
  output logic [3:0]   status_clear,

  // Core side
  input  logic         apply_acknowledge,
  input  logic         core_in_reset,
  input  logic [3:0]   status,
  input  logic         busy,
  input  logic [15:0]  frame_count
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Byte offsets. An address off these, unaligned ones included, is unmapped.
  localparam logic [7:0] CTRL_OFFSET             = 8'h00;
  localparam logic [7:0] STATUS_OFFSET           = 8'h04;
  localparam logic [7:0] FRAME_COUNT_OFFSET      = 8'h08;
  localparam logic [7:0] ID_OFFSET               = 8'h0C;
  localparam logic [7:0] LINE_WIDTH_OFFSET       = 8'h10;
  localparam logic [7:0] FRAME_HEIGHT_OFFSET     = 8'h14;
  localparam logic [7:0] MOSAIC_PHASE_OFFSET     = 8'h18;
  localparam logic [7:0] INFILL_THRESHOLD_OFFSET = 8'h1C;
  localparam logic [7:0] COEF_A_OFFSET           = 8'h20;
  localparam logic [7:0] COEF_B_OFFSET           = 8'h24;
  localparam logic [7:0] COEF_C_OFFSET           = 8'h28;
  localparam logic [7:0] CONFIDENCE_OFFSET       = 8'h2C;

  // Reset values and limits
  localparam logic [31:0] ID_VALUE                = 32'h444D_5301;
  localparam logic [10:0] LINE_WIDTH_RESET        = 11'd1920;
  localparam logic [11:0] FRAME_HEIGHT_RESET      = 12'd1536;
  localparam logic [14:0] INFILL_THRESHOLD_RESET  = 15'd64;
  localparam logic [11:0] COEF_RESET              = 12'd1024;
  localparam logic [3:0]  CONFIDENCE_SHIFT_RESET  = 4'd8;
  localparam logic [3:0]  CONFIDENCE_BASE_RESET   = 4'd1;
  localparam logic [31:0] LINE_WIDTH_MIN          = 32'd4;
  localparam logic [31:0] LINE_WIDTH_MAX          = 32'd1920;
  localparam logic [31:0] FRAME_HEIGHT_MIN        = 32'd4;
  localparam logic [31:0] FRAME_HEIGHT_MAX        = 32'd2048;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Byte merge under WSTRB
  function automatic logic [31:0] merge_bytes(
    input logic [31:0] current,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
  endfunction

  // ==========================================================================
  // Channel handshakes
  // ==========================================================================

  logic        address_held;
  logic        data_held;
  logic        address_take;
  logic        data_take;
  logic        read_take;
  logic        address_present;
  logic        data_present;
  logic        write_fire;

  logic [7:0]  held_address;
  logic        held_core_reset;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  // The readies drop at once with the asynchronous reset, and rise only when
  // the synchronous copy has also released the register file.
  assign s_axil_awready = axil_rst_n_async & axil_rst_n_sync & ~address_held & ~s_axil_bvalid;
  assign s_axil_wready  = axil_rst_n_async & axil_rst_n_sync & ~data_held & ~s_axil_bvalid;
  assign s_axil_arready = axil_rst_n_async & axil_rst_n_sync & ~s_axil_rvalid;

  assign address_take    = s_axil_awvalid & s_axil_awready;
  assign data_take       = s_axil_wvalid & s_axil_wready;
  assign read_take       = s_axil_arvalid & s_axil_arready;
  assign address_present = address_held | address_take;
  assign data_present    = data_held | data_take;
  assign write_fire      = address_present & data_present;

  // Transfer state
  always_ff @(posedge axil_clk or negedge axil_rst_n_async) begin
    if (!axil_rst_n_async) begin
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      address_held  <= address_present & ~data_present;
      data_held     <= data_present & ~address_present;
      s_axil_bvalid <= write_fire | (s_axil_bvalid & ~s_axil_bready);
      s_axil_rvalid <= read_take | (s_axil_rvalid & ~s_axil_rready);
    end
  end

  // Address or data taken ahead of the other
  always_ff @(posedge axil_clk) begin
    if (address_take) begin
      held_address    <= s_axil_awaddr;
      held_core_reset <= core_in_reset;
    end
    if (data_take) begin
      held_data   <= s_axil_wdata;
      held_strobe <= s_axil_wstrb;
    end
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic [7:0]  write_address;
  logic        write_core_reset;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        apply_pending;

  logic [31:0] line_width_word;
  logic [31:0] frame_height_word;
  logic [31:0] mosaic_phase_word;
  logic [31:0] infill_threshold_word;
  logic [31:0] coef_a_word;
  logic [31:0] coef_b_word;
  logic [31:0] coef_c_word;
  logic [31:0] confidence_word;

  logic [31:0] write_current;
  logic [31:0] write_merged;
  logic        line_width_legal;
  logic        frame_height_legal;

  logic [1:0]  write_response;
  logic        apply_set;
  logic [3:0]  clear_bits;
  logic        line_width_write;
  logic        frame_height_write;
  logic        mosaic_phase_write;
  logic        infill_threshold_write;
  logic        coef_a_write;
  logic        coef_b_write;
  logic        coef_c_write;
  logic        confidence_write;

  // Address from the earlier handshake, if any
  assign write_address    = address_held ? held_address : s_axil_awaddr;
  assign write_core_reset = address_held ? held_core_reset : core_in_reset;
  assign write_data       = data_held ? held_data : s_axil_wdata;
  assign write_strobe     = data_held ? held_strobe : s_axil_wstrb;

  assign apply_pending = apply_request | apply_acknowledge;

  // Register words as read
  assign line_width_word       = {21'd0, line_width};
  assign frame_height_word     = {20'd0, frame_height};
  assign mosaic_phase_word     = {28'd0, phase_col, phase_row};
  assign infill_threshold_word = {17'd0, infill_threshold};
  assign coef_a_word           = {20'd0, coef_a};
  assign coef_b_word           = {20'd0, coef_b};
  assign coef_c_word           = {20'd0, coef_c};
  assign confidence_word       = {20'd0, confidence_base, 4'd0, confidence_shift};

  // Addressed register before the write
  always_comb begin
    case (write_address)
      LINE_WIDTH_OFFSET:       write_current = line_width_word;
      FRAME_HEIGHT_OFFSET:     write_current = frame_height_word;
      MOSAIC_PHASE_OFFSET:     write_current = mosaic_phase_word;
      INFILL_THRESHOLD_OFFSET: write_current = infill_threshold_word;
      COEF_A_OFFSET:           write_current = coef_a_word;
      COEF_B_OFFSET:           write_current = coef_b_word;
      COEF_C_OFFSET:           write_current = coef_c_word;
      CONFIDENCE_OFFSET:       write_current = confidence_word;
      default:                 write_current = 32'd0;
    endcase
  end

  assign write_merged = merge_bytes(write_current, write_data, write_strobe);

  // The range check covers all 32 bits, so a value with a reserved bit set is
  // out of range rather than truncated into range.
  assign line_width_legal   = (write_merged >= LINE_WIDTH_MIN) && (write_merged <= LINE_WIDTH_MAX);
  assign frame_height_legal = (write_merged >= FRAME_HEIGHT_MIN) && (write_merged <= FRAME_HEIGHT_MAX);

  // Response and register selects
  always_comb begin
    write_response         = RESP_OKAY;
    apply_set              = 1'b0;
    clear_bits             = 4'd0;
    line_width_write       = 1'b0;
    frame_height_write     = 1'b0;
    mosaic_phase_write     = 1'b0;
    infill_threshold_write = 1'b0;
    coef_a_write           = 1'b0;
    coef_b_write           = 1'b0;
    coef_c_write           = 1'b0;
    confidence_write       = 1'b0;

    case (write_address)
      CTRL_OFFSET: begin
        if (write_core_reset) begin
          write_response = RESP_SLVERR;
        end else begin
          apply_set = write_strobe[0] & write_data[0] & ~apply_pending;
        end
      end

      STATUS_OFFSET: begin
        if (write_core_reset) begin
          write_response = RESP_SLVERR;
        end else begin
          clear_bits = write_data[3:0] & {4{write_strobe[0]}};
        end
      end

      FRAME_COUNT_OFFSET, ID_OFFSET: begin
      end

      LINE_WIDTH_OFFSET: begin
        if (apply_pending || !line_width_legal) begin
          write_response = RESP_SLVERR;
        end else begin
          line_width_write = 1'b1;
        end
      end

      FRAME_HEIGHT_OFFSET: begin
        if (apply_pending || !frame_height_legal) begin
          write_response = RESP_SLVERR;
        end else begin
          frame_height_write = 1'b1;
        end
      end

      MOSAIC_PHASE_OFFSET: begin
        if (apply_pending) begin
          write_response = RESP_SLVERR;
        end else begin
          mosaic_phase_write = 1'b1;
        end
      end

      INFILL_THRESHOLD_OFFSET: begin
        if (apply_pending) begin
          write_response = RESP_SLVERR;
        end else begin
          infill_threshold_write = 1'b1;
        end
      end

      COEF_A_OFFSET: begin
        if (apply_pending) begin
          write_response = RESP_SLVERR;
        end else begin
          coef_a_write = 1'b1;
        end
      end

      COEF_B_OFFSET: begin
        if (apply_pending) begin
          write_response = RESP_SLVERR;
        end else begin
          coef_b_write = 1'b1;
        end
      end

      COEF_C_OFFSET: begin
        if (apply_pending) begin
          write_response = RESP_SLVERR;
        end else begin
          coef_c_write = 1'b1;
        end
      end

      CONFIDENCE_OFFSET: begin
        if (apply_pending) begin
          write_response = RESP_SLVERR;
        end else begin
          confidence_write = 1'b1;
        end
      end

      default: begin
        write_response = RESP_SLVERR;
      end
    endcase
  end

  // Responses are reset so that no output of the slave is unknown after reset
  always_ff @(posedge axil_clk or negedge axil_rst_n_async) begin
    if (!axil_rst_n_async) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      s_axil_bresp <= write_response;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  // The core reads these registers, so they take the synchronous reset copy
  // and change only at clock edges.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      line_width       <= LINE_WIDTH_RESET;
      frame_height     <= FRAME_HEIGHT_RESET;
      phase_row        <= 2'd0;
      phase_col        <= 2'd0;
      infill_threshold <= INFILL_THRESHOLD_RESET;
      coef_a           <= COEF_RESET;
      coef_b           <= COEF_RESET;
      coef_c           <= COEF_RESET;
      confidence_shift <= CONFIDENCE_SHIFT_RESET;
      confidence_base  <= CONFIDENCE_BASE_RESET;
    end else if (write_fire) begin
      if (line_width_write) begin
        line_width <= write_merged[10:0];
      end
      if (frame_height_write) begin
        frame_height <= write_merged[11:0];
      end
      if (mosaic_phase_write) begin
        phase_row <= write_merged[1:0];
        phase_col <= write_merged[3:2];
      end
      if (infill_threshold_write) begin
        infill_threshold <= write_merged[14:0];
      end
      if (coef_a_write) begin
        coef_a <= write_merged[11:0];
      end
      if (coef_b_write) begin
        coef_b <= write_merged[11:0];
      end
      if (coef_c_write) begin
        coef_c <= write_merged[11:0];
      end
      if (confidence_write) begin
        confidence_shift <= write_merged[3:0];
        confidence_base  <= write_merged[11:8];
      end
    end
  end

  // Apply request and status clear
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      apply_request <= 1'b0;
      status_clear  <= 4'd0;
    end else begin
      apply_request <= (apply_request & ~apply_acknowledge) | (write_fire & apply_set);
      status_clear  <= write_fire ? clear_bits : 4'd0;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  logic [31:0] read_data;
  logic [1:0]  read_response;

  always_comb begin
    read_data     = 32'd0;
    read_response = RESP_OKAY;

    case (s_axil_araddr)
      CTRL_OFFSET: begin
        if (core_in_reset) begin
          read_response = RESP_SLVERR;
        end else begin
          read_data[0] = apply_pending;
        end
      end

      STATUS_OFFSET: begin
        if (core_in_reset) begin
          read_response = RESP_SLVERR;
        end else begin
          read_data[3:0] = status;
          read_data[8]   = busy;
        end
      end

      FRAME_COUNT_OFFSET: begin
        if (core_in_reset) begin
          read_response = RESP_SLVERR;
        end else begin
          read_data[15:0] = frame_count;
        end
      end

      ID_OFFSET:               read_data = ID_VALUE;
      LINE_WIDTH_OFFSET:       read_data = line_width_word;
      FRAME_HEIGHT_OFFSET:     read_data = frame_height_word;
      MOSAIC_PHASE_OFFSET:     read_data = mosaic_phase_word;
      INFILL_THRESHOLD_OFFSET: read_data = infill_threshold_word;
      COEF_A_OFFSET:           read_data = coef_a_word;
      COEF_B_OFFSET:           read_data = coef_b_word;
      COEF_C_OFFSET:           read_data = coef_c_word;
      CONFIDENCE_OFFSET:       read_data = confidence_word;

      default: begin
        read_response = RESP_SLVERR;
      end
    endcase
  end

  always_ff @(posedge axil_clk or negedge axil_rst_n_async) begin
    if (!axil_rst_n_async) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_take) begin
      s_axil_rdata <= read_data;
      s_axil_rresp <= read_response;
    end
  end

endmodule
