// ----------------------------------------------------------------------------
// shp_acs.sv : add-compare-select for one lane
// ----------------------------------------------------------------------------

module shp_acs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        first,
  input  logic [79:0] coded_cost,
  output logic [15:0] decision
);

  localparam int STATES      = 16;
  localparam int COST_WIDTH  = 5;
  localparam int METRIC_BITS = 10;
  localparam int CARRY_BITS  = METRIC_BITS - 1;

  localparam logic [METRIC_BITS-1:0] START_METRIC = 10'd256;

  function automatic logic [CARRY_BITS-1:0] majority(
    input logic [CARRY_BITS-1:0] a,
    input logic [CARRY_BITS-1:0] b,
    input logic [CARRY_BITS-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [STATES-1:0][METRIC_BITS-1:0] metric_q;
  logic [STATES-1:0][METRIC_BITS-1:0] metric_next;
  logic [STATES-1:0]                  decision_q;
  logic [STATES-1:0]                  decision_next;

  // --------------------------------------------------------------------------
  // One unit per state
  // --------------------------------------------------------------------------

  for (genvar q = 0; q < STATES; q++) begin : state_unit

    localparam int LOW        = (2 * q) % STATES;
    localparam int HIGH       = LOW + 1;
    localparam int Y1         = ((q >> 2) ^ (q >> 3)) & 1;
    localparam int Y2         = (q ^ (q >> 1) ^ (q >> 3)) & 1;
    localparam int INDEX_LOW  = Y1 + 2 * Y2;
    localparam int INDEX_HIGH = 3 - INDEX_LOW;
    localparam int COPY_BASE  = 4 * COST_WIDTH * (q / 4);

    logic [METRIC_BITS-1:0] cost_low;
    logic [METRIC_BITS-1:0] cost_high;
    logic [METRIC_BITS-1:0] candidate_low;
    logic [METRIC_BITS-1:0] candidate_high;
    logic [METRIC_BITS-1:0] operand_a;
    logic [METRIC_BITS-1:0] operand_b;
    logic [METRIC_BITS-1:0] operand_c;
    logic [METRIC_BITS-1:0] partial_sum;
    logic [METRIC_BITS-1:0] partial_carry;
    logic [METRIC_BITS-1:0] reduced_sum;
    logic [METRIC_BITS-1:0] reduced_carry;
    logic [METRIC_BITS-1:0] difference;
    logic                   select_high;
    logic                   start_decision;
    logic [METRIC_BITS-1:0] start_metric;
    logic [METRIC_BITS-1:0] option_low;
    logic [METRIC_BITS-1:0] option_high;

    // coded costs of the two inputs
    assign cost_low  = METRIC_BITS'(coded_cost[COPY_BASE + COST_WIDTH*INDEX_LOW +: COST_WIDTH]);
    assign cost_high = METRIC_BITS'(coded_cost[COPY_BASE + COST_WIDTH*INDEX_HIGH +: COST_WIDTH]);

    // candidates
    assign candidate_low  = metric_q[LOW] + cost_low;
    assign candidate_high = metric_q[HIGH] + cost_high;

    // The sign of candidate_high - candidate_low is taken from the four operands
    // through two carry-save layers, so it does not wait for the candidate sums.
    // Each layer's free carry bit adds one, which completes both complements.
    assign operand_a = metric_q[HIGH];
    assign operand_b = ~metric_q[LOW];
    assign operand_c = ~cost_low;

    assign partial_sum   = operand_a ^ operand_b ^ operand_c;
    assign partial_carry = {majority(operand_a[CARRY_BITS-1:0], operand_b[CARRY_BITS-1:0], operand_c[CARRY_BITS-1:0]), 1'b1};

    assign reduced_sum   = partial_sum ^ partial_carry ^ cost_high;
    assign reduced_carry = {majority(partial_sum[CARRY_BITS-1:0], partial_carry[CARRY_BITS-1:0], cost_high[CARRY_BITS-1:0]), 1'b1};

    assign difference  = reduced_sum + reduced_carry;
    assign select_high = difference[METRIC_BITS-1];

    // Step 255 starts from the start metrics. Seen from state 0 the other
    // candidate carries 256 more, which a cost of at most 30 never makes up.
    if (LOW == 0) begin : from_zero
      assign start_decision = 1'b0;
      assign start_metric   = cost_low;
    end else begin : from_other
      assign start_decision = cost_high < cost_low;
      assign start_metric   = START_METRIC + (start_decision ? cost_high : cost_low);
    end

    // The start load acts on both candidates ahead of the select, which keeps
    // it off the path from the sign to the metric register.
    assign option_low  = first ? start_metric : candidate_low;
    assign option_high = first ? start_metric : candidate_high;

    // select
    assign metric_next[q]   = select_high ? option_high : option_low;
    assign decision_next[q] = first ? start_decision : select_high;

  end

  // --------------------------------------------------------------------------
  // Metric and decision registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_q   <= '0;
      decision_q <= '0;
    end else begin
      metric_q   <= metric_next;
      decision_q <= decision_next;
    end
  end

  assign decision = decision_q;

endmodule
