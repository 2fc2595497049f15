// ----------------------------------------------------------------------------
// shp_reset_sync.sv : reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module shp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  // Plain flops without asynchronous reset, so assertion and release both
  // take two clock edges and every flop behind them resets synchronously.
  logic stage1_q;
  logic stage2_q;

  // Never merged with another flop that samples the same pin
  (* keep *)
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // Test mode hands the raw reset straight to the logic
  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;

endmodule
