// ============================================================================
// pixel_input.sv
// Input register, line and frame checks, zero fill
// ============================================================================

module pixel_input
  import dms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_sync,

  input  logic                  s_axis_tvalid,
  input  logic [15:0]           s_axis_tdata,
  input  logic                  s_axis_tuser,
  input  logic                  s_axis_tlast,

  input  logic [10:0]           line_width,
  input  logic [11:0]           frame_height,
  input  logic [3:1]            status_clear,

  input  logic                  line_busy,
  input  logic                  preload,
  input  logic                  flush_done,

  output logic [PIXEL_BITS-1:0] pixel,
  output logic                  frame_start,
  output logic                  pixel_strobe,
  output logic                  fill_strobe,
  output logic                  line_end,
  output logic                  last_row,
  output logic                  last_row_start,
  output logic [15:0]           line_period,

  output logic                  early_sof,
  output logic                  line_error,
  output logic                  overrun,
  output logic                  busy
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                  in_valid;
  logic                  in_user;
  logic                  in_last;
  logic [PIXEL_BITS-1:0] in_data;

  // A beat is taken only once both copies of the reset have released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_user  <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid & rst_n_sync;
      in_user  <= s_axis_tuser;
      in_last  <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata[PIXEL_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WAITING = 2'd0,
    ACTIVE  = 2'd1,
    FLUSH   = 2'd2
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;

  logic        fill;
  logic        discard;
  logic        rows_done;
  logic [10:0] column;
  logic        column_last;
  logic [11:0] row;
  logic        row_last;

  logic take_start;
  logic take_line;
  logic column_strobe;
  logic early_end;
  logic late_end;
  logic row_start;

  assign take_start = (state == WAITING) && in_valid && in_user;
  assign take_line  = (state == ACTIVE) && in_valid && !fill && !line_busy && !discard && !rows_done;

  assign pixel_strobe  = take_start || take_line;
  assign fill_strobe   = fill;
  assign column_strobe = pixel_strobe || fill;

  assign line_end  = column_strobe && column_last;
  assign early_end = pixel_strobe && in_last && !column_last;
  assign late_end  = pixel_strobe && !in_last && column_last;
  assign row_start = pixel_strobe && (column == 11'd0);

  assign frame_start    = take_start;
  assign last_row       = row_last;
  assign last_row_start = take_line && row_last && (column == 11'd0);

  // Fill strobes carry zero
  assign pixel = in_data & {PIXEL_BITS{!fill}};

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      WAITING: begin
        if (take_start) begin
          state_next = ACTIVE;
        end
      end
      ACTIVE: begin
        if (rows_done && preload) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_done) begin
          state_next = WAITING;
        end
      end
      default: begin
        state_next = WAITING;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAITING;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Column, fill and discard
  // --------------------------------------------------------------------------

  // line_width is compared one column ahead. The shadow loads at the end of
  // the start-of-frame cycle, so the compare for column 1 still sees the old
  // width, which is safe because every legal width is at least 4.
  logic [10:0] column_next;

  assign column_next = column + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column      <= '0;
      column_last <= 1'b0;
      fill        <= 1'b0;
    end else if (column_strobe) begin
      if (column_last) begin
        column      <= '0;
        column_last <= 1'b0;
        fill        <= 1'b0;
      end else begin
        column      <= column_next;
        column_last <= (column_next == line_width - 11'd1);
        fill        <= fill || early_end;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (take_start || flush_done) begin
      discard <= 1'b0;
    end else if (late_end) begin
      discard <= 1'b1;
    end else if (in_valid && in_last) begin
      discard <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Row
  // --------------------------------------------------------------------------

  logic [11:0] row_next;

  assign row_next = row + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row       <= '0;
      row_last  <= 1'b0;
      rows_done <= 1'b0;
    end else if (take_start) begin
      row       <= '0;
      row_last  <= 1'b0;
      rows_done <= 1'b0;
    end else begin
      if (line_end) begin
        row      <= row_next;
        row_last <= (row_next == frame_height - 12'd1);
      end
      if (line_end && row_last) begin
        rows_done <= 1'b1;
      end else if (preload) begin
        rows_done <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line period
  // --------------------------------------------------------------------------

  // Saturates, which can only make the flush start earlier
  logic [15:0] period_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
      line_period  <= '0;
    end else if (row_start) begin
      period_count <= 16'd1;
      line_period  <= period_count;
    end else if (period_count != 16'hFFFF) begin
      period_count <= period_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic early_sof_event;
  logic line_error_event;
  logic overrun_event;

  assign early_sof_event  = in_valid && in_user && (state != WAITING);
  assign line_error_event = early_end || late_end;
  assign overrun_event    = in_valid && (state == ACTIVE) && (fill || line_busy);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      early_sof  <= 1'b0;
      line_error <= 1'b0;
      overrun    <= 1'b0;
      busy       <= 1'b0;
    end else begin
      early_sof  <= (early_sof && !status_clear[1]) || early_sof_event;
      line_error <= (line_error && !status_clear[2]) || line_error_event;
      overrun    <= (overrun && !status_clear[3]) || overrun_event;
      busy       <= (state_next != WAITING);
    end
  end

endmodule
