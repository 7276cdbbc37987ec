// ============================================================================
// reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

// Two outputs per domain, released at the same edge from one first stage.
// rst_n_async_out asserts at once. rst_n_sync_out asserts and releases only
// at clock edges, for the registers that the other domain reads, so that
// their reset is a timed path.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_async_out,
  output logic rst_n_sync_out
);

  logic async_stage1;
  logic async_stage2;
  logic sync_stage2;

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

  // The synchronous copy samples the same first stage, so both copies leave
  // reset at one edge and never in the wrong order.
  always_ff @(posedge clk) begin
    sync_stage2 <= async_stage1;
  end

  assign rst_n_async_out = scan_mode ? rst_n_in : async_stage2;
  assign rst_n_sync_out  = scan_mode ? rst_n_in : sync_stage2;

endmodule
