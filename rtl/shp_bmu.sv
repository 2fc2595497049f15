// ----------------------------------------------------------------------------
// shp_bmu.sv : branch costs of one lane
// ----------------------------------------------------------------------------

module shp_bmu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_load,
  input  logic [63:0] table_in,
  input  logic [15:0] word_in,
  output logic [95:0] branch_cost
);

  localparam int LEVELS     = 16;
  localparam int COST_WIDTH = 6;

  // level of a cell label (Gray decode)
  function automatic int level_of(input int label);
    return label ^ (label >> 1) ^ (label >> 2) ^ (label >> 3);
  endfunction

  // --------------------------------------------------------------------------
  // Local cost table
  // --------------------------------------------------------------------------

  logic [LEVELS-1:0][3:0] cost_table_q;
  logic [LEVELS-1:0][3:0] cost_by_label;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_table_q <= '0;
    end else if (table_load) begin
      cost_table_q <= table_in;
    end
  end

  for (genvar label = 0; label < LEVELS; label++) begin : label_entry
    assign cost_by_label[label] = cost_table_q[level_of(label)];
  end

  // --------------------------------------------------------------------------
  // Cell lookups
  // --------------------------------------------------------------------------

  logic [3:0] label_0;
  logic [3:0] label_1;
  logic [3:0] label_2;
  logic [3:0] label_3;
  logic [3:0] cost_0;
  logic [3:0] cost_2;
  logic [1:0][3:0] cost_1;
  logic [1:0][3:0] cost_3;

  assign label_0 = word_in[3:0];
  assign label_1 = word_in[7:4];
  assign label_2 = word_in[11:8];
  assign label_3 = word_in[15:12];

  assign cost_0 = cost_by_label[label_0];
  assign cost_2 = cost_by_label[label_2];

  // cells 1 and 3 with the upper-page bit as stored and inverted
  assign cost_1[0] = cost_by_label[label_1];
  assign cost_1[1] = cost_by_label[label_1 ^ 4'b0100];
  assign cost_3[0] = cost_by_label[label_3];
  assign cost_3[1] = cost_by_label[label_3 ^ 4'b0100];

  // --------------------------------------------------------------------------
  // Branch costs
  // --------------------------------------------------------------------------

  // Cells 0 and 2 are summed beside the four pairs of cells 1 and 3, so each
  // branch cost is two additions deep after the lookups.
  logic [COST_WIDTH-1:0] fixed_cost;
  logic [1:0][1:0][COST_WIDTH-1:0] coded_cost;
  logic [3:0][COST_WIDTH-1:0] branch_cost_next;

  assign fixed_cost = COST_WIDTH'(cost_0) + COST_WIDTH'(cost_2);

  for (genvar y3 = 0; y3 < 2; y3++) begin : code_bit_3
    for (genvar y1 = 0; y1 < 2; y1++) begin : code_bit_1
      assign coded_cost[y3][y1] = COST_WIDTH'(cost_1[y1]) + COST_WIDTH'(cost_3[y3]);
    end
  end

  for (genvar index = 0; index < 4; index++) begin : code_pair
    assign branch_cost_next[index] = fixed_cost + coded_cost[index / 2][index % 2];
  end

  // --------------------------------------------------------------------------
  // Branch-cost registers, one copy for each quarter of the states
  // --------------------------------------------------------------------------

  // Each copy feeds four ACS states, which keeps every bit at or below 16
  // loads. keep on each block stops synthesis from merging the equal registers.
  logic [3:0][COST_WIDTH-1:0] branch_cost_q;
  logic [3:0][COST_WIDTH-1:0] branch_cost_q_copy1;
  logic [3:0][COST_WIDTH-1:0] branch_cost_q_copy2;
  logic [3:0][COST_WIDTH-1:0] branch_cost_q_copy3;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_cost_q <= '0;
    end else begin
      branch_cost_q <= branch_cost_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_cost_q_copy1 <= '0;
    end else begin
      branch_cost_q_copy1 <= branch_cost_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_cost_q_copy2 <= '0;
    end else begin
      branch_cost_q_copy2 <= branch_cost_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_cost_q_copy3 <= '0;
    end else begin
      branch_cost_q_copy3 <= branch_cost_next;
    end
  end

  assign branch_cost = {branch_cost_q_copy3, branch_cost_q_copy2, branch_cost_q_copy1, branch_cost_q};

endmodule
