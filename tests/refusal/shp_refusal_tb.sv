// ----------------------------------------------------------------------------
// shp_refusal_tb.sv : AHB transfers refused under both resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module shp_refusal_tb #(
  parameter int LANES = 8
);

  // --------------------------------------------------------------------------
  // Sizes, register map and values
  // --------------------------------------------------------------------------

  localparam int USER_BITS    = 15 * LANES;
  localparam int CELL_BITS    = 16 * LANES;
  localparam int WAIT_LIMIT   = 64;
  localparam int SETTLE       = 16;

  localparam logic [11:0] ADDR_INFO   = 12'h008;
  localparam logic [11:0] ADDR_TARGET = 12'h028;

  localparam logic [31:0] VALUE_BEFORE = 32'h5A5A_C3C3;
  localparam logic [31:0] VALUE_WRITE  = 32'h1357_9BDF;
  localparam logic [31:0] VALUE_FINAL  = 32'h2468_ACE0;
  localparam logic [31:0] VALUE_RESET  = 32'h0000_0000;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  typedef enum int {
    RESPONSE_OKAY,
    RESPONSE_ERROR,
    RESPONSE_MALFORMED
  } response_t;

  typedef enum int {
    RULE_EITHER,
    RULE_REFUSE,
    RULE_LAND
  } rule_t;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  real core_period    = 1.0;
  real fab_period     = 2.5;
  real fab_phase      = 0.3;
  real time_limit_us  = 20.0;
  int  core_reset_min = 0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        fab_clk  = 1'b0;
  longint      fab_edge = -1;
  logic        ready_at_edge;
  logic        resp_at_edge;
  logic [31:0] rdata_at_edge;
  logic        fab_pin_at_edge;
  logic        core_pin_at_edge;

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

  // The ports are sampled 50 ps before each rising edge of fab_clk and the
  // edge number is set before the clock rises, so every process that wakes
  // on the edge reads what the slave saw at it.
  task automatic run_fab_clock();
    longint k;
    real    edge_time;
    k = 0;
    forever begin
      edge_time = fab_phase + real'(k) * fab_period;
      #(edge_time - 0.05 - $realtime);
      ready_at_edge    = hreadyout;
      resp_at_edge     = hresp;
      rdata_at_edge    = hrdata;
      fab_pin_at_edge  = fab_rst_n;
      core_pin_at_edge = core_rst_n;
      #(edge_time - $realtime);
      fab_edge = k;
      fab_clk  = 1'b1;
      #(edge_time + 0.5 * fab_period - $realtime);
      fab_clk = 1'b0;
      k = k + 1;
    end
  endtask

  function automatic real fab_edge_time(input longint k);
    return fab_phase + real'(k) * fab_period;
  endfunction

  initial begin
    void'($value$plusargs("core_ns=%f", core_period));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_min));
    void'($value$plusargs("time_limit_us=%f", time_limit_us));
    fab_period = 2.5 * core_period;
    fab_phase  = 0.3 * core_period;
    if (core_reset_min == 0) begin
      core_reset_min = (core_period < 0.95) ? 17 : 16;
    end
    fork
      run_core_clock();
      run_fab_clock();
      watchdog();
    join_none
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic                 core_rst_n = 1'b0;
  logic                 fab_rst_n  = 1'b0;
  logic                 wr_ready;
  logic                 usr_valid;
  logic                 usr_first;
  logic [USER_BITS-1:0] usr_data;
  logic                 shp_valid;
  logic [CELL_BITS-1:0] shp_data;
  logic                 hsel       = 1'b0;
  logic [11:0]          haddr      = '0;
  logic [1:0]           htrans     = HTRANS_IDLE;
  logic                 hwrite     = 1'b0;
  logic [2:0]           hsize      = 3'd2;
  logic                 hready;
  logic [31:0]          hwdata     = '0;
  logic                 hreadyout;
  logic                 hresp;
  logic [31:0]          hrdata;
  logic [7:0]           scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  shp_top #(
    .LANES (LANES)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .wr_valid   (1'b0),
    .wr_ready   (wr_ready),
    .wr_data    ({USER_BITS{1'b0}}),
    .wr_zone    (2'd0),
    .usr_valid  (usr_valid),
    .usr_first  (usr_first),
    .usr_data   (usr_data),
    .shp_valid  (shp_valid),
    .shp_data   (shp_data),
    .cor_valid  (1'b0),
    .cor_first  (1'b0),
    .cor_data   ({CELL_BITS{1'b0}}),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (3'd0),
    .hprot      (4'd3),
    .hmastlock  (1'b0),
    .hready     (hready),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .scan_mode  (1'b0)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int failures  = 0;
  int checks    = 0;
  int scenarios = 0;

  function automatic void check(input logic passed, input string name, input string detail);
    checks = checks + 1;
    if (!passed) begin
      failures = failures + 1;
      $display("BENCH FAIL %s: %s (%0.3f ns)", name, detail, $realtime);
    end
  endfunction

  function automatic void summary();
    $display("refusal: LANES %0d, core_clk %0.3f ns, fab_clk %0.4f ns, %0d scenarios, %0d checks, %0d failed, at %0.0f ns",
             LANES, core_period, fab_period, scenarios, checks, failures, $realtime);
  endfunction

  task automatic watchdog();
    #(time_limit_us * 1000.0);
    $display("BENCH FAIL watchdog: simulated time passed %0.1f us", time_limit_us);
    summary();
    $fatal(1, "watchdog");
  endtask

  // --------------------------------------------------------------------------
  // Reset drivers
  // --------------------------------------------------------------------------

  longint reference      = 0;
  logic   core_busy      = 1'b0;
  logic   fab_busy       = 1'b0;
  real    core_fall_time = 0.0;
  real    fab_fall_time  = 0.0;
  real    fab_rise_time  = 0.0;
  longint core_fall_edge = 0;
  string  label          = "power-up";

  function automatic longint local_edge(input longint k);
    return k - reference;
  endfunction

  function automatic void note_pin(input string event_name);
    $display("%s: %s, %0.3f ns after edge %0d and %0.3f ns before edge %0d", label, event_name,
             $realtime - fab_edge_time(fab_edge), local_edge(fab_edge),
             fab_edge_time(fab_edge + 1) - $realtime, local_edge(fab_edge + 1));
  endfunction

  task automatic pulse_fab(input real fall_time, input real rise_time);
    if (fall_time > $realtime) begin
      #(fall_time - $realtime);
    end
    fab_rst_n     = 1'b0;
    fab_fall_time = fall_time;
    if (fall_time > 0.0) begin
      note_pin("fab_rst_n falls");
    end else begin
      $display("%s: fab_rst_n low since time 0", label);
    end
    #(rise_time - $realtime);
    fab_rst_n     = 1'b1;
    fab_rise_time = $realtime;
    note_pin($sformatf("fab_rst_n rises after %0.3f ns", fab_rise_time - fab_fall_time));
    fab_busy = 1'b0;
  endtask

  // The release is placed on a falling edge of core_clk, so it never meets a
  // fab_clk edge, which would be a race for the ideal synchronizers of the
  // simulation. The pulse is then up to one core cycle longer than asked.
  task automatic pulse_core(input real fall_time, input int cycles);
    real rise_time;
    if (fall_time > $realtime) begin
      #(fall_time - $realtime);
    end
    core_rst_n     = 1'b0;
    core_fall_time = fall_time;
    core_fall_edge = local_edge(fab_edge);
    if (fall_time > 0.0) begin
      note_pin("core_rst_n falls");
    end else begin
      $display("%s: core_rst_n low since time 0", label);
    end
    rise_time = $ceil((fall_time + real'(cycles) * core_period) / core_period - 1.0e-6) * core_period;
    #(rise_time - $realtime);
    core_rst_n = 1'b1;
    note_pin($sformatf("core_rst_n rises after %0.3f ns (%0.2f core cycles)",
                       $realtime - core_fall_time, ($realtime - core_fall_time) / core_period));
    core_busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Bus master
  // --------------------------------------------------------------------------

  // Bus tasks start and end at a falling edge of fab_clk, where every input
  // changes. Idle cycles are checked while bus_checks is set.
  typedef struct {
    longint      address_edge;
    longint      end_edge;
    longint      error_edge;
    int          waits;
    response_t   response;
    string       fault;
    logic [31:0] data;
    logic        fab_pin;
    logic        core_pin;
  } transfer_t;

  logic  bus_checks  = 1'b0;
  int    idle_faults = 0;
  string idle_first  = "";

  function automatic void idle_fault(input string detail);
    if (idle_faults == 0) begin
      idle_first = detail;
      $display("BENCH FAIL idle bus: %s (%0.3f ns)", detail, $realtime);
    end
    idle_faults = idle_faults + 1;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge fab_clk);
      if (bus_checks && (ready_at_edge !== 1'b1 || resp_at_edge !== 1'b0)) begin
        idle_fault($sformatf("hreadyout %b and hresp %b at edge %0d with no data phase",
                             ready_at_edge, resp_at_edge, local_edge(fab_edge)));
      end
      @(negedge fab_clk);
    end
  endtask

  function automatic string response_name(input response_t response);
    case (response)
      RESPONSE_OKAY:  return "OKAY";
      RESPONSE_ERROR: return "ERROR";
      default:        return "malformed";
    endcase
  endfunction

  // String literals of unequal length are kept out of the ?: operator, which
  // pads the shorter one as a bit vector.
  function automatic string kind_name(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string states(input int waits);
    if (waits == 1) begin
      return "1 wait state";
    end
    return $sformatf("%0d wait states", waits);
  endfunction

  function automatic void set_fault(inout transfer_t result, input string detail);
    if (result.fault == "") begin
      result.fault = detail;
    end
  endfunction

  task automatic stalled(input string what, input logic [11:0] address, input longint from_edge);
    $display("BENCH FAIL %s, stalled bus: data phase at 0x%03h from edge %0d still waits after %0d cycles",
             what, address, from_edge, WAIT_LIMIT);
    failures = failures + 1;
    summary();
    $fatal(1, "stalled bus");
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic verbose, output transfer_t result);
    int   cycles;
    logic error_open;
    longint here;

    result.response   = RESPONSE_OKAY;
    result.fault      = "";
    result.waits      = 0;
    result.error_edge = -1;

    // Address phase, held until hready
    hsel   = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;
    hwdata = write ? data : 32'd0;
    cycles = 0;
    do begin
      @(posedge fab_clk);
      cycles = cycles + 1;
      if (cycles > WAIT_LIMIT) begin
        stalled(label, address, local_edge(fab_edge) - longint'(cycles) + 1);
      end
    end while (ready_at_edge !== 1'b1);
    result.address_edge = local_edge(fab_edge);
    result.fab_pin      = fab_pin_at_edge;
    result.core_pin     = core_pin_at_edge;
    if (verbose) begin
      $display("%s: edge %0d address phase, %s of 0x%03h, fab_rst_n %b, core_rst_n %b", label,
               result.address_edge, kind_name(write), address,
               fab_pin_at_edge, core_pin_at_edge);
    end
    @(negedge fab_clk);
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;

    // Data phase, one line for each edge
    error_open = 1'b0;
    cycles     = 0;
    forever begin
      @(posedge fab_clk);
      cycles = cycles + 1;
      here   = local_edge(fab_edge);
      if (verbose) begin
        $display("%s: edge %0d data phase, hreadyout %b hresp %b, fab_rst_n %b, core_rst_n %b", label,
                 here, ready_at_edge, resp_at_edge, fab_pin_at_edge, core_pin_at_edge);
      end
      if (ready_at_edge === 1'b1 && resp_at_edge === 1'b0) begin
        if (error_open) begin
          set_fault(result, $sformatf("single-cycle error, hresp 0 at the completing edge %0d after hreadyout 0 and hresp 1",
                                      here));
        end
        break;
      end else if (ready_at_edge === 1'b1 && resp_at_edge === 1'b1) begin
        if (!error_open) begin
          set_fault(result, $sformatf("hreadyout 1 and hresp 1 at edge %0d without a first cycle of hreadyout 0 and hresp 1",
                                      here));
        end
        result.response = RESPONSE_ERROR;
        break;
      end else if (ready_at_edge === 1'b0 && resp_at_edge === 1'b1) begin
        if (error_open) begin
          set_fault(result, $sformatf("hreadyout 0 and hresp 1 again at edge %0d", here));
        end else begin
          result.error_edge = here;
        end
        error_open = 1'b1;
      end else if (ready_at_edge === 1'b0 && resp_at_edge === 1'b0) begin
        if (error_open) begin
          set_fault(result, $sformatf("hresp back to 0 with hreadyout 0 at edge %0d after a first ERROR cycle",
                                      here));
        end else begin
          result.waits = result.waits + 1;
        end
      end else begin
        set_fault(result, $sformatf("hreadyout %b and hresp %b at edge %0d", ready_at_edge, resp_at_edge, here));
        if (ready_at_edge === 1'b1) begin
          break;
        end
      end
      if (cycles > WAIT_LIMIT) begin
        stalled(label, address, result.address_edge);
      end
    end
    result.end_edge = here;
    result.data     = rdata_at_edge;
    if (result.fault != "") begin
      result.response = RESPONSE_MALFORMED;
    end
    @(negedge fab_clk);
    hwdata = 32'd0;
  endtask

  // With both domains out of reset, no wait state and OKAY
  task automatic write_checked(input string name, input logic [11:0] address, input logic [31:0] data);
    transfer_t result;
    transfer(1'b1, address, data, 1'b0, result);
    check(result.waits == 0 && result.response == RESPONSE_OKAY, name,
          $sformatf("write of 0x%03h had %s and ended %s %s", address, states(result.waits),
                    response_name(result.response), result.fault));
    transfer(1'b0, address, 32'd0, 1'b0, result);
    check(result.waits == 0 && result.response == RESPONSE_OKAY, name,
          $sformatf("read of 0x%03h had %s and ended %s %s", address, states(result.waits),
                    response_name(result.response), result.fault));
    check(result.data === data, name,
          $sformatf("0x%03h reads 0x%08h, written 0x%08h", address, result.data, data));
  endtask

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

  // Both resets are low from time 0. core_rst_n is released first, and
  // fab_rst_n 1.0 ns before edge 12. The bus is not checked until fab_rst_n
  // rises, because hresp can be 1 from the power-up state.
  task automatic power_up();
    transfer_t result;

    label     = "power-up";
    core_busy = 1'b1;
    fab_busy  = 1'b1;
    fork
      pulse_core(0.0, core_reset_min + 4);
      pulse_fab(0.0, fab_edge_time(12) - 1.0);
    join_none
    @(negedge fab_clk);
    while (fab_busy || core_busy) begin
      idle(1);
    end
    check(fab_rise_time - core_fall_time >= 16.0, "power-up rule",
          $sformatf("fab_rst_n rose %0.3f ns after core_rst_n fell", fab_rise_time - core_fall_time));
    bus_checks = 1'b1;
    idle(SETTLE);

    transfer(1'b0, ADDR_INFO, 32'd0, 1'b0, result);
    check(result.data === 32'(LANES) && result.waits == 0 && result.response == RESPONSE_OKAY,
          "power-up, INFO",
          $sformatf("INFO reads 0x%08h with %s and %s, expected %0d", result.data,
                    states(result.waits), response_name(result.response), LANES));
    write_checked("power-up, write back", ADDR_TARGET, VALUE_BEFORE);
    $display("power-up: INFO reads %0d, 0x%03h written and read back", result.data, ADDR_TARGET);
    check(idle_faults == 0, "power-up, idle bus", $sformatf("%0d idle cycles failed, first: %s", idle_faults, idle_first));
  endtask

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------

  // Edges are numbered from a reference edge 0 at which both domains are out
  // of reset and the bus is idle. fab_rst_n falls 1.0 ns before edge 16 and
  // rises 1.0 ns before edge 16 + fab_cycles. core_rst_n, when pulsed, falls
  // core_delay ns after fab_rst_n.
  task automatic scenario(input string name, input rule_t rule, input logic core_pulse,
                          input real core_delay, input int core_cycles, input int fab_cycles,
                          input int address_edge, input logic write,
                          input int core_fall_after);
    transfer_t result;
    transfer_t readback;
    real       fab_fall;
    logic      effect;
    logic      refused;
    logic      passed;
    string     verdict;
    int        failures_before;

    failures_before = failures;
    scenarios       = scenarios + 1;
    idle_faults     = 0;
    idle_first      = "";
    label           = name;

    write_checked({name, ", setup"}, ADDR_TARGET, VALUE_BEFORE);
    idle(2);

    // Reference edge and reset pulses
    reference = fab_edge;
    fab_fall  = fab_edge_time(reference + 16) - 1.0;
    fab_busy  = 1'b1;
    core_busy = core_pulse;
    fork
      pulse_fab(fab_fall, fab_edge_time(reference + 16 + longint'(fab_cycles)) - 1.0);
    join_none
    if (core_pulse) begin
      fork
        pulse_core(fab_fall + core_delay, core_cycles);
      join_none
    end

    // Address phase after edge address_edge - 1
    idle(address_edge - 1);
    transfer(write, ADDR_TARGET, VALUE_WRITE, 1'b1, result);
    while (fab_busy || core_busy) begin
      idle(1);
    end
    idle(SETTLE);

    transfer(1'b0, ADDR_TARGET, 32'd0, 1'b0, readback);
    check(readback.waits == 0 && readback.response == RESPONSE_OKAY, {name, ", read-back"},
          $sformatf("read of 0x%03h after the resets had %s and ended %s %s", ADDR_TARGET,
                    states(readback.waits), response_name(readback.response), readback.fault));

    // Schedule of the bench itself
    check(result.address_edge == longint'(address_edge) && result.fab_pin === 1'b0, {name, ", schedule"},
          $sformatf("address phase at edge %0d with fab_rst_n %b, planned at edge %0d with fab_rst_n 0",
                    result.address_edge, result.fab_pin, address_edge));
    if (core_pulse && core_fall_after >= 0) begin
      check(core_fall_edge == longint'(core_fall_after), {name, ", schedule"},
            $sformatf("core_rst_n fell after edge %0d, planned after edge %0d", core_fall_edge, core_fall_after));
    end
    if (core_pulse && core_fall_after < 0) begin
      check(result.core_pin === 1'b0, {name, ", schedule"},
            $sformatf("core_rst_n is %b at the address edge %0d", result.core_pin, result.address_edge));
    end

    // Response and effect
    check(result.response != RESPONSE_MALFORMED, {name, ", response"}, result.fault);
    refused = (result.response == RESPONSE_ERROR);
    effect  = write && (readback.data === VALUE_WRITE);
    case (rule)
      RULE_EITHER: begin
        check(!(result.response == RESPONSE_OKAY && !effect), {name, ", no OKAY without effect"},
              $sformatf("write of 0x%03h ended OKAY at edge %0d, 0x%03h reads 0x%08h after the resets, written 0x%08h",
                        ADDR_TARGET, result.end_edge, ADDR_TARGET, readback.data, VALUE_WRITE));
        check(!(refused && readback.data !== VALUE_RESET), {name, ", refusal has no effect"},
              $sformatf("write of 0x%03h refused at edge %0d, 0x%03h reads 0x%08h after the resets, reset value 0x%08h",
                        ADDR_TARGET, result.end_edge, ADDR_TARGET, readback.data, VALUE_RESET));
      end
      RULE_REFUSE: begin
        check(refused, {name, ", refused"},
              $sformatf("%s of 0x%03h under both resets ended %s at edge %0d after %s",
                        kind_name(write), ADDR_TARGET, response_name(result.response),
                        result.end_edge, states(result.waits)));
        check(readback.data === VALUE_RESET, {name, ", no effect"},
              $sformatf("0x%03h reads 0x%08h after the resets, reset value 0x%08h",
                        ADDR_TARGET, readback.data, VALUE_RESET));
      end
      default: begin
        check(result.response == RESPONSE_OKAY && result.waits > 0, {name, ", write waits"},
              $sformatf("write of 0x%03h ended %s at edge %0d after %s",
                        ADDR_TARGET, response_name(result.response), result.end_edge, states(result.waits)));
        check(result.end_edge >= longint'(18 + fab_cycles), {name, ", write waits"},
              $sformatf("write ended at edge %0d, the register file leaves reset at edge %0d at the earliest",
                        result.end_edge, 18 + fab_cycles));
        check(effect, {name, ", write lands"},
              $sformatf("0x%03h reads 0x%08h after the reset, written 0x%08h",
                        ADDR_TARGET, readback.data, VALUE_WRITE));
      end
    endcase
    check(idle_faults == 0, {name, ", idle bus"},
          $sformatf("%0d idle cycles failed, first: %s", idle_faults, idle_first));

    passed = (failures == failures_before);
    if (result.response == RESPONSE_ERROR) begin
      verdict = $sformatf("ERROR at edges %0d and %0d", result.error_edge, result.end_edge);
    end else if (result.response == RESPONSE_OKAY) begin
      verdict = $sformatf("OKAY at edge %0d", result.end_edge);
    end else begin
      verdict = $sformatf("malformed, ended at edge %0d", result.end_edge);
    end
    $display("%s: address edge %0d, %s, %s, 0x%03h reads 0x%08h after the resets: %s",
             name, result.address_edge, states(result.waits), verdict, ADDR_TARGET, readback.data,
             passed ? "pass" : "FAIL");
    label = "between cases";
    idle(2);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int core_long;

    @(negedge fab_clk);
    $display("refusal: LANES %0d, core_clk %0.3f ns, fab_clk %0.4f ns, core reset %0d cycles",
             LANES, core_period, fab_period, core_reset_min);
    power_up();
    core_long = (core_reset_min > 17) ? core_reset_min : 17;

    // Fabric reset first, core reset 13.6 ns later
    scenario("case 1, core 13.6 ns after fabric", RULE_EITHER, 1'b1, 13.6, core_long, 10, 16, 1'b1, 21);
    scenario("case 1, fabric reset alone", RULE_LAND, 1'b0, 0.0, 0, 10, 16, 1'b1, -1);

    // Both resets fall together 1.0 ns before the address edge
    scenario("case 2, fabric 4 cycles", RULE_EITHER, 1'b1, 0.0, core_reset_min, 4, 16, 1'b1, -1);
    scenario("case 2, fabric 10 cycles", RULE_EITHER, 1'b1, 0.0, core_reset_min, 10, 16, 1'b1, -1);

    // Both resets low well before the address edge
    scenario("case 3, write at edge 20", RULE_REFUSE, 1'b1, 0.0, 48, 16, 20, 1'b1, -1);
    scenario("case 3, write at edge 24", RULE_REFUSE, 1'b1, 0.0, 48, 16, 24, 1'b1, -1);
    scenario("case 3, write at edge 28", RULE_REFUSE, 1'b1, 0.0, 48, 16, 28, 1'b1, -1);
    scenario("case 3, read at edge 22", RULE_REFUSE, 1'b1, 0.0, 48, 16, 22, 1'b0, -1);

    label = "final";
    idle_faults = 0;
    write_checked("final write back", ADDR_TARGET, VALUE_FINAL);
    check(idle_faults == 0, "final, idle bus", $sformatf("%0d idle cycles failed, first: %s", idle_faults, idle_first));

    summary();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d of %0d checks failed", failures, checks);
      $fatal(1, "%0d checks failed", failures);
    end
  end

endmodule
