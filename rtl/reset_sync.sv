// ============================================================================
// reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

// Two outputs per domain from one synchronizer. rst_n_async_out asserts at
// once and releases on the second edge. rst_n_sync_out is that output
// registered once more, so it asserts and releases only at clock edges, for
// the registers that the other domain reads, and it always releases one edge
// after rst_n_async_out.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_async_out,
  output logic rst_n_sync_out
);

  logic async_stage1;
  logic async_stage2;
  logic sync_stage3;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // Synchronous copy
  always_ff @(posedge clk) begin
    sync_stage3 <= async_stage2;
  end

  assign rst_n_async_out = scan_mode ? rst_n_in : async_stage2;
  assign rst_n_sync_out  = scan_mode ? rst_n_in : sync_stage3;

endmodule
