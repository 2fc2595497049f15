// ----------------------------------------------------------------------------
// icg_model.sv : behavioural model of the kit clock gate
// ----------------------------------------------------------------------------

// The kit's own model is built on a UDP latch and delayed timing-check nets,
// which Verilator does not take, so this one stands in for simulation only.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
