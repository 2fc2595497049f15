// ----------------------------------------------------------------------------
// shp_lane_tb.sv : unit testbench for the branch-cost, ACS and traceback units
// ----------------------------------------------------------------------------

module shp_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STEPS       = 256;
  localparam int STATES      = 16;
  localparam int GROUPS      = 12;
  localparam int FIRST_START = 24;
  localparam int RESET_END   = 6;

  // --------------------------------------------------------------------------
  // Clock, gates and reset
  // --------------------------------------------------------------------------

  logic clk;
  logic rst_n;
  logic search_gate;
  logic trace_gate;
  logic search_gate_latched;
  logic trace_gate_latched;
  logic search_clk;
  logic trace_clk;

  initial clk = 1'b0;

  always #0.5 clk = ~clk;

  // latch-based clock gates, enable ORed with reset
  always_latch begin
    if (!clk) begin
      search_gate_latched = search_gate | ~rst_n;
      trace_gate_latched  = trace_gate | ~rst_n;
    end
  end

  assign search_clk = clk & search_gate_latched;
  assign trace_clk  = clk & trace_gate_latched;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic        table_load;
  logic [63:0] table_in;
  logic [15:0] search_word;
  logic [79:0] coded_cost;
  logic        search_first;
  logic [15:0] decision;
  logic        trace_first;
  logic [15:0] survivor_data;
  logic        lane_enable;
  logic [15:0] trace_word;
  logic [15:0] shaped_word;

  shp_bmu u_bmu (
    .clk         (search_clk),
    .rst_n       (rst_n),
    .table_load  (table_load),
    .table_in    (table_in),
    .word_in     (search_word),
    .coded_cost  (coded_cost)
  );

  shp_acs u_acs (
    .clk         (search_clk),
    .rst_n       (rst_n),
    .first       (search_first),
    .coded_cost  (coded_cost),
    .decision    (decision)
  );

  shp_tbu u_tbu (
    .clk         (trace_clk),
    .rst_n       (rst_n),
    .first       (trace_first),
    .decision_in (survivor_data),
    .lane_enable (lane_enable),
    .word_in     (trace_word),
    .shaped_word (shaped_word)
  );

  // --------------------------------------------------------------------------
  // Groups
  // --------------------------------------------------------------------------

  logic [63:0] group_table [GROUPS];
  logic [15:0] group_word [GROUPS][STEPS];
  logic        group_enable [GROUPS];
  logic        group_clock_stop [GROUPS];
  int          group_start [GROUPS];
  logic [15:0] expected_word [GROUPS][STEPS];
  logic [15:0] expected_decision [GROUPS][STEPS];
  int          group_errors [GROUPS];
  int          largest_difference;
  int          sign_errors;
  int          last_cycle;

  // tables that force ties, the largest costs and large metric spreads
  function automatic logic [63:0] make_table(input int group);
    logic [63:0] value;
    value = {$urandom, $urandom};
    case (group)
      1:       value = '0;
      2:       value = {16{4'd7}};
      4:       value = {16{4'd15}};
      5:       value = 64'h0000_0000_0f00_0000;
      6:       value = {8{8'h0f}};
      9:       value = {8{8'hf0}};
      default: value = {$urandom, $urandom};
    endcase
    return value;
  endfunction

  // gaps ahead of each group, zero for back-to-back groups
  function automatic int gap_before(input int group);
    int gap;
    case (group)
      4:       gap = 3;
      7:       gap = 37;
      10:      gap = 1;
      default: gap = 0;
    endcase
    return gap;
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  function automatic int level_of(input int label);
    return label ^ (label >> 1) ^ (label >> 2) ^ (label >> 3);
  endfunction

  function automatic int word_cost(input logic [63:0] cost_table, input logic [15:0] word);
    int total;
    int level;
    total = 0;
    for (int position = 0; position < 4; position++) begin
      level = level_of(int'(word[4*position +: 4]));
      total += int'(cost_table[4*level +: 4]);
    end
    return total;
  endfunction

  task automatic run_model(input int group);
    int          metric [STATES];
    int          metric_next [STATES];
    int          exact [STATES];
    int          exact_next [STATES];
    int          cost [4];
    int          candidate [2];
    int          exact_candidate [2];
    int          next_state;
    int          code_1;
    int          code_2;
    int          difference;
    int          chosen;
    int          state;
    int          bit_in;
    logic [15:0] word;

    for (int q = 0; q < STATES; q++) begin
      metric[q] = (q == 0) ? 0 : 256;
      exact[q]  = metric[q];
    end

    // backward search
    for (int k = STEPS - 1; k >= 0; k--) begin
      for (int index = 0; index < 4; index++) begin
        word        = group_word[group][k] ^ 16'((index & 1) << 6) ^ 16'((index >> 1) << 14);
        cost[index] = word_cost(group_table[group], word);
      end
      for (int q = 0; q < STATES; q++) begin
        for (int u = 0; u < 2; u++) begin
          next_state         = (2 * q + u) % STATES;
          code_1             = u ^ ((q >> 2) & 1) ^ ((q >> 3) & 1);
          code_2             = u ^ (q & 1) ^ ((q >> 1) & 1) ^ ((q >> 3) & 1);
          candidate[u]       = (cost[code_1 + 2 * code_2] + metric[next_state]) % 1024;
          exact_candidate[u] = cost[code_1 + 2 * code_2] + exact[next_state];
        end
        chosen     = (((candidate[1] - candidate[0] + 1024) % 1024) >> 9) & 1;
        difference = exact_candidate[1] - exact_candidate[0];
        if (difference < 0) begin
          difference = -difference;
        end
        if (difference > largest_difference) begin
          largest_difference = difference;
        end
        if (chosen != int'(exact_candidate[1] < exact_candidate[0])) begin
          sign_errors++;
        end
        expected_decision[group][k][q] = chosen[0];
        metric_next[q]  = candidate[chosen];
        exact_next[q]   = exact_candidate[chosen];
      end
      metric = metric_next;
      exact  = exact_next;
    end

    // traceback in write order
    state = 0;
    for (int j = 0; j < STEPS; j++) begin
      bit_in = group_enable[group] ? int'(expected_decision[group][j][state]) : 0;
      code_1 = bit_in ^ ((state >> 2) & 1) ^ ((state >> 3) & 1);
      code_2 = bit_in ^ (state & 1) ^ ((state >> 1) & 1) ^ ((state >> 3) & 1);
      expected_word[group][j] = group_word[group][j] ^ 16'(code_1 << 6) ^ 16'(code_2 << 14);
      state = (2 * state + bit_in) % STATES;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus, survivor memory and checks
  // --------------------------------------------------------------------------

  logic [15:0] survivor [2][STEPS];
  int          cycle;

  initial begin
    int seed;
    int start;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    largest_difference = 0;
    sign_errors        = 0;
    start              = FIRST_START;
    for (int g = 0; g < GROUPS; g++) begin
      start            += gap_before(g);
      group_start[g]    = start;
      group_table[g]    = make_table(g);
      group_enable[g]     = (g != 8) && (g != 10);
      group_clock_stop[g] = (g == 8);
      group_errors[g]   = 0;
      for (int k = 0; k < STEPS; k++) begin
        group_word[g][k] = (g == 3) ? 16'h0000 : 16'($urandom);
      end
      run_model(g);
      start += STEPS;
    end
    last_cycle = group_start[GROUPS-1] + 259 + STEPS;
  end

  initial begin
    cycle         = 0;
    rst_n         = 1'b0;
    search_gate   = 1'b0;
    trace_gate    = 1'b0;
    table_load    = 1'b0;
    table_in      = '0;
    search_word   = '0;
    search_first  = 1'b0;
    trace_first   = 1'b0;
    survivor_data = '0;
    lane_enable   = 1'b0;
    trace_word    = '0;
  end

  // Inputs for cycle n are set at the edge that starts it. Unused inputs carry
  // random values, as the bank read data does between groups. The clocks stop
  // only while group 8 (disabled) is in a unit. Group 10 is disabled with the
  // clocks running, so its output depends on the code-bit mask alone.
  always @(posedge clk) begin
    int n;
    int step;
    int start;
    logic [63:0] table_next;
    logic [15:0] search_next;
    logic [15:0] trace_next;
    logic [15:0] survivor_next;
    logic        table_load_next;
    logic        search_first_next;
    logic        trace_first_next;
    logic        enable_next;
    logic        search_running;
    logic        search_stopped;
    logic        trace_running;
    logic        trace_stopped;

    n                 = cycle + 1;
    table_load_next   = 1'b0;
    table_next        = {$urandom, $urandom};
    search_next       = 16'($urandom);
    trace_next        = 16'($urandom);
    survivor_next     = 16'($urandom);
    enable_next       = 1'($urandom);
    search_first_next = 1'b0;
    trace_first_next  = 1'b0;
    search_running    = 1'b0;
    search_stopped    = 1'b0;
    trace_running     = 1'b0;
    trace_stopped     = 1'b0;

    for (int g = 0; g < GROUPS; g++) begin
      start = group_start[g];

      // decisions of step k are written in cycle A+256-k
      step = STEPS - 1 - (cycle - (start + 1));
      if (step >= 0 && step < STEPS) begin
        survivor[g % 2][step] = decision;
        if (group_enable[g] && decision !== expected_decision[g][step]) begin
          if (group_errors[g] < 4) begin
            $display("group %0d step %0d: decisions %04h, expected %04h", g, step, decision, expected_decision[g][step]);
          end
          group_errors[g]++;
        end
      end

      // traceback reads step j in cycle A+257+j
      step = cycle - (start + 257);
      if (step >= 0 && step < STEPS) begin
        survivor_next = survivor[g % 2][step];
      end

      // shaped word of step j in cycle A+259+j
      step = cycle - (start + 259);
      if (step >= 0 && step < STEPS) begin
        if (shaped_word !== expected_word[g][step]) begin
          if (group_errors[g] < 4) begin
            $display("group %0d step %0d: shaped word %04h, expected %04h", g, step, shaped_word, expected_word[g][step]);
          end
          group_errors[g]++;
        end
      end

      // inputs of the next cycle
      if (n == start - 2) begin
        table_load_next = 1'b1;
        table_next      = group_table[g];
      end
      step = STEPS - 1 - (n - (start - 1));
      if (step >= 0 && step < STEPS) begin
        search_next = group_word[g][step];
      end
      if (n == start) begin
        search_first_next = 1'b1;
      end
      if (n == start + 258) begin
        trace_first_next = 1'b1;
      end
      step = n - (start + 259);
      if (step >= 0 && step < STEPS) begin
        trace_next  = group_word[g][step];
        enable_next = group_enable[g];
      end
      if (n >= start - 2 && n <= start + 255) begin
        search_running |= !group_clock_stop[g];
        search_stopped |= group_clock_stop[g];
      end
      if (n >= start + 258 && n <= start + 513) begin
        trace_running |= !group_clock_stop[g];
        trace_stopped |= group_clock_stop[g];
      end
    end

    cycle         <= n;
    rst_n         <= (n >= RESET_END);
    table_load    <= table_load_next;
    table_in      <= table_next;
    search_word   <= search_next;
    search_first  <= search_first_next;
    trace_first   <= trace_first_next;
    survivor_data <= survivor_next;
    lane_enable   <= enable_next;
    trace_word    <= trace_next;
    search_gate   <= search_running | ~search_stopped;
    trace_gate    <= trace_running | ~trace_stopped;

    if (cycle == last_cycle) begin
      print_summary();
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  task automatic print_summary();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_errors[g] == 0) begin
        passed++;
      end else begin
        $display("FAIL group %0d: %0d wrong decision or shaped words", g, group_errors[g]);
        failed++;
      end
    end
    $display("largest compared metric difference %0d", largest_difference);
    if (largest_difference < 512 && sign_errors == 0) begin
      passed++;
    end else begin
      $display("FAIL metric range: largest difference %0d, %0d modulo decisions differ", largest_difference, sign_errors);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane test failed");
    end
    $finish;
  endtask

endmodule
