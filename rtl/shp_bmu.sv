// ----------------------------------------------------------------------------
// shp_bmu.sv : branch costs of one lane
// ----------------------------------------------------------------------------

module shp_bmu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_load,
  input  logic [63:0] table_in,
  input  logic [15:0] word_in,
  output logic [79:0] coded_cost
);

  localparam int LEVELS     = 16;
  localparam int COST_WIDTH = 5;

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

  // Cells 0 and 2 take no XOR from the code, so their costs are the same on
  // every branch of a step. They add the same amount to every path metric and
  // change no decision, so only cells 1 and 3 are looked up.
  logic [3:0] label_1;
  logic [3:0] label_3;
  logic [1:0][3:0] cost_1;
  logic [1:0][3:0] cost_3;

  assign label_1 = word_in[7:4];
  assign label_3 = word_in[15:12];

  // upper-page bit as stored and inverted
  assign cost_1[0] = cost_by_label[label_1];
  assign cost_1[1] = cost_by_label[label_1 ^ 4'b0100];
  assign cost_3[0] = cost_by_label[label_3];
  assign cost_3[1] = cost_by_label[label_3 ^ 4'b0100];

  // --------------------------------------------------------------------------
  // Coded costs
  // --------------------------------------------------------------------------

  logic [3:0][COST_WIDTH-1:0] coded_cost_next;

  for (genvar index = 0; index < 4; index++) begin : code_pair
    assign coded_cost_next[index] = COST_WIDTH'(cost_1[index % 2]) + COST_WIDTH'(cost_3[index / 2]);
  end

  // --------------------------------------------------------------------------
  // Coded-cost registers, one copy for each quarter of the states
  // --------------------------------------------------------------------------

  // Each copy feeds four ACS states, which keeps every bit at or below 16
  // loads. keep on each block stops synthesis from merging the equal registers.
  logic [3:0][COST_WIDTH-1:0] coded_cost_q;
  logic [3:0][COST_WIDTH-1:0] coded_cost_q_copy1;
  logic [3:0][COST_WIDTH-1:0] coded_cost_q_copy2;
  logic [3:0][COST_WIDTH-1:0] coded_cost_q_copy3;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded_cost_q <= '0;
    end else begin
      coded_cost_q <= coded_cost_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded_cost_q_copy1 <= '0;
    end else begin
      coded_cost_q_copy1 <= coded_cost_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded_cost_q_copy2 <= '0;
    end else begin
      coded_cost_q_copy2 <= coded_cost_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded_cost_q_copy3 <= '0;
    end else begin
      coded_cost_q_copy3 <= coded_cost_next;
    end
  end

  assign coded_cost = {coded_cost_q_copy3, coded_cost_q_copy2, coded_cost_q_copy1, coded_cost_q};

endmodule
