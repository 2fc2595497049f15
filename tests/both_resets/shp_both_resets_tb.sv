// ----------------------------------------------------------------------------
// shp_both_resets_tb.sv : AHB transfers under one and both resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module shp_both_resets_tb;

  // --------------------------------------------------------------------------
  // Sizes, register map and values
  // --------------------------------------------------------------------------

  // The design stands at its default lane count, since the flattened copies
  // that the sign-off command simulates take no parameter.
  localparam int LANES      = 8;
  localparam int USER_BITS  = 15 * LANES;
  localparam int CELL_BITS  = 16 * LANES;
  localparam int WAIT_LIMIT = 64;

  localparam logic [11:0] ADDR_LANE_EN = 12'h004;
  localparam logic [11:0] ADDR_INFO    = 12'h008;
  localparam logic [11:0] ADDR_COST    = 12'h02C;

  localparam logic [31:0] LANES_RESET  = 32'((64'd1 << LANES) - 1);
  localparam logic [31:0] LANES_KNOWN  = 32'h0000_00A5 & LANES_RESET;
  localparam logic [31:0] LANES_THIRD  = 32'h0000_005A & LANES_RESET;
  localparam logic [31:0] COST_FIRST   = 32'h1357_9BDF;
  localparam logic [31:0] COST_SECOND  = 32'h2468_ACE0;
  localparam logic [31:0] COST_THIRD   = 32'hC3C3_5A5A;

  localparam logic [1:0]  HTRANS_IDLE   = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real  core_period    = 1.0;
  real  fab_period     = 2.5;
  real  fab_phase      = 0.3;
  real  time_limit     = 20000.0;
  int   core_reset_min = 16;
  logic core_clk       = 1'b0;
  logic fab_clk        = 1'b0;

  // Edges are placed at absolute times, so the rounding of each half period
  // to a picosecond never adds up. fab_clk rises 0.3 or 0.8 core periods
  // after a falling edge of core_clk, away from every core edge.
  task automatic run_core_clock();
    longint k;
    k = 1;
    forever begin
      #((real'(k) - 0.5) * core_period - $realtime);
      core_clk = 1'b1;
      #(real'(k) * core_period - $realtime);
      core_clk = 1'b0;
      k = k + 1;
    end
  endtask

  task automatic run_fab_clock();
    longint k;
    k = 0;
    forever begin
      #(fab_phase + real'(k) * fab_period - $realtime);
      fab_clk = 1'b1;
      #(fab_phase + (real'(k) + 0.5) * fab_period - $realtime);
      fab_clk = 1'b0;
      k = k + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    fab_period     = 2.5 * core_period;
    fab_phase      = 0.3 * core_period;
    core_reset_min = (core_period < 0.95) ? 17 : 16;
    fork
      run_core_clock();
      run_fab_clock();
    join_none
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic                 core_rst_n = 1'b0;
  logic                 fab_rst_n  = 1'b0;
  logic                 wr_valid   = 1'b0;
  logic                 wr_ready;
  logic [USER_BITS-1:0] wr_data    = '0;
  logic [1:0]           wr_zone    = '0;
  logic                 usr_valid;
  logic                 usr_first;
  logic [USER_BITS-1:0] usr_data;
  logic                 shp_valid;
  logic [CELL_BITS-1:0] shp_data;
  logic                 cor_valid  = 1'b0;
  logic                 cor_first  = 1'b0;
  logic [CELL_BITS-1:0] cor_data   = '0;
  logic                 hsel       = 1'b0;
  logic [11:0]          haddr      = '0;
  logic [1:0]           htrans     = HTRANS_IDLE;
  logic                 hwrite     = 1'b0;
  logic [2:0]           hsize      = 3'd2;
  logic [2:0]           hburst     = '0;
  logic [3:0]           hprot      = 4'd3;
  logic                 hmastlock  = 1'b0;
  logic                 hready;
  logic [31:0]          hwdata     = '0;
  logic                 hreadyout;
  logic                 hresp;
  logic [31:0]          hrdata;
  logic [7:0]           scan_in    = '0;
  logic [7:0]           scan_out;
  logic                 scan_en    = 1'b0;
  logic                 scan_mode  = 1'b0;

  // single slave on the bus
  assign hready = hreadyout;

  shp_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_data    (wr_data),
    .wr_zone    (wr_zone),
    .usr_valid  (usr_valid),
    .usr_first  (usr_first),
    .usr_data   (usr_data),
    .shp_valid  (shp_valid),
    .shp_data   (shp_data),
    .cor_valid  (cor_valid),
    .cor_first  (cor_first),
    .cor_data   (cor_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hready     (hready),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  localparam int PRINT_LIMIT = 40;

  int failures = 0;
  int checks   = 0;

  function automatic void check(input logic passed, input string name, input string detail);
    checks = checks + 1;
    if (!passed) begin
      failures = failures + 1;
      if (failures <= PRINT_LIMIT) begin
        $display("BENCH FAIL %s: %s (%0.3f ns)", name, detail, $realtime);
      end
    end
  endfunction

  initial begin
    #(time_limit);
    $display("BENCH FAIL watchdog: simulated time passed %0.0f ns", time_limit);
    $fatal(1, "watchdog");
  end

  // --------------------------------------------------------------------------
  // Both resets as the slave sees them
  // --------------------------------------------------------------------------

  // Cycle k runs from rising edge k to edge k + 1. The slave sees both resets
  // in it when fab_rst_n was low at edge k and its copy of core_rst_n is
  // asserted. That copy is the pin at edge k - 1, or at edge k - 2 when the
  // synchronizer resolves late, so the cycle is marked sure when both samples
  // are low and possible when one is. The copy is unknown before the pin has
  // been sampled twice.
  localparam int CYCLE_LIMIT = 16384;

  longint fab_edge          = 0;
  longint first_sure        = -1;
  logic   core_low_previous = 1'b0;
  logic   core_low_earlier  = 1'b0;
  bit     both_sure     [CYCLE_LIMIT];
  bit     both_possible [CYCLE_LIMIT];

  function automatic logic sure_at(input longint cycle);
    return (cycle >= 0 && cycle < CYCLE_LIMIT) ? both_sure[cycle] : 1'b0;
  endfunction

  function automatic logic possible_at(input longint cycle);
    return (cycle >= 0 && cycle < CYCLE_LIMIT) ? both_possible[cycle] : 1'b1;
  endfunction

  // Outside data phases hreadyout must be 1 and hresp 0. A random power-up
  // state can hold hresp at 1 for two cycles after the slave first sees both
  // resets, so the first cycles are left unchecked.
  logic in_data_phase = 1'b0;
  logic sampled_hreadyout;
  logic sampled_hresp;

  always @(negedge fab_clk) begin
    sampled_hreadyout = hreadyout;
    sampled_hresp     = hresp;
  end

  always @(posedge fab_clk) begin
    logic sure;
    logic possible;

    if (fab_edge > 0 && !in_data_phase && first_sure >= 0 && fab_edge >= first_sure + 2) begin
      check(sampled_hreadyout === 1'b1, "idle hreadyout",
            $sformatf("hreadyout is %b in cycle %0d without a data phase", sampled_hreadyout, fab_edge));
      check(sampled_hresp === 1'b0, "idle hresp",
            $sformatf("hresp is %b in cycle %0d without a data phase", sampled_hresp, fab_edge));
    end

    fab_edge = fab_edge + 1;
    sure     = !fab_rst_n && fab_edge >= 3 && core_low_previous && core_low_earlier;
    possible = !fab_rst_n && (fab_edge < 3 || core_low_previous || core_low_earlier);
    if (fab_edge < CYCLE_LIMIT) begin
      both_sure[fab_edge]     = sure;
      both_possible[fab_edge] = possible;
    end
    if (sure && first_sure < 0) begin
      first_sure = fab_edge;
    end
    core_low_earlier  = core_low_previous;
    core_low_previous = !core_rst_n;
  end

  // --------------------------------------------------------------------------
  // Reset drivers
  // --------------------------------------------------------------------------

  int   core_start     = 1;
  int   core_cycles    = 0;
  int   core_fall_edge = 0;
  int   core_rise_edge = 0;
  int   fab_start      = 0;
  int   fab_cycles     = 0;
  logic core_busy      = 1'b0;
  logic core_edge_busy = 1'b0;
  logic fab_busy       = 1'b0;
  real  core_fall_time = 0.0;
  real  fab_rise_time  = 0.0;

  // Each pulse is counted from the falling edge of fab_clk at which its busy
  // flag is set. core_rst_n changes at falling edges of core_clk and is
  // already low at power-up.
  always @(posedge core_busy) begin
    if (core_rst_n) begin
      repeat (core_start) @(negedge core_clk);
      core_rst_n     = 1'b0;
      core_fall_time = $realtime;
    end
    repeat (core_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_busy  = 1'b0;
  end

  // Core pulse placed by fab_clk edges, numbered from 0 after the start. The
  // pin changes at the first falling edge of core_clk after a falling edge of
  // fab_clk, so edge core_fall_edge is the first to sample it low and edge
  // core_rise_edge the first to sample it high again.
  always @(posedge core_edge_busy) begin
    repeat (core_fall_edge) @(negedge fab_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (core_rise_edge - core_fall_edge) @(negedge fab_clk);
    @(negedge core_clk);
    core_rst_n     = 1'b1;
    core_edge_busy = 1'b0;
  end

  always @(posedge fab_busy) begin
    repeat (fab_start) @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (fab_cycles) @(negedge fab_clk);
    fab_rst_n     = 1'b1;
    fab_rise_time = $realtime;
    fab_busy      = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Bus master
  // --------------------------------------------------------------------------

  // Every bus task starts and ends at a falling edge of fab_clk. Inputs are
  // driven there, and hreadyout, hresp and hrdata are read there for the
  // rising edge that follows.
  typedef struct {
    longint      address_edge;
    longint      end_edge;
    int          waits;
    logic        error;
    logic [31:0] data;
  } transfer_t;

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  // The response is the ERROR of AHB-Lite when hresp is 1 in the last two
  // cycles of the data phase and 0 before, and OKAY when it is 0 throughout.
  // In every cycle in which the slave is sure to see both resets hresp must
  // be 1, and a refusal must start in a cycle in which it may see them.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output transfer_t result);
    logic   ready [WAIT_LIMIT + 1];
    logic   resp  [WAIT_LIMIT + 1];
    int     cycles;
    logic   okay;
    logic   error_form;
    longint missed;
    logic   missed_value;
    string  readies;
    string  responses;

    hsel   = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;
    while (hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    result.address_edge = fab_edge + 1;
    @(negedge fab_clk);

    in_data_phase = 1'b1;
    hsel          = 1'b0;
    htrans        = HTRANS_IDLE;
    hwdata        = write ? data : 32'd0;
    cycles        = 0;
    forever begin
      ready[cycles] = hreadyout;
      resp[cycles]  = hresp;
      cycles        = cycles + 1;
      if (ready[cycles - 1] === 1'b1) begin
        break;
      end
      if (cycles > WAIT_LIMIT) begin
        $display("BENCH FAIL stalled bus: data phase at 0x%03h still waits after %0d cycles",
                 address, WAIT_LIMIT);
        $fatal(1, "stalled bus");
      end
      @(negedge fab_clk);
    end
    result.waits    = cycles - 1;
    result.end_edge = fab_edge + 1;
    result.data     = hrdata;
    result.error    = resp[cycles - 1] === 1'b1;
    @(negedge fab_clk);
    in_data_phase = 1'b0;

    okay       = 1'b1;
    error_form = cycles >= 2 && resp[cycles - 1] === 1'b1 && resp[cycles - 2] === 1'b1;
    missed     = -1;
    readies    = "";
    responses  = "";
    for (int i = 0; i < cycles; i++) begin
      readies   = $sformatf("%s%b", readies, ready[i]);
      responses = $sformatf("%s%b", responses, resp[i]);
      if (resp[i] !== 1'b0) begin
        okay = 1'b0;
      end
      if (i < cycles - 2 && resp[i] !== 1'b0) begin
        error_form = 1'b0;
      end
      if (missed < 0 && sure_at(result.address_edge + i) && resp[i] !== 1'b1) begin
        missed       = result.address_edge + i;
        missed_value = resp[i];
      end
    end

    check(okay || error_form, "error response",
          $sformatf("data phase at 0x%03h from edge %0d has hreadyout %s and hresp %s",
                    address, result.address_edge, readies, responses));
    check(missed < 0, "refusal",
          $sformatf("data phase at 0x%03h has hresp %b in cycle %0d, where the slave sees both resets",
                    address, missed_value, missed));
    if (error_form) begin
      check(possible_at(result.address_edge + cycles - 2), "refused outside both resets",
            $sformatf("data phase at 0x%03h is refused from cycle %0d, where the slave cannot see both resets",
                      address, result.address_edge + cycles - 2));
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, output transfer_t result);
    transfer(1'b1, address, data, result);
  endtask

  task automatic read_word(input logic [11:0] address, output transfer_t result);
    transfer(1'b0, address, 32'd0, result);
  endtask

  function automatic string outcome(input transfer_t result);
    string response;
    string waits;
    response = "OKAY";
    if (result.error) begin
      response = "ERROR";
    end
    waits = $sformatf("%0d wait states", result.waits);
    if (result.waits == 1) begin
      waits = "1 wait state";
    end
    return {response, " after ", waits};
  endfunction

  // Write and read back with the logic of both domains out of reset
  task automatic write_checked(input string name, input logic [11:0] address, input logic [31:0] data);
    transfer_t result;
    write_word(address, data, result);
    check(result.waits == 0 && !result.error, name,
          $sformatf("write of 0x%03h ended with %s", address, outcome(result)));
    read_word(address, result);
    check(result.waits == 0 && !result.error, name,
          $sformatf("read of 0x%03h ended with %s", address, outcome(result)));
    check(result.data === data, name,
          $sformatf("0x%03h reads 0x%08h, written 0x%08h", address, result.data, data));
  endtask

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    return (address == ADDR_LANE_EN) ? LANES_RESET : 32'd0;
  endfunction

  // A write that waited under a fabric reset of low_cycles edges, numbered
  // from start_edge, must end between edges low_cycles + 2 and + 4.
  task automatic check_landing(input string label, input transfer_t result,
                               input longint start_edge, input int low_cycles);
    longint end_edge;
    longint reset_end;
    end_edge  = result.end_edge - start_edge - 1;
    reset_end = longint'(low_cycles) + 2;
    check(result.waits > 0, {label, ", write waits"},
          $sformatf("a write presented at edge %0d completed at edge %0d with no wait state",
                    result.address_edge - start_edge - 1, end_edge));
    check(end_edge >= reset_end, {label, ", write waits"},
          $sformatf("a write completed at edge %0d, the register file leaves reset at edge %0d",
                    end_edge, reset_end));
    check(end_edge <= reset_end + 2, {label, ", write completes"},
          $sformatf("a write completed at edge %0d, later than edge %0d", end_edge, reset_end + 2));
  endtask

  // --------------------------------------------------------------------------
  // Fabric reset alone
  // --------------------------------------------------------------------------

  // Edge k counts from the first rising edge after the start, which is the
  // first to sample fab_rst_n low. The pin rises before edge low_cycles, so
  // the register file leaves reset at edge low_cycles + 2.
  task automatic fabric_reset(input string name, input int low_cycles, input int write_cycle);
    transfer_t result;
    transfer_t readback;
    longint    start_edge;
    string     label;

    label = $sformatf("fabric reset %s", name);
    write_checked({label, ", setup"}, ADDR_LANE_EN, LANES_KNOWN);
    write_checked({label, ", setup"}, ADDR_COST, COST_FIRST);

    start_edge = fab_edge;
    fab_start  = 0;
    fab_cycles = low_cycles;
    fab_busy   = 1'b1;
    idle(write_cycle);
    write_word(ADDR_COST, COST_SECOND, result);
    wait (!fab_busy);
    check_landing(label, result, start_edge, low_cycles);

    idle(1);
    read_word(ADDR_COST, readback);
    check(readback.data === COST_SECOND, {label, ", write lands"},
          $sformatf("0x%03h reads 0x%08h, written 0x%08h during the reset",
                    ADDR_COST, readback.data, COST_SECOND));
    read_word(ADDR_LANE_EN, readback);
    check(readback.data === LANES_RESET, {label, ", reset value"},
          $sformatf("LANE_EN reads 0x%08h, reset value 0x%08h", readback.data, LANES_RESET));
    $display("%s: write at edge %0d, %s, completed at edge %0d",
             label, result.address_edge - start_edge - 1, outcome(result),
             result.end_edge - start_edge - 1);
    idle(4);
  endtask

  // --------------------------------------------------------------------------
  // Both resets together
  // --------------------------------------------------------------------------

  // A transfer is placed inside the overlap when the slave is sure to see
  // both resets in its first data cycle. It must then be refused at once,
  // with one wait state.
  task automatic check_refused(input string label, input string kind, input transfer_t result,
                               input logic [11:0] address);
    check(sure_at(result.address_edge), {label, ", schedule"},
          $sformatf("the %s of 0x%03h at edge %0d does not start where the slave sees both resets",
                    kind, address, result.address_edge));
    check(result.error && result.waits == 1, {label, ", ", kind, " refused"},
          $sformatf("a %s of 0x%03h in both resets ended with %s", kind, address, outcome(result)));
  endtask

  task automatic both_resets(input string name,
                             input int core_delay, input int core_length,
                             input int fab_delay, input int fab_length,
                             input int bus_delay, input logic [11:0] address,
                             input logic [31:0] value, input logic read_too);
    transfer_t write_result;
    transfer_t read_result;
    transfer_t readback;
    string     label;
    string     read_text;

    label          = $sformatf("both resets %s", name);
    fab_rise_time  = 1.0e9;
    core_start     = core_delay;
    core_cycles    = core_length;
    fab_start      = fab_delay;
    fab_cycles     = fab_length;
    core_busy      = 1'b1;
    fab_busy       = 1'b1;
    idle(bus_delay);
    write_word(address, value, write_result);
    if (read_too) begin
      read_word(address, read_result);
    end
    wait (!core_busy && !fab_busy);

    check_refused(label, "write", write_result, address);
    if (read_too) begin
      check_refused(label, "read", read_result, address);
    end
    check(fab_rise_time - core_fall_time >= 16.0, {label, ", power-up rule"},
          $sformatf("fab_rst_n rose %0.3f ns after core_rst_n fell", fab_rise_time - core_fall_time));

    // both synchronizers and the fabric copy of the core reset
    idle(12);
    read_word(address, readback);
    check(readback.data === reset_value(address), {label, ", no effect"},
          $sformatf("0x%03h reads 0x%08h after both resets, reset value 0x%08h, written 0x%08h",
                    address, readback.data, reset_value(address), value));
    read_text = "";
    if (read_too) begin
      read_text = {", read ", outcome(read_result)};
    end
    $display("%s: write %s%s, 0x%03h reads 0x%08h after the resets",
             label, outcome(write_result), read_text, address, readback.data);
    idle(2);
  endtask

  // --------------------------------------------------------------------------
  // Windows at the entry and release of the core reset
  // --------------------------------------------------------------------------

  typedef enum {REFUSED, EITHER, LANDS} window_t;

  // fab_rst_n is low for low_cycles edges from the start, and core_rst_n from
  // edge core_fall to core_rise, both numbered as in the fabric reset alone.
  // The write is presented at write_cycle and waits at least to the last
  // cycle of the pin low. It must be refused when the slave is sure to see
  // both resets in one of those cycles, and land when it cannot see them in
  // any. Between the two either outcome is allowed.
  task automatic reset_window(input string name, input int low_cycles,
                              input int core_fall, input int core_rise,
                              input int write_cycle, input window_t expected);
    transfer_t result;
    transfer_t readback;
    longint    start_edge;
    window_t   schedule;
    string     label;

    label = $sformatf("window %s", name);
    write_checked({label, ", setup"}, ADDR_COST, COST_FIRST);

    start_edge     = fab_edge;
    core_fall_edge = core_fall;
    core_rise_edge = core_rise;
    fab_start      = 0;
    fab_cycles     = low_cycles;
    core_edge_busy = 1'b1;
    fab_busy       = 1'b1;
    idle(write_cycle);
    write_word(ADDR_COST, COST_THIRD, result);
    wait (!core_edge_busy && !fab_busy);

    schedule = LANDS;
    for (int k = write_cycle; k < low_cycles; k++) begin
      if (possible_at(start_edge + 1 + k) && schedule == LANDS) begin
        schedule = EITHER;
      end
      if (sure_at(start_edge + 1 + k)) begin
        schedule = REFUSED;
      end
    end
    check(schedule == expected, {label, ", schedule"},
          $sformatf("the write at edge %0d waits in a window of class %s, planned %s",
                    write_cycle, schedule.name(), expected.name()));
    if (!result.error) begin
      check_landing(label, result, start_edge, low_cycles);
    end

    idle(4);
    read_word(ADDR_COST, readback);
    if (result.error) begin
      check(readback.data === reset_value(ADDR_COST), {label, ", no effect"},
            $sformatf("0x%03h reads 0x%08h after a refused write of 0x%08h",
                      ADDR_COST, readback.data, COST_THIRD));
    end else begin
      check(readback.data === COST_THIRD, {label, ", write lands"},
            $sformatf("0x%03h reads 0x%08h after a write of 0x%08h ended with OKAY",
                      ADDR_COST, readback.data, COST_THIRD));
    end
    $display("%s: write at edge %0d, %s, 0x%03h reads 0x%08h after the resets",
             label, write_cycle, outcome(result), ADDR_COST, readback.data);
    idle(2);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    transfer_t result;

    @(negedge fab_clk);
    $display("both resets: core_clk %0.3f ns, fab_clk %0.4f ns, core reset %0d cycles",
             core_period, fab_period, core_reset_min);

    // power-up, a write presented inside the overlap
    both_resets("power-up", 1, 30, 0, 14, 8, ADDR_COST, COST_THIRD, 1'b1);

    read_word(ADDR_INFO, result);
    check(result.data === 32'(LANES), "power-up, INFO",
          $sformatf("INFO reads 0x%08h, expected %0d", result.data, LANES));
    write_checked("power-up, write back", ADDR_COST, COST_FIRST);
    write_checked("power-up, write back", ADDR_LANE_EN, LANES_KNOWN);

    // fabric reset alone, core out of reset
    fabric_reset("L6, edge 0", 6, 0);
    fabric_reset("L6, edge 2", 6, 2);
    fabric_reset("L10, edge 9", 10, 9);
    fabric_reset("L4, edge 3", 4, 3);

    // both resets, at several overlaps
    write_checked("both resets, setup", ADDR_COST, COST_FIRST);
    both_resets("fabric after core", 1, 80, 8, 12, 12, ADDR_COST, COST_THIRD, 1'b1);
    write_checked("both resets, setup", ADDR_LANE_EN, LANES_KNOWN);
    both_resets("core released first", 1, 40, 0, 26, 8, ADDR_LANE_EN, LANES_THIRD, 1'b1);
    write_checked("both resets, setup", ADDR_COST, COST_FIRST);
    both_resets("fabric before core", 16, 55, 0, 28, 11, ADDR_COST, COST_THIRD, 1'b1);
    write_checked("both resets, setup", ADDR_COST, COST_FIRST);
    both_resets("minimum lengths", 1, core_reset_min, 3, 5, 5, ADDR_COST, COST_THIRD, 1'b0);
    write_checked("both resets, setup", ADDR_COST, COST_FIRST);
    both_resets("write at fabric fall", 1, 60, 10, 12, 10, ADDR_COST, COST_THIRD, 1'b1);

    // core reset entering near the end of a fabric reset
    reset_window("entry, core at edge 3", 6, 3, 11, 0, REFUSED);
    reset_window("entry, core at edge 4", 6, 4, 12, 0, EITHER);
    reset_window("entry, core at edge 5", 6, 5, 13, 0, LANDS);

    // core reset released inside a fabric reset
    reset_window("release, write at edge 8", 14, 0, 8, 8, REFUSED);
    reset_window("release, write at edge 9", 14, 0, 8, 9, EITHER);
    reset_window("release, write at edge 10", 14, 0, 8, 10, LANDS);

    write_checked("after both resets, write back", ADDR_COST, COST_SECOND);

    if (failures == 0) begin
      $display("both resets: %0d checks, %0.1f ns", checks, $realtime);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d of %0d checks failed", failures, checks);
      $fatal(1, "%0d checks failed", failures);
    end
  end

endmodule
