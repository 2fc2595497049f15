// ----------------------------------------------------------------------------
// shp_sh_out.sv : shaped-beat port registers
// ----------------------------------------------------------------------------

module shp_sh_out #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                shaped_valid,
  input  logic [16*LANES-1:0] shaped_word,
  output logic                shp_valid,
  output logic [16*LANES-1:0] shp_data
);

  logic                shp_valid_q;
  logic [16*LANES-1:0] shp_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shp_valid_q <= 1'b0;
    end else begin
      shp_valid_q <= shaped_valid;
    end
  end

  // Data is zero whenever the beat is not valid. The port registers take the
  // ungated clock, which the tree balances to the mean arrival for the east
  // port budget.
  always_ff @(posedge clk) begin
    if (!rst_n || !shaped_valid) begin
      shp_data_q <= '0;
    end else begin
      shp_data_q <= shaped_word;
    end
  end

  assign shp_valid    = shp_valid_q;
  assign shp_data     = shp_data_q;

endmodule
