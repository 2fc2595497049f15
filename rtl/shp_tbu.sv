// ----------------------------------------------------------------------------
// shp_tbu.sv : traceback and code-bit insertion for one lane
// ----------------------------------------------------------------------------

module shp_tbu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        first,
  input  logic [15:0] decision_in,
  input  logic        lane_enable,
  input  logic [15:0] word_in,
  output logic [15:0] shaped_word
);

  // --------------------------------------------------------------------------
  // Trellis state and code bits
  // --------------------------------------------------------------------------

  logic [3:0] state_q;
  logic [3:0] state;
  logic [3:0] state_next;
  logic       code_input;
  logic       code_bit_1;
  logic       code_bit_2;
  logic       code_bit_1_q;
  logic       code_bit_2_q;

  assign state      = first ? 4'd0 : state_q;
  assign code_input = decision_in[state];
  assign code_bit_1 = code_input ^ state[2] ^ state[3];
  assign code_bit_2 = code_input ^ state[0] ^ state[1] ^ state[3];
  assign state_next = {state[2:0], code_input};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= '0;
      code_bit_1_q <= 1'b0;
      code_bit_2_q <= 1'b0;
    end else begin
      state_q      <= state_next;
      code_bit_1_q <= code_bit_1;
      code_bit_2_q <= code_bit_2;
    end
  end

  // --------------------------------------------------------------------------
  // Shaped word
  // --------------------------------------------------------------------------

  logic [15:0] code_mask;

  assign code_mask   = {1'b0, code_bit_2_q & lane_enable, 7'b0, code_bit_1_q & lane_enable, 6'b0};
  assign shaped_word = word_in ^ code_mask;

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The traceback clock of a lane runs only for its traced steps, so the
  // edges since the start pulse count the step.
  logic [7:0] step;
  logic [7:0] step_q;
  logic       tracing_q;

  assign step = first ? 8'd0 : step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q    <= '0;
      tracing_q <= 1'b0;
    end else begin
      step_q    <= step + 8'd1;
      tracing_q <= (first | tracing_q) & (step != 8'd255);
    end
  end

  // traced path at step 255
  always_ff @(posedge clk) begin
    if (rst_n && (first || tracing_q) && step == 8'd255) begin
      assert (state == 4'd0 || state == 4'd8)
        else $error("traced path in state %0d at step 255", state);
      assert (state_next == 4'd0)
        else $error("traced path ends in state %0d", state_next);
    end
  end
`endif

endmodule
