// ----------------------------------------------------------------------------
// shp_bank_ctl.sv : bank rotation, search and traceback sequencing
// ----------------------------------------------------------------------------

module shp_bank_ctl #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     search_read_clk,
  input  logic                     trace_out_clk,
  input  logic                     rst_n,

  // fill
  input  logic                     fill_write,
  input  logic [7:0]               fill_address,
  input  logic [1:0]               fill_bank,
  input  logic [1:0]               fill_zone,
  input  logic                     fill_last,
  input  logic [16*LANES-1:0]      fill_data,

  // configuration shadow
  input  logic [LANES-1:0]         shadow_lane_enable,
  output logic [7:0][1:0]          search_zone,

  // data banks
  output logic [3:0]               data_chip_enable,
  output logic [3:0]               data_write_enable,
  output logic [3:0][7:0]          data_address,
  output logic [127:0]             data_write_data,
  input  logic [3:0][127:0]        data_read_data,

  // survivor banks
  output logic [1:0]               surv_chip_enable,
  output logic [1:0]               surv_write_enable,
  output logic [1:0][7:0]          surv_address,
  output logic [127:0]             surv_write_data,
  input  logic [1:0][127:0]        surv_read_data,

  // lanes
  input  logic [16*LANES-1:0]      decisions,
  output logic [16*LANES-1:0]      search_word,
  output logic [16*LANES-1:0]      trace_word,
  output logic [16*LANES-1:0]      trace_decisions,
  output logic [LANES-1:0]         table_load,
  output logic [LANES-1:0]         acs_first,
  output logic [LANES-1:0]         tbu_first,
  output logic [LANES-1:0]         tbu_lane_enable,

  // clock gate enables
  output logic [LANES-1:0]         search_clock_enable,
  output logic [LANES-1:0]         trace_clock_enable,
  output logic                     search_read_clock_enable,
  output logic                     trace_out_clock_enable,

  // east output
  output logic                     shaped_valid,
  output logic                     group_emitted
);

  localparam int WORD_BITS = 16 * LANES;

  // --------------------------------------------------------------------------
  // Search read: steps 255 down to 0
  // --------------------------------------------------------------------------

  logic       search_active_q;
  logic [7:0] search_address_q;
  logic [1:0] search_bank_q;
  logic       search_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_active_q <= 1'b0;
    end else if (fill_last) begin
      search_active_q <= 1'b1;
    end else if (search_address_q == 8'd0) begin
      search_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_last) begin
      search_address_q <= 8'd255;
      search_bank_q    <= fill_bank;
    end else if (search_active_q) begin
      search_address_q <= search_address_q - 8'd1;
    end
  end

  assign search_start = search_active_q & (search_address_q == 8'd255);

  // The zone selects all 64 bits of the cost table, so it is held in one
  // copy per table byte to keep each select under 16 loads.
  logic [7:0][1:0] search_zone_q_copy;

  for (genvar c = 0; c < 8; c++) begin : g_zone
    (* keep *)
    always_ff @(posedge clk) begin
      if (fill_last) begin
        search_zone_q_copy[c] <= fill_zone;
      end
    end
  end

  assign search_zone = search_zone_q_copy;

  // --------------------------------------------------------------------------
  // Search pipeline: read data, branch costs, add-compare-select
  // --------------------------------------------------------------------------

  logic       search_data_valid_q;
  logic [1:0] search_data_bank_q;
  logic       table_load_q;
  logic       bmu_active_q;
  logic       bmu_first_q;
  logic       acs_active_q;
  logic       acs_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_data_valid_q <= 1'b0;
      table_load_q        <= 1'b0;
      bmu_active_q        <= 1'b0;
      bmu_first_q         <= 1'b0;
      acs_active_q        <= 1'b0;
      acs_first_q         <= 1'b0;
    end else begin
      search_data_valid_q <= search_active_q;
      table_load_q        <= search_start;
      bmu_active_q        <= search_data_valid_q;
      bmu_first_q         <= table_load_q;
      acs_active_q        <= bmu_active_q;
      acs_first_q         <= bmu_first_q;
    end
  end

  always_ff @(posedge clk) begin
    search_data_bank_q <= search_bank_q;
  end

  // --------------------------------------------------------------------------
  // Survivor write: decisions of steps 255 down to 0
  // --------------------------------------------------------------------------

  logic       surv_write_q;
  logic [7:0] surv_write_address_q;
  logic [1:0] surv_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surv_write_q <= 1'b0;
    end else begin
      surv_write_q <= acs_active_q;
    end
  end

  always_ff @(posedge clk) begin
    if (acs_first_q) begin
      surv_write_address_q <= 8'd255;
      surv_bank_q          <= search_bank_q;
    end else if (surv_write_q) begin
      surv_write_address_q <= surv_write_address_q - 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Traceback read: steps 0 to 255
  // --------------------------------------------------------------------------

  logic       trace_start;
  logic       trace_active_q;
  logic [7:0] trace_address_q;
  logic [1:0] trace_bank_q;

  assign trace_start = surv_write_q & (surv_write_address_q == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_active_q <= 1'b0;
    end else if (trace_start) begin
      trace_active_q <= 1'b1;
    end else if (trace_address_q == 8'd255) begin
      trace_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_start) begin
      trace_address_q <= 8'd0;
      trace_bank_q    <= surv_bank_q;
    end else if (trace_active_q) begin
      trace_address_q <= trace_address_q + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Traceback pipeline: decisions, code bits, shaped word
  // --------------------------------------------------------------------------

  logic       trace_data_valid_q;
  logic [1:0] trace_data_bank_q;
  logic       tbu_first_q;
  logic       trace_word_valid_q;
  logic       trace_word_first_q;
  logic       group_emitted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_data_valid_q <= 1'b0;
      tbu_first_q        <= 1'b0;
      trace_word_valid_q <= 1'b0;
      trace_word_first_q <= 1'b0;
      group_emitted_q    <= 1'b0;
    end else begin
      trace_data_valid_q <= trace_active_q;
      tbu_first_q        <= trace_active_q & (trace_address_q == 8'd0);
      trace_word_valid_q <= trace_data_valid_q;
      trace_word_first_q <= tbu_first_q;
      group_emitted_q    <= trace_word_first_q;
    end
  end

  always_ff @(posedge clk) begin
    trace_data_bank_q <= trace_bank_q;
  end

  assign shaped_valid  = trace_word_valid_q;
  assign group_emitted = group_emitted_q;

  // --------------------------------------------------------------------------
  // Lane enables of the groups in flight
  // --------------------------------------------------------------------------

  // The search takes the shadow's lane enables with its cost table, and each
  // later stage takes them from the one before as its own group arrives,
  // because the search of one group overlaps the traceback of the last.
  logic [LANES-1:0] bmu_lane_enable_q;
  logic [LANES-1:0] acs_lane_enable_q;
  logic [LANES-1:0] surv_lane_enable_q;
  logic [LANES-1:0] trace_lane_enable_q;
  logic [LANES-1:0] mask_lane_enable_q;

  always_ff @(posedge clk) begin
    if (table_load_q) begin
      bmu_lane_enable_q <= shadow_lane_enable;
    end
    if (bmu_first_q) begin
      acs_lane_enable_q <= bmu_lane_enable_q;
    end
    if (acs_first_q) begin
      surv_lane_enable_q <= acs_lane_enable_q;
    end
    if (trace_start) begin
      trace_lane_enable_q <= surv_lane_enable_q;
    end
    if (tbu_first_q) begin
      mask_lane_enable_q <= trace_lane_enable_q;
    end
  end

  assign tbu_lane_enable = mask_lane_enable_q;

  // --------------------------------------------------------------------------
  // Per-lane control copies
  // --------------------------------------------------------------------------

  // One copy per lane, kept apart in synthesis, so that each lane's table
  // load and start pulses come from a register placed beside that lane.
  logic [LANES-1:0] table_load_q_copy;
  logic [LANES-1:0] acs_first_q_copy;
  logic [LANES-1:0] tbu_first_q_copy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_load_q_copy[l] <= 1'b0;
      end else begin
        table_load_q_copy[l] <= search_start;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acs_first_q_copy[l] <= 1'b0;
      end else begin
        acs_first_q_copy[l] <= bmu_first_q;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tbu_first_q_copy[l] <= 1'b0;
      end else begin
        tbu_first_q_copy[l] <= trace_active_q & (trace_address_q == 8'd0);
      end
    end

    // search gate: table load through the last decision of every enabled group
    assign search_clock_enable[l] = (table_load_q & shadow_lane_enable[l])
                                  | (bmu_active_q & bmu_lane_enable_q[l])
                                  | (acs_active_q & acs_lane_enable_q[l]);

    // traceback gate: the traced group's lane enable
    assign trace_clock_enable[l] = trace_data_valid_q
                                 & (tbu_first_q ? trace_lane_enable_q[l] : mask_lane_enable_q[l]);
  end

  assign table_load = table_load_q_copy;
  assign acs_first  = acs_first_q_copy;
  assign tbu_first  = tbu_first_q_copy;

  assign search_read_clock_enable = search_data_valid_q;
  assign trace_out_clock_enable   = trace_data_valid_q;

  // --------------------------------------------------------------------------
  // Data bank ports
  // --------------------------------------------------------------------------

  assign data_write_data = 128'(fill_data);

  for (genvar b = 0; b < 4; b++) begin : g_data
    logic fill_select;
    logic search_select;
    logic trace_select;

    assign fill_select   = fill_write & (fill_bank == 2'(b));
    assign search_select = search_active_q & (search_bank_q == 2'(b));
    assign trace_select  = trace_active_q & (trace_bank_q == 2'(b));

    assign data_chip_enable[b]  = fill_select | search_select | trace_select;
    assign data_write_enable[b] = fill_select;
    assign data_address[b]      = fill_select   ? fill_address
                                : search_select ? search_address_q
                                :                 trace_address_q;
  end

  // --------------------------------------------------------------------------
  // Survivor bank ports
  // --------------------------------------------------------------------------

  assign surv_write_data = 128'(decisions);

  for (genvar s = 0; s < 2; s++) begin : g_surv
    logic write_select;
    logic read_select;

    assign write_select = surv_write_q & (surv_bank_q[0] == 1'(s));
    assign read_select  = trace_active_q & (trace_bank_q[0] == 1'(s));

    assign surv_chip_enable[s]  = write_select | read_select;
    assign surv_write_enable[s] = write_select;
    assign surv_address[s]      = write_select ? surv_write_address_q : trace_address_q;
  end

  // --------------------------------------------------------------------------
  // Bank channel read registers
  // --------------------------------------------------------------------------

  logic [127:0]         search_read_word;
  logic [127:0]         trace_read_word;
  logic [127:0]         trace_read_decisions;
  logic [WORD_BITS-1:0] search_word_q;
  logic [WORD_BITS-1:0] trace_word_q;

  assign search_read_word     = data_read_data[search_data_bank_q];
  assign trace_read_word      = data_read_data[trace_data_bank_q];
  assign trace_read_decisions = surv_read_data[trace_data_bank_q[0]];

  // bits above the last lane are written zero and never read
  logic unused_read_bits;
  assign unused_read_bits = ^{search_read_word, trace_read_word, trace_read_decisions};

  always_ff @(posedge search_read_clk) begin
    search_word_q <= search_read_word[WORD_BITS-1:0];
  end

  always_ff @(posedge trace_out_clk) begin
    trace_word_q <= trace_read_word[WORD_BITS-1:0];
  end

  assign search_word     = search_word_q;
  assign trace_word      = trace_word_q;
  assign trace_decisions = trace_read_decisions[WORD_BITS-1:0];

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // A lane's search units take an edge only while its gate is enabled or the
  // core is in reset. The branch costs of one edge come from the table as it
  // stood at the edge before, so a table loaded at edge n feeds the ACS from
  // edge n + 2 on.
  logic [LANES-1:0] table_loaded_q;
  logic [LANES-1:0] costs_loaded_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_loaded_q <= '0;
      costs_loaded_q <= '0;
    end else begin
      table_loaded_q <= table_loaded_q | (search_clock_enable & table_load);
      costs_loaded_q <= (costs_loaded_q & ~search_clock_enable) | (table_loaded_q & search_clock_enable);
    end
  end

  // cost table loaded ahead of every ACS step
  for (genvar l = 0; l < LANES; l++) begin : g_table_check
    always_ff @(posedge clk) begin
      if (rst_n && search_clock_enable[l] && acs_active_q && acs_lane_enable_q[l]) begin
        assert (costs_loaded_q[l])
          else $error("lane %0d: ACS step on branch costs from a cost table not loaded since reset", l);
      end
    end
  end

  // A macro's clock is gated with its chip enable, so its read data is fresh
  // only in the cycle after a read of that macro and holds the last word read
  // otherwise.
  logic [3:0] data_read_q;
  logic [1:0] surv_read_q;

  always_ff @(posedge clk) begin
    data_read_q <= data_chip_enable & ~data_write_enable;
    surv_read_q <= surv_chip_enable & ~surv_write_enable;
  end

  // The traceback word register also loads on the two trailing edges of its
  // gate. Those words are never kept, because shp_sh_out loads zero for them,
  // so only loads with trace_data_valid_q are checked.
  for (genvar b = 0; b < 4; b++) begin : g_data_read_check
    always_ff @(posedge clk) begin
      if (rst_n && search_read_clock_enable && search_data_bank_q == 2'(b)) begin
        assert (data_read_q[b])
          else $error("data bank %0d: search word taken after a cycle without a read", b);
      end
      if (rst_n && trace_data_valid_q && trace_data_bank_q == 2'(b)) begin
        assert (data_read_q[b])
          else $error("data bank %0d: traceback word taken after a cycle without a read", b);
      end
    end
  end

  // decisions taken by any traceback unit
  for (genvar s = 0; s < 2; s++) begin : g_surv_read_check
    always_ff @(posedge clk) begin
      if (rst_n && |trace_clock_enable && trace_data_bank_q[0] == 1'(s)) begin
        assert (surv_read_q[s])
          else $error("survivor bank %0d: decisions taken after a cycle without a read", s);
      end
    end
  end
`endif

endmodule
