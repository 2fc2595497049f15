// ----------------------------------------------------------------------------
// shp_grade_tb.sv : resets and configuration at independent clock periods
// ----------------------------------------------------------------------------

`timescale 1ns/1fs

module shp_grade_tb;

  import shp_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes, schedule and register map
  // --------------------------------------------------------------------------

  localparam int LANES        = 8;
  localparam int USER_BITS    = 15 * LANES;
  localparam int CELL_BITS    = 16 * LANES;
  localparam int LATENCY      = 520;
  localparam int READ_LATENCY = 4;
  localparam int TAKE_OFFSET  = 258;
  localparam int SLOTS        = 8;
  localparam int CANDIDATES   = 6;
  localparam int NO_GAP       = 511;

  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_LANE_EN   = 12'h004;
  localparam logic [11:0] ADDR_INFO      = 12'h008;
  localparam logic [11:0] ADDR_COST      = 12'h010;
  localparam logic [11:0] ADDR_GROUPS_IN = 12'h040;
  localparam logic [11:0] ADDR_ERRORS    = 12'h04C;

  localparam int COUNT_GROUPS_IN  = 0;
  localparam int COUNT_GROUPS_OUT = 1;
  localparam int COUNT_SEGMENTS   = 2;
  localparam int COUNT_ERRORS     = 3;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  real    core_ns            = 0.909;
  real    fab_ns             = 2.5;
  real    fab_phase_ns       = 0.3705;
  int     core_reset_cycles  = 17;
  int     fab_reset_cycles   = 4;
  int     config_fab_cycles  = 16;
  int     config_core_cycles = 16;
  int     status_fab_cycles  = 32;
  int     seed               = 1;
  longint watchdog_cycles    = 200000;
  logic   slow_sync          = 1'b0;
  real    config_bound       = 0.0;
  real    status_bound       = 0.0;
  real    ready_bound        = 0.0;

  function automatic void read_settings();
    void'($value$plusargs("core_ns=%f", core_ns));
    void'($value$plusargs("fab_ns=%f", fab_ns));
    void'($value$plusargs("fab_phase_ns=%f", fab_phase_ns));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fab_reset_cycles=%d", fab_reset_cycles));
    void'($value$plusargs("config_fab_cycles=%d", config_fab_cycles));
    void'($value$plusargs("config_core_cycles=%d", config_core_cycles));
    void'($value$plusargs("status_fab_cycles=%d", status_fab_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("slow_sync=%d", slow_sync));
    config_bound = real'(config_fab_cycles) * fab_ns + real'(config_core_cycles) * core_ns;
    status_bound = real'(status_fab_cycles) * fab_ns;
    // wr_ready is a register behind the shadow of ENABLE
    ready_bound  = config_bound + core_ns;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  // Every edge is placed at its absolute time, so that rounding never adds up
  // in the period. The fabric edges sit half a picosecond off the whole
  // picoseconds of the core edges, so no edge of one clock meets an edge of
  // the other at any pair of periods given in whole picoseconds.
  task automatic run_core_clock();
    longint k;
    k = 1;
    forever begin
      #(real'(k) * core_ns - $realtime);
      core_clk = 1'b1;
      #((real'(k) + 0.5) * core_ns - $realtime);
      core_clk = 1'b0;
      k = k + 1;
    end
  endtask

  task automatic run_fab_clock();
    longint k;
    k = 0;
    forever begin
      #(fab_phase_ns + real'(k) * fab_ns - $realtime);
      fab_clk = 1'b1;
      #(fab_phase_ns + (real'(k) + 0.5) * fab_ns - $realtime);
      fab_clk = 1'b0;
      k = k + 1;
    end
  endtask

  function automatic real next_core_edge();
    return $ceil($realtime / core_ns - 1.0e-6) * core_ns;
  endfunction

  // Fifth of the fabric period in which time t falls
  function automatic int fab_fifth(input real t);
    real offset;
    offset = (t - fab_phase_ns) / fab_ns;
    return int'($floor((offset - $floor(offset)) * 5.0)) % 5;
  endfunction

  function automatic real next_fab_edge();
    return fab_phase_ns + $ceil(($realtime - fab_phase_ns) / fab_ns - 1.0e-6) * fab_ns;
  endfunction

  // --------------------------------------------------------------------------
  // Design and bus master
  // --------------------------------------------------------------------------

  logic                 core_rst_n = 1'b0;
  logic                 fab_rst_n;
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
  logic                 hsel;
  logic [11:0]          haddr;
  logic [1:0]           htrans;
  logic                 hwrite;
  logic [2:0]           hsize;
  logic [2:0]           hburst;
  logic [3:0]           hprot;
  logic                 hmastlock;
  logic [31:0]          hwdata;
  logic                 hreadyout;
  logic                 hresp;
  logic [31:0]          hrdata;
  logic [7:0]           scan_out;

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
    .hready     (hreadyout),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .scan_mode  (1'b0)
  );

  int unsigned cpl_count;
  logic [11:0] cpl_addr;
  logic        cpl_write;
  logic [2:0]  cpl_size;
  logic [31:0] cpl_wdata;
  logic [31:0] cpl_rdata;
  logic        cpl_abandoned;
  longint      fab_cycle;

  shp_ahb_master u_ahb (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .cpl_count     (cpl_count),
    .cpl_addr      (cpl_addr),
    .cpl_write     (cpl_write),
    .cpl_size      (cpl_size),
    .cpl_wdata     (cpl_wdata),
    .cpl_rdata     (cpl_rdata),
    .cpl_abandoned (cpl_abandoned),
    .fab_cycle     (fab_cycle)
  );

  // --------------------------------------------------------------------------
  // Random numbers and verdict
  // --------------------------------------------------------------------------

  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;
  longint      cycle     = 0;
  logic        failed    = 1'b0;
  logic        verdict   = 1'b0;

  function automatic logic [63:0] random64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic void fail(input string reason);
    if (!failed) begin
      $display("GRADE FAIL %s (core cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    end
    failed  = 1'b1;
    verdict = 1'b1;
    $fatal(1, "grade test failed");
  endfunction

  // The bus master ends the run by itself on a protocol fault
  final begin
    if (!verdict) begin
      $display("GRADE FAIL the simulation ended without a verdict");
    end
  end

  // --------------------------------------------------------------------------
  // Register model and configuration history
  // --------------------------------------------------------------------------

  logic             reg_enable = 1'b0;
  logic [LANES-1:0] reg_lanes  = '1;
  logic [31:0]      reg_cost [8];

  // Each state of the master copy with the time that it took effect
  real              enable_time [$];
  logic             enable_value [$];
  real              config_time [$];
  logic [LANES-1:0] config_lanes [$];
  logic [255:0]     config_tables [$];
  real              last_write_time = 0.0;

  function automatic logic [255:0] reg_tables();
    logic [255:0] tables;
    for (int i = 0; i < 8; i++) begin
      tables[32*i +: 32] = reg_cost[i];
    end
    return tables;
  endfunction

  function automatic void enable_push(input real t, input logic value);
    enable_time.push_back(t);
    enable_value.push_back(value);
  endfunction

  function automatic void config_push(input real t);
    config_time.push_back(t);
    config_lanes.push_back(reg_lanes);
    config_tables.push_back(reg_tables());
  endfunction

  // ENABLE values that the port may show at time t
  function automatic logic [1:0] enable_allowed(input real t);
    logic [1:0] allowed;
    int         index;
    allowed = 2'b00;
    index   = 0;
    for (int i = 0; i < enable_time.size(); i++) begin
      if (enable_time[i] <= t - ready_bound) begin
        index = i;
      end
    end
    allowed[enable_value[index]] = 1'b1;
    for (int i = index + 1; i < enable_time.size(); i++) begin
      if (enable_time[i] <= t) begin
        allowed[enable_value[i]] = 1'b1;
      end
    end
    return allowed;
  endfunction

  initial begin
    for (int i = 0; i < 8; i++) begin
      reg_cost[i] = '0;
    end
    enable_push(-1.0e9, 1'b0);
    config_push(-1.0e9);
  end

  // --------------------------------------------------------------------------
  // Status counter model
  // --------------------------------------------------------------------------

  int unsigned count_value [4];
  real         count_time [4][$];
  int unsigned count_past [4][$];
  real         core_reset_begin [$];
  real         core_reset_end [$];
  real         fab_reset_begin [$];
  real         fab_reset_end [$];

  function automatic void count_set(input int which, input int unsigned value, input real t);
    if (count_past[which].size() != 0 && count_past[which][count_past[which].size() - 1] == value) begin
      return;
    end
    count_past[which].push_back(value);
    count_time[which].push_back(t);
    count_value[which] = value;
  endfunction

  // A read returns a copy at most status_bound old. A core reset stops the
  // copy, so a window that meets one reaches back to a copy taken before
  // it, and the copies read 0 after a fabric reset until the next capture.
  function automatic logic count_allowed(input int which, input int unsigned value, input real t);
    real low;
    real start;
    real stop;
    int  entries;
    low = t - status_bound;
    for (int i = 0; i < core_reset_begin.size(); i++) begin
      if (core_reset_end[i] >= low && core_reset_begin[i] <= t && core_reset_begin[i] - status_bound < low) begin
        low = core_reset_begin[i] - status_bound;
      end
    end
    for (int i = 0; i < fab_reset_begin.size(); i++) begin
      if (fab_reset_end[i] >= t - status_bound && value == 0) begin
        return 1'b1;
      end
    end
    entries = count_past[which].size();
    for (int i = 0; i < entries; i++) begin
      start = count_time[which][i];
      stop  = (i + 1 < entries) ? count_time[which][i + 1] : 1.0e18;
      if (start < t && stop >= low && count_past[which][i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    for (int i = 0; i < 4; i++) begin
      count_value[i] = 0;
      count_set(i, 0, -1.0e9);
    end
  end

  // --------------------------------------------------------------------------
  // Fabric side reset model and register checks
  // --------------------------------------------------------------------------

  logic        fab_sync1          = 1'b0;
  logic        fab_sync2          = 1'b0;
  logic        fab_reset_previous = 1'b1;
  int unsigned completions_seen   = 0;
  int unsigned reads_checked      = 0;
  int unsigned status_reads       = 0;

  function automatic logic [31:0] register_value(input logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == ADDR_CTRL) begin
      return {31'd0, reg_enable};
    end
    if (word == ADDR_LANE_EN) begin
      return 32'(reg_lanes);
    end
    if (word == ADDR_INFO) begin
      return 32'(LANES);
    end
    if (word >= ADDR_COST && word < ADDR_COST + 12'h020) begin
      return reg_cost[(word - ADDR_COST) >> 2];
    end
    return 32'd0;
  endfunction

  function automatic void register_access(input real t);
    logic [11:0] word;
    int          which;
    word = {cpl_addr[11:2], 2'b00};
    if (cpl_write) begin
      if (cpl_size != 3'd2) begin
        fail("bench: only word writes are modelled");
      end
      if (word == ADDR_CTRL) begin
        last_write_time = t;
        pending_write(t);
        if (reg_enable != cpl_wdata[0]) begin
          reg_enable = cpl_wdata[0];
          enable_push(t, cpl_wdata[0]);
        end
      end else if (word == ADDR_LANE_EN) begin
        last_write_time = t;
        pending_write(t);
        reg_lanes = cpl_wdata[LANES-1:0];
        config_push(t);
      end else if (word >= ADDR_COST && word < ADDR_COST + 12'h020) begin
        last_write_time = t;
        pending_write(t);
        reg_cost[(word - ADDR_COST) >> 2] = cpl_wdata;
        config_push(t);
      end
    end else begin
      reads_checked = reads_checked + 1;
      if (word >= ADDR_GROUPS_IN && word <= ADDR_ERRORS) begin
        which        = int'((word - ADDR_GROUPS_IN) >> 2);
        status_reads = status_reads + 1;
        if (!count_allowed(which, cpl_rdata, t)) begin
          fail($sformatf("status register 0x%03h reads %0d, which is not a value of the last %0.1f ns (the bench counted %0d)",
                         word, cpl_rdata, status_bound, count_value[which]));
        end
        status_age(t);
      end else if (cpl_rdata !== register_value(cpl_addr)) begin
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", cpl_addr, cpl_rdata, register_value(cpl_addr)));
      end
    end
  endfunction

  always @(posedge fab_clk) begin
    logic in_reset;
    in_reset   = !fab_sync2;
    fab_sync1 <= fab_rst_n;
    fab_sync2 <= fab_sync1;

    // A transfer that completes at this edge reads the copy from before it
    if (cpl_count != completions_seen) begin
      completions_seen = cpl_count;
      if (in_reset && !cpl_abandoned) begin
        fail("an AHB transfer completed while the register file is in reset");
      end
      if (!in_reset) begin
        register_access($realtime);
      end
    end
    status_capture_edge($realtime);

    if (in_reset) begin
      if (!fab_reset_previous) begin
        fab_reset_begin.push_back($realtime);
        fab_reset_end.push_back(1.0e18);
        if (reg_enable) begin
          enable_push($realtime, 1'b0);
        end
        status_copy_valid = 1'b0;
        pending_drop();
      end
      reg_enable = 1'b0;
      reg_lanes  = '1;
      for (int i = 0; i < 8; i++) begin
        reg_cost[i] = '0;
      end
    end else if (fab_reset_previous) begin
      // The shadow keeps its tables and lane enables through a fabric reset
      // and takes the reset values once the copy runs again.
      if (fab_reset_end.size() != 0) begin
        fab_reset_end[fab_reset_end.size() - 1] = $realtime;
        pending_write($realtime - fab_ns / 2.0);
      end
      config_push($realtime);
    end
    fab_reset_previous = in_reset;
  end

  // --------------------------------------------------------------------------
  // Crossing monitors
  // --------------------------------------------------------------------------

  // Both handshakes are watched inside the design. A holding register must
  // not change between the request that a capture answers and the capture,
  // no request may be on its way when a reset ends, the first copy after a
  // reset must have been taken after it, and every configuration write must
  // reach the shadow within the configuration bound. A copy is dated by
  // the rise of the request that it answers, the edge that loaded it.
  real    status_change_time [$];
  real    status_rise_time [$];
  real    status_copy_time    = -1.0e9;
  logic   status_capture_next = 1'b0;
  real    status_age_worst    = 0.0;
  real    config_change_time [$];
  real    config_rise_time [$];
  logic   config_load_next    = 1'b0;
  real    config_write_time [$];
  real    config_write_limit [$];
  int     config_writes_seen  = 0;
  real    config_latency_worst = 0.0;

  // Handshake states at a reset, counted as (request, acknowledge)
  int     core_cover_status [4];
  int     core_cover_config [4];
  int     core_cover_phase [5];
  int     fab_cover_config [4];
  int     fab_cover_status [4];
  int     core_resets_seen    = 0;
  int     fab_resets_seen     = 0;
  int     core_settle_worst   = 0;
  int     core_length_least   = 1 << 30;
  longint core_entry_cycle    = 0;
  logic   core_settled        = 1'b0;
  logic   core_quiet_previous = 1'b1;
  logic   fab_pin_previous    = 1'b1;
  logic [1:0] fab_status_previous = 2'b00;
  logic   core_logic_previous = 1'b0;
  logic   fab_logic_previous  = 1'b0;
  logic   fab_idle_previous   = 1'b1;
  int     status_rise_count   = 0;
  int     config_load_count   = 0;
  int     fab_request_count   = 0;
  logic   status_request_previous = 1'b0;
  logic   fab_request_previous    = 1'b0;

  // First copies after a reset of the receiving side
  real    core_exit_time       = -1.0e9;
  real    fab_exit_time        = -1.0e9;
  logic   config_fresh_pending = 1'b0;
  logic   status_fresh_pending = 1'b0;
  logic   status_copy_valid    = 1'b1;
  int     config_fresh_count   = 0;
  int     status_fresh_count   = 0;

  function automatic void keep_recent(inout real times [$], input real t);
    times.push_back(t);
    while (times.size() > 8) begin
      void'(times.pop_front());
    end
  endfunction

  function automatic real latest_before(input real times [$], input real t);
    real found;
    found = -1.0e9;
    for (int i = 0; i < times.size(); i++) begin
      if (times[i] < t && times[i] > found) begin
        found = times[i];
      end
    end
    return found;
  endfunction

  // A capture at edge t answers the request level that the first flop of its
  // synchronizer sampled two receiving periods earlier. The holding register
  // must not have changed since that request rose.
  function automatic real captured_copy(input string name, input real changes [$], input real rises [$],
                                        input real t, input real period);
    real changed;
    real risen;
    changed = latest_before(changes, t);
    risen   = latest_before(rises, t - 2.0 * period + 1.0e-3);
    if (changed > risen + 1.0e-3) begin
      fail($sformatf("the %s holding register changed at %0.3f ns, after the request of %0.3f ns that the capture at %0.3f ns answers",
                     name, changed, risen, t));
    end
    return risen;
  endfunction

  function automatic void pending_write(input real t);
    config_write_time.push_back(t);
    config_write_limit.push_back(t + config_bound);
  endfunction

  function automatic void pending_drop();
    config_write_time.delete();
    config_write_limit.delete();
  endfunction

  function automatic void status_age(input real t);
    logic reset_near;
    reset_near = 1'b0;
    for (int i = 0; i < core_reset_begin.size(); i++) begin
      if (core_reset_end[i] >= t - status_bound && core_reset_begin[i] <= t) begin
        reset_near = 1'b1;
      end
    end
    if (reset_near || !status_copy_valid) begin
      return;
    end
    if (t - status_copy_time > status_age_worst) begin
      status_age_worst = t - status_copy_time;
    end
    if (t - status_copy_time > status_bound) begin
      fail($sformatf("a status read returned a copy %0.2f ns old, the bound is %0.2f ns", t - status_copy_time, status_bound));
    end
  endfunction

  function automatic void status_capture_edge(input real t);
    if (status_capture_next) begin
      status_copy_time = captured_copy("status", status_change_time, status_rise_time, t, fab_ns);
      if (status_fresh_pending && status_copy_time < fab_exit_time - 1.0e-3) begin
        fail($sformatf("the first status copy after a fabric reset was taken at %0.3f ns, before the fabric logic left reset at %0.3f ns",
                       status_copy_time, fab_exit_time));
      end
      if (status_fresh_pending) begin
        status_fresh_count = status_fresh_count + 1;
      end
      status_fresh_pending = 1'b0;
      status_copy_valid    = 1'b1;
    end
  endfunction

  function automatic logic status_fully_idle();
    return !dut.u_cfg_cdc.status_request_q && !dut.u_cfg_cdc.u_status_request_sync.stage1_q
        && !dut.u_cfg_cdc.status_request_fab && !dut.u_cfg_cdc.status_ack_q
        && !dut.u_cfg_cdc.u_status_ack_sync.stage1_q && !dut.u_cfg_cdc.status_ack_core;
  endfunction

  // When the core leaves reset, no status request may be on its way to the
  // fabric, and no acknowledge on its way up unless a fabric reset holds it
  function automatic logic status_quiet();
    return !dut.u_cfg_cdc.status_request_q && !dut.u_cfg_cdc.u_status_request_sync.stage1_q
        && !dut.u_cfg_cdc.status_request_fab
        && (!dut.u_cfg_cdc.status_ack_q || dut.u_cfg_cdc.status_ack_core
            || !dut.fab_rst_sync_n || !fab_rst_n);
  endfunction

  // The same for the configuration when the fabric leaves reset
  function automatic logic config_quiet();
    return !dut.u_cfg_cdc.config_request_q && !dut.u_cfg_cdc.u_config_request_sync.stage1_q
        && !dut.u_cfg_cdc.config_request_core
        && (!dut.u_cfg_cdc.config_ack_q || dut.u_cfg_cdc.config_ack_fab
            || !dut.core_rst_sync_n);
  endfunction

  function automatic logic config_core_idle();
    return !dut.u_cfg_cdc.u_config_request_sync.stage1_q && !dut.u_cfg_cdc.config_request_core
        && !dut.u_cfg_cdc.config_ack_q;
  endfunction

  // Holding registers are timed as they change
  always @(dut.u_cfg_cdc.status_holding_q) begin
    keep_recent(status_change_time, $realtime);
  end

  always @(dut.u_cfg_cdc.config_holding_q) begin
    keep_recent(config_change_time, $realtime);
  end

  // Core side, sampled between edges
  always @(negedge core_clk) begin
    real  edge_time;
    logic running;
    logic idle;
    logic quiet;
    edge_time = next_core_edge();
    running   = dut.core_rst_sync_n;
    idle      = status_fully_idle();
    quiet     = status_quiet();

    if (running !== core_sync2) begin
      fail("the core logic does not follow core_rst_n by two edges");
    end

    if (dut.u_cfg_cdc.status_request_q && !status_request_previous) begin
      keep_recent(status_rise_time, edge_time - core_ns);
      status_rise_count = status_rise_count + 1;
    end
    status_request_previous = dut.u_cfg_cdc.status_request_q;

    // Shadow takes the configuration holding register at the coming edge
    config_load_next = dut.u_cfg_cdc.config_load;
    if (dut.u_cfg_cdc.config_load) begin
      config_load_count = config_load_count + 1;
    end

    // First reset edge next
    if (!running && core_logic_previous) begin
      core_resets_seen = core_resets_seen + 1;
      core_cover_status[{dut.u_cfg_cdc.status_request_q, dut.u_cfg_cdc.status_ack_core}]++;
      core_cover_config[{dut.u_cfg_cdc.config_request_core, dut.u_cfg_cdc.config_ack_q}]++;
      core_entry_cycle = cycle;
      core_settled     = 1'b0;
    end
    if (!running && !core_settled && idle && core_resets_seen != 0) begin
      core_settled = 1'b1;
      if (int'(cycle - core_entry_cycle) > core_settle_worst) begin
        core_settle_worst = int'(cycle - core_entry_cycle);
      end
    end

    // First working edge next. One reset cycle is kept for the clock gate
    // latch, so the handshake must already have been idle a cycle earlier.
    if (running && !core_logic_previous && core_resets_seen != 0) begin
      core_exit_time       = edge_time;
      config_fresh_pending = 1'b1;
      if (!core_quiet_previous) begin
        fail($sformatf("the status handshake was still busy one cycle before the core logic left a reset of %0d cycles",
                       cycle - core_entry_cycle));
      end
      if (int'(cycle - core_entry_cycle) < core_length_least) begin
        core_length_least = int'(cycle - core_entry_cycle);
      end
    end
    core_quiet_previous = quiet;
    core_logic_previous = running;
  end

  always @(posedge core_clk) begin
    real holding;
    int  kept;

    // Configuration writes older than the copy are now in the shadow
    if (config_load_next) begin
      holding = captured_copy("configuration", config_change_time, config_rise_time, $realtime, core_ns);
      if (config_fresh_pending && holding < core_exit_time - 1.0e-3) begin
        fail($sformatf("the first configuration copy after a core reset was taken at %0.3f ns, before the core logic left reset at %0.3f ns",
                       holding, core_exit_time));
      end
      if (config_fresh_pending) begin
        config_fresh_count = config_fresh_count + 1;
      end
      config_fresh_pending = 1'b0;
      kept = 0;
      for (int i = 0; i < config_write_time.size(); i++) begin
        if (config_write_time[i] < holding) begin
          config_writes_seen = config_writes_seen + 1;
          if ($realtime - config_write_time[i] > config_latency_worst) begin
            config_latency_worst = $realtime - config_write_time[i];
          end
        end else begin
          config_write_time[kept]  = config_write_time[i];
          config_write_limit[kept] = config_write_limit[i];
          kept = kept + 1;
        end
      end
      while (config_write_time.size() > kept) begin
        void'(config_write_time.pop_back());
        void'(config_write_limit.pop_back());
      end
    end

    // A core reset stops the copy, and the bound starts again at its end
    if (!dut.core_rst_sync_n) begin
      for (int i = 0; i < config_write_limit.size(); i++) begin
        if (config_write_limit[i] < $realtime + config_bound) begin
          config_write_limit[i] = $realtime + config_bound;
        end
      end
    end
    for (int i = 0; i < config_write_limit.size(); i++) begin
      if ($realtime > config_write_limit[i]) begin
        fail($sformatf("a configuration write completed at %0.3f ns is not in the shadow %0.2f ns later",
                       config_write_time[i], config_bound));
      end
    end
  end

  // Fabric side, sampled between edges
  always @(negedge fab_clk) begin
    logic running;
    logic idle;
    running = dut.fab_rst_sync_n;
    idle    = config_quiet();

    if (running !== fab_sync2) begin
      fail("the fabric logic does not follow fab_rst_n by two edges");
    end

    // Status capture at the coming edge, configuration request rise at the last
    status_capture_next = dut.u_cfg_cdc.status_capture;
    if (dut.u_cfg_cdc.config_request_q && !fab_request_previous) begin
      keep_recent(config_rise_time, next_fab_edge() - fab_ns);
      fab_request_count = fab_request_count + 1;
    end
    fab_request_previous = dut.u_cfg_cdc.config_request_q;

    if (!running && fab_logic_previous) begin
      fab_resets_seen = fab_resets_seen + 1;
      fab_cover_config[{dut.u_cfg_cdc.config_request_q, dut.u_cfg_cdc.config_ack_fab}]++;
    end
    // The status acknowledge is held from the first edge that samples the pin,
    // so its state is counted as it was before that edge
    if (!fab_rst_n && fab_pin_previous) begin
      fab_cover_status[fab_status_previous]++;
    end
    fab_pin_previous    = fab_rst_n;
    fab_status_previous = {dut.u_cfg_cdc.status_request_fab, dut.u_cfg_cdc.status_ack_q};
    if (running && !fab_logic_previous && fab_resets_seen != 0) begin
      fab_exit_time        = next_fab_edge();
      status_fresh_pending = 1'b1;
      if (!fab_idle_previous) begin
        fail("the configuration handshake was still busy at the core end when the fabric logic left reset");
      end
    end
    fab_idle_previous  = idle;
    fab_logic_previous = running;
  end

  // --------------------------------------------------------------------------
  // Slow synchronizers
  // --------------------------------------------------------------------------

  // With +slow_sync=1 every change reaches the first flop of a handshake
  // synchronizer one edge late, as a metastable first flop can make it in
  // silicon, and the core reset pin falls one cycle late, which the logic
  // sees in the same way. The simulation then meets the case for which the
  // minimum reset lengths are derived. The flop is held by a force set 2 ps
  // before the edge. The force is carried past the next edge, so that the
  // second flop takes the held value there, and is then set to the value
  // that the first flop took at that edge and released, since the simulator
  // can show a released flop's own value at once. The fabric reset
  // synchronizer is left as it is, because the bus master keeps its own
  // model of it.
`define SHP_SLOW_SYNC(CLOCK, PERIOD, FIRST, SOURCE, FALL_ONLY, HELD, VALUE) \
  initial begin \
    @(posedge CLOCK); \
    forever begin \
      #(PERIOD - 0.002); \
      if (slow_sync && SOURCE !== FIRST && (!FALL_ONLY || !SOURCE)) begin \
        VALUE = FIRST; \
        force FIRST = VALUE; \
        HELD = 1'b1; \
        @(posedge CLOCK); \
        @(posedge CLOCK); \
        VALUE = SOURCE; \
        #0.001; \
        force FIRST = VALUE; \
        release FIRST; \
        HELD = 1'b0; \
      end else begin \
        @(posedge CLOCK); \
      end \
    end \
  end

  logic [5:0] sync_held  = '0;
  logic [5:0] sync_value = '0;

  `SHP_SLOW_SYNC(core_clk, core_ns, dut.u_fab_reset_core_sync.stage1_q, dut.fab_rst_sync_n, 1'b0, sync_held[1], sync_value[1])
  `SHP_SLOW_SYNC(core_clk, core_ns, dut.u_cfg_cdc.u_config_request_sync.stage1_q, dut.u_cfg_cdc.config_request_q, 1'b0,
                 sync_held[2], sync_value[2])
  `SHP_SLOW_SYNC(fab_clk, fab_ns, dut.u_cfg_cdc.u_config_ack_sync.stage1_q, dut.u_cfg_cdc.config_ack_q, 1'b0,
                 sync_held[3], sync_value[3])
  `SHP_SLOW_SYNC(fab_clk, fab_ns, dut.u_cfg_cdc.u_status_request_sync.stage1_q, dut.u_cfg_cdc.status_request_q, 1'b0,
                 sync_held[4], sync_value[4])
  `SHP_SLOW_SYNC(core_clk, core_ns, dut.u_cfg_cdc.u_status_ack_sync.stage1_q, dut.u_cfg_cdc.status_ack_q, 1'b0,
                 sync_held[5], sync_value[5])

  // --------------------------------------------------------------------------
  // Core side state
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  zone;
    logic [15:0] idle;
    logic [8:0]  gap_after;
    logic [15:0] gap_length;
  } group_t;

  typedef struct packed {
    longint               cycle;
    logic                 first;
    logic [USER_BITS-1:0] data;
  } user_beat_t;

  typedef struct packed {
    logic                 valid;
    logic                 first;
    logic [CELL_BITS-1:0] data;
  } cor_beat_t;

  // Reset synchronizer of the design, as seen from outside
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;

  always @(posedge core_clk) begin
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
  end

  // Controls of the test program
  // With +slow_sync=1 the pin falls one cycle late, which the logic sees as
  // the first synchronizer flop missing the fall
  logic        core_fall_late     = 1'b0;
  int unsigned core_reset_request = 0;
  int unsigned core_reset_left    = 20;
  logic        loop_mode          = 1'b0;
  logic        auto_groups        = 1'b0;
  int          auto_idle_max      = 0;
  int          auto_gap_percent   = 0;
  logic        read_after_reset   = 1'b0;
  int          trigger_kind       = 0;
  logic        trigger_previous   = 1'b1;
  group_t      group_queue [$];
  cor_beat_t   cor_queue [$];
  logic        strict_group [int];

  // Write driver
  logic                 drive_active = 1'b0;
  group_t               drive_group;
  int                   drive_beat   = 0;
  int                   drive_wait   = 0;
  logic [USER_BITS-1:0] drive_data   = '0;

  // Groups in flight
  int                   fill_count     = 0;
  int                   fill_slot      = 0;
  int                   group_seq      = 0;
  longint               group_start [int];
  logic [USER_BITS-1:0] slot_data [SLOTS][256];
  logic [CELL_BITS-1:0] slot_expect [SLOTS][CANDIDATES][256];
  logic [1:0]           slot_zone [SLOTS];
  longint               slot_first_out [SLOTS];
  longint               slot_take [SLOTS];
  logic                 slot_gap [SLOTS];
  logic                 slot_ready [SLOTS];
  logic                 slot_busy [SLOTS];
  int                   slot_candidates [SLOTS];
  logic [CANDIDATES-1:0] slot_alive [SLOTS];
  int                   slot_seq [SLOTS];
  int                   out_queue [$];
  int                   model_queue [$];

  // Read inverse model
  logic                 read_open  = 1'b0;
  int                   read_count = 0;
  logic [3:0]           read_z6 [LANES];
  logic [3:0]           read_z14 [LANES];
  user_beat_t           user_queue [$];
  logic                 read_first_next = 1'b1;

  // Bookkeeping
  logic                 core_reset_previous = 1'b1;
  real                  release_time        = 0.0;
  real                  cycle_zero_time     = 0.0;
  longint               beats_checked       = 0;
  longint               user_beats_checked  = 0;
  int                   groups_checked      = 0;
  int                   groups_dropped      = 0;
  int                   strict_checked      = 0;
  int                   last_checked_seq    = -1;
  int                   read_first_openings = 0;
  int                   read_first_discards = 0;

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s]       = 1'b0;
      slot_ready[s]      = 1'b0;
      slot_gap[s]        = 1'b0;
      slot_zone[s]       = '0;
      slot_first_out[s]  = 0;
      slot_take[s]       = 0;
      slot_candidates[s] = 0;
      slot_alive[s]      = '0;
      slot_seq[s]        = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      read_z6[l]  = '0;
      read_z14[l] = '0;
    end
  end

  // Start of core cycle c, which is the rising edge that ends cycle c - 1
  function automatic real cycle_start(input longint c);
    return cycle_zero_time + real'(c - 1) * core_ns;
  endfunction

  // --------------------------------------------------------------------------
  // Core side functions
  // --------------------------------------------------------------------------

  function automatic group_t make_group(input logic [1:0] zone, input int idle = 0);
    group_t group;
    group.zone       = zone;
    group.idle       = 16'(idle);
    group.gap_after  = 9'(NO_GAP);
    group.gap_length = '0;
    return group;
  endfunction

  function automatic group_t auto_group();
    group_t group;
    group = make_group(2'(random_below(4)), (auto_idle_max > 0) ? random_below(auto_idle_max + 1) : 0);
    if (auto_gap_percent > 0 && random_below(100) < auto_gap_percent) begin
      group.gap_after  = 9'(random_below(255));
      group.gap_length = 16'(1 + random_below(12));
    end
    return group;
  endfunction

  function automatic int allocate_slot();
    for (int i = 1; i <= SLOTS; i++) begin
      if (!slot_busy[(fill_slot + i) % SLOTS]) begin
        return (fill_slot + i) % SLOTS;
      end
    end
    fail("bench: no free group slot");
    return 0;
  endfunction

  // Expected beats of one group for every configuration that it may have
  // taken in its cycle T + 258. A write that completed at least the bound
  // before that cycle applies, and one that completed after it does not.
  function automatic void compute_slot(input int s, input real take_start, input real take_end);
    logic [LANES-1:0] lanes [CANDIDATES];
    logic [63:0]      tables [CANDIDATES];
    logic [63:0]      table_now;
    logic [14:0]      steps [256];
    logic [15:0]      words [256];
    logic [15:0]      shaped [256];
    int               count;
    int               first;
    logic             seen;

    first = 0;
    for (int i = 0; i < config_time.size(); i++) begin
      if (config_time[i] <= take_start - config_bound) begin
        first = i;
      end
    end
    count = 0;
    for (int i = first; i < config_time.size(); i++) begin
      if (i == first || config_time[i] <= take_end) begin
        table_now = config_tables[i][64 * slot_zone[s] +: 64];
        seen      = 1'b0;
        for (int c = 0; c < count; c++) begin
          if (lanes[c] == config_lanes[i] && tables[c] == table_now) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          if (count == CANDIDATES) begin
            fail("bench: too many configuration changes around the take cycle of a group");
          end
          lanes[count]  = config_lanes[i];
          tables[count] = table_now;
          count         = count + 1;
        end
      end
    end
    if (strict_group.exists(slot_seq[s])) begin
      if (count != 1) begin
        fail($sformatf("bench: group %0d should have exactly one configuration, it has %0d", slot_seq[s], count));
      end
      strict_checked = strict_checked + 1;
    end

    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 256; k++) begin
        steps[k] = slot_data[s][k][15 * l +: 15];
      end
      unshape_lane(steps, words);
      for (int c = 0; c < count; c++) begin
        shape_lane(words, tables[c], lanes[c][l], shaped);
        for (int k = 0; k < 256; k++) begin
          slot_expect[s][c][k][16 * l +: 16] = shaped[k];
        end
      end
    end
    slot_candidates[s] = count;
    slot_alive[s]      = CANDIDATES'((1 << count) - 1);
    slot_ready[s]      = 1'b1;
  endfunction

  // Read inverse of one corrected beat taken at the coming edge
  function automatic void read_beat(input logic first, input logic [CELL_BITS-1:0] data, input real t,
                                    input logic known, input logic [USER_BITS-1:0] original);
    user_beat_t           beat;
    logic [3:0]           z6;
    logic [3:0]           z14;
    logic [USER_BITS-1:0] user;
    if (first) begin
      if (read_open) begin
        count_set(COUNT_ERRORS, count_value[COUNT_ERRORS] + 1, t);
      end
      read_open  = 1'b1;
      read_count = 0;
      for (int l = 0; l < LANES; l++) begin
        read_z6[l]  = '0;
        read_z14[l] = '0;
      end
      count_set(COUNT_SEGMENTS, count_value[COUNT_SEGMENTS] + 1, t);
    end else if (read_open) begin
      read_count = read_count + 1;
    end else begin
      count_set(COUNT_ERRORS, count_value[COUNT_ERRORS] + 1, t);
      return;
    end
    for (int l = 0; l < LANES; l++) begin
      z6                 = read_z6[l];
      z14                = read_z14[l];
      user[15 * l +: 15] = read_step(z6, z14, data[16 * l +: 16]);
      read_z6[l]         = z6;
      read_z14[l]        = z14;
    end
    beat.cycle = cycle + READ_LATENCY;
    beat.first = first;
    beat.data  = user;
    user_queue.push_back(beat);
    if (known && user != original) begin
      fail("bench: the reference read inverse does not return the write beat");
    end
    if (read_count == 255) begin
      read_open = 1'b0;
    end
  endfunction

  function automatic cor_beat_t cor_entry(input logic valid, input logic first);
    cor_beat_t beat;
    beat.valid = valid;
    beat.first = first;
    beat.data  = CELL_BITS'({random64(), random64()});
    return beat;
  endfunction

  // Events of the fabric end of the handshakes at which the agent can start
  // a core reset in the same cycle
  function automatic logic trigger_signal(input int kind);
    case (kind)
      1:       return dut.u_cfg_cdc.config_request_q;
      2:       return !dut.u_cfg_cdc.config_request_q;
      3:       return dut.u_cfg_cdc.status_ack_q;
      default: return !dut.u_cfg_cdc.status_ack_q;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Core side agent
  // --------------------------------------------------------------------------

  // Inputs of a cycle are driven at the falling edge inside it, and outputs
  // are read there, so nothing races a rising edge.
  always @(negedge core_clk) begin
    logic                  in_reset;
    logic                  release_now;
    logic                  ready;
    logic                  svalid;
    logic [CELL_BITS-1:0]  sdata;
    logic                  uvalid;
    logic                  ufirst;
    logic [USER_BITS-1:0]  udata;
    logic                  due;
    int                    due_slot;
    int                    due_beat;
    logic                  known;
    logic [USER_BITS-1:0]  original;
    logic [CANDIDATES-1:0] alive;
    logic [1:0]            allowed;
    user_beat_t            user_beat;
    cor_beat_t             cor_beat;
    logic                  wvalid;
    logic [USER_BITS-1:0]  wdata;
    logic [1:0]            wzone;
    logic                  accepted;
    logic                  cvalid;
    logic                  cfirst;
    logic [CELL_BITS-1:0]  cdata;
    real                   edge_time;
    logic                  watched;

    edge_time   = next_core_edge();
    in_reset    = !core_sync2;
    release_now = !in_reset && core_reset_previous;
    ready       = wr_ready;
    svalid      = shp_valid;
    sdata       = shp_data;
    uvalid      = usr_valid;
    ufirst      = usr_first;
    udata       = usr_data;
    known       = 1'b0;
    original    = '0;
    if (cycle == 0) begin
      cycle_zero_time = edge_time;
    end

    if (cycle > watchdog_cycles) begin
      fail("watchdog: the test did not finish");
    end

    // Shaped beat due in this cycle
    due      = 1'b0;
    due_slot = 0;
    due_beat = 0;
    if (out_queue.size() != 0 && cycle >= slot_first_out[out_queue[0]]) begin
      due      = 1'b1;
      due_slot = out_queue[0];
      due_beat = int'(cycle - slot_first_out[due_slot]);
    end

    // ---- Outputs of this cycle
    if (cycle >= 4) begin
      if (core_reset_previous && (ready || svalid || uvalid)) begin
        fail($sformatf("valid or ready high after a core reset edge (wr_ready %b shp_valid %b usr_valid %b)",
                       ready, svalid, uvalid));
      end

      if (due) begin
        if (!slot_ready[due_slot]) begin
          fail("bench: expected beats were not computed in time");
        end
        if (!svalid) begin
          fail($sformatf("shp_valid low where beat %0d of group %0d is due", due_beat, slot_seq[due_slot]));
        end
        alive = slot_alive[due_slot];
        for (int c = 0; c < slot_candidates[due_slot]; c++) begin
          if (slot_expect[due_slot][c][due_beat] !== sdata) begin
            alive[c] = 1'b0;
          end
        end
        if (alive == '0) begin
          fail($sformatf("shp_data of beat %0d of group %0d is %h, the reference model gives %h",
                         due_beat, slot_seq[due_slot], sdata, slot_expect[due_slot][0][due_beat]));
        end
        slot_alive[due_slot] = alive;
        known                = 1'b1;
        original             = slot_data[due_slot][due_beat];
        beats_checked        = beats_checked + 1;
        if (due_beat == 0) begin
          count_set(COUNT_GROUPS_OUT, count_value[COUNT_GROUPS_OUT] + 1, edge_time);
        end
        if (due_beat == 255) begin
          void'(out_queue.pop_front());
          slot_busy[due_slot] = 1'b0;
          groups_checked      = groups_checked + 1;
          last_checked_seq    = slot_seq[due_slot];
        end
      end else if (svalid) begin
        fail("shp_valid high with no shaped beat due");
      end else if (sdata != '0) begin
        fail("shp_data not zero while shp_valid is low");
      end

      if (user_queue.size() != 0 && user_queue[0].cycle < cycle) begin
        fail("bench: a user beat expectation was skipped");
      end
      if (user_queue.size() != 0 && user_queue[0].cycle == cycle) begin
        user_beat = user_queue.pop_front();
        if (!uvalid) begin
          fail("usr_valid low where a user beat is due");
        end
        if (ufirst != user_beat.first) begin
          fail($sformatf("usr_first is %b, expected %b", ufirst, user_beat.first));
        end
        if (udata != user_beat.data) begin
          fail($sformatf("usr_data is %h, expected %h", udata, user_beat.data));
        end
        user_beats_checked = user_beats_checked + 1;
      end else if (uvalid) begin
        fail("usr_valid high with no user beat due");
      end else if (ufirst || udata != '0) begin
        fail("usr_first or usr_data not zero while usr_valid is low");
      end

      if (!core_reset_previous) begin
        if (fill_count != 0) begin
          if (!ready) begin
            fail($sformatf("wr_ready low inside a group after beat %0d", fill_count - 1));
          end
        end else begin
          allowed = enable_allowed(edge_time - core_ns);
          if (edge_time - core_ns - release_time < ready_bound) begin
            allowed[0] = 1'b1;
          end
          if (!allowed[ready]) begin
            fail($sformatf("wr_ready %b at a group boundary while ENABLE has been %b for %0.2f ns",
                           ready, !ready, ready_bound));
          end
        end
      end
    end

    // ---- Reset pin
    if (trigger_kind != 0) begin
      watched = trigger_signal(trigger_kind);
      if (watched && !trigger_previous) begin
        core_reset_request = core_reset_cycles;
        trigger_kind       = 0;
      end
      trigger_previous = watched;
    end
    if (core_reset_request != 0) begin
      core_reset_left    = core_reset_request;
      core_reset_request = 0;
    end
    if (core_reset_left != 0) begin
      if (core_rst_n && core_resets_seen != 0) begin
        core_cover_phase[fab_fifth($realtime)]++;
      end
      if (slow_sync && core_rst_n && !core_fall_late) begin
        core_fall_late = 1'b1;
      end else begin
        core_rst_n     <= 1'b0;
        core_fall_late  = 1'b0;
      end
      core_reset_left = core_reset_left - 1;
    end else begin
      core_rst_n <= 1'b1;
    end

    // ---- Write beats
    if (!drive_active && (group_queue.size() != 0 || auto_groups)) begin
      drive_group  = (group_queue.size() != 0) ? group_queue.pop_front() : auto_group();
      drive_active = 1'b1;
      drive_beat   = 0;
      drive_wait   = int'(drive_group.idle);
      drive_data   = USER_BITS'({random64(), random64()});
    end
    wvalid = drive_active && drive_wait == 0;
    wdata  = wvalid ? drive_data : USER_BITS'({random64(), random64()});
    wzone  = (wvalid && drive_beat == 0) ? drive_group.zone : 2'(random_below(4));
    if (drive_active && drive_wait != 0) begin
      drive_wait = drive_wait - 1;
    end
    wr_valid <= wvalid;
    wr_data  <= wdata;
    wr_zone  <= wzone;
    accepted = wvalid && ready;
    if (in_reset) begin
      if (drive_active && drive_beat != 0) begin
        drive_active = 1'b0;
      end
    end else if (accepted) begin
      drive_beat = drive_beat + 1;
      if (drive_beat == 256) begin
        drive_active = 1'b0;
      end else begin
        drive_data = USER_BITS'({random64(), random64()});
        if (int'(drive_group.gap_after) == drive_beat - 1) begin
          drive_wait = int'(drive_group.gap_length);
        end
      end
    end

    // ---- Corrected beats
    // In the first cycle after a core reset the read port is offered either
    // a segment start or a stray beat, in turn.
    if (release_now && read_after_reset) begin
      cor_queue.delete();
      cor_queue.push_back(cor_entry(1'b1, read_first_next));
      if (read_first_next) begin
        read_first_openings = read_first_openings + 1;
        for (int k = 1; k < 256; k++) begin
          cor_queue.push_back(cor_entry(1'b1, 1'b0));
        end
      end else begin
        read_first_discards = read_first_discards + 1;
      end
      read_first_next = !read_first_next;
    end
    if (loop_mode && svalid) begin
      if (cor_queue.size() != 0) begin
        fail("bench: a corrected segment meets the loopback");
      end
      cvalid = 1'b1;
      cfirst = due && due_beat == 0;
      cdata  = sdata;
    end else if (cor_queue.size() != 0) begin
      cor_beat = cor_queue.pop_front();
      cvalid   = cor_beat.valid;
      cfirst   = cor_beat.first;
      cdata    = cor_beat.data;
      known    = 1'b0;
    end else begin
      cvalid = 1'b0;
      cfirst = random64() % 2 == 0;
      cdata  = CELL_BITS'({random64(), random64()});
      known  = 1'b0;
    end
    cor_valid <= cvalid;
    cor_first <= cfirst;
    cor_data  <= cdata;

    // ---- The rising edge that ends this cycle
    if (in_reset) begin
      if (!core_reset_previous) begin
        core_reset_begin.push_back(edge_time);
        core_reset_end.push_back(1.0e18);
        groups_dropped = groups_dropped + out_queue.size() + ((fill_count != 0) ? 1 : 0);
      end
      for (int i = 0; i < 4; i++) begin
        count_set(i, 0, edge_time);
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_busy[s] = 1'b0;
      end
      out_queue.delete();
      model_queue.delete();
      user_queue.delete();
      cor_queue.delete();
      fill_count = 0;
      read_open  = 1'b0;
    end else begin
      if (release_now) begin
        release_time = edge_time;
        if (core_reset_end.size() != 0) begin
          core_reset_end[core_reset_end.size() - 1] = edge_time;
        end
      end

      if (accepted) begin
        if (fill_count == 0) begin
          fill_slot                  = allocate_slot();
          slot_busy[fill_slot]       = 1'b1;
          slot_ready[fill_slot]      = 1'b0;
          slot_zone[fill_slot]       = wzone;
          slot_gap[fill_slot]        = 1'b0;
          slot_seq[fill_slot]        = group_seq;
          group_start[group_seq]     = cycle;
          group_seq                  = group_seq + 1;
          count_set(COUNT_GROUPS_IN, count_value[COUNT_GROUPS_IN] + 1, edge_time);
        end
        slot_data[fill_slot][fill_count] = wdata;
        fill_count                       = fill_count + 1;
        if (fill_count == 256) begin
          slot_take[fill_slot]      = cycle + TAKE_OFFSET - 255;
          slot_first_out[fill_slot] = cycle + LATENCY - 255;
          out_queue.push_back(fill_slot);
          model_queue.push_back(fill_slot);
          fill_count = 0;
        end
      end else if (fill_count != 0 && !wvalid && !slot_gap[fill_slot]) begin
        slot_gap[fill_slot] = 1'b1;
        count_set(COUNT_ERRORS, count_value[COUNT_ERRORS] + 1, edge_time);
      end

      if (cvalid) begin
        read_beat(cfirst, cdata, edge_time, known && loop_mode, original);
      end
    end

    while (model_queue.size() != 0 && slot_take[model_queue[0]] < cycle) begin
      compute_slot(model_queue[0], cycle_start(slot_take[model_queue[0]]), cycle_start(slot_take[model_queue[0]] + 1));
      void'(model_queue.pop_front());
    end

    core_reset_previous = in_reset;
    cycle               = cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Test program tasks
  // --------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fab(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic wait_started(input int seq);
    longint limit;
    limit = cycle + 5000;
    while (group_seq <= seq) begin
      if (cycle > limit) begin
        fail($sformatf("time-out waiting for group %0d to start", seq));
      end
      @(posedge core_clk);
    end
  endtask

  // Waits until group seq, or a later one, has left complete and checked
  task automatic wait_checked(input int seq);
    longint limit;
    limit = cycle + 4000;
    while (last_checked_seq < seq) begin
      if (cycle > limit) begin
        fail($sformatf("time-out waiting for group %0d to be checked", seq));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_drained();
    longint limit;
    limit = cycle + 20000;
    while (drive_active || group_queue.size() != 0 || fill_count != 0 || out_queue.size() != 0
           || user_queue.size() != 0 || cor_queue.size() != 0) begin
      if (cycle > limit) begin
        fail("time-out waiting for the traffic to drain");
      end
      @(posedge core_clk);
    end
    wait_cycles(8);
  endtask

  task automatic wait_shadow();
    longint limit;
    limit = cycle + 4000;
    while (config_write_time.size() != 0) begin
      if (cycle > limit) begin
        fail("time-out waiting for the configuration to reach the shadow");
      end
      @(posedge core_clk);
    end
  endtask

  // The core may still start one group in the few cycles that the fabric
  // reset takes to reach the shadow, so that group is let finish first.
  task automatic expect_stopped(input string reason);
    int seq;
    while (fill_count != 0) @(posedge core_clk);
    seq = group_seq;
    wait_cycles(int'(ready_bound / core_ns) + 100);
    if (group_seq != seq || fill_count != 0 || wr_ready !== 1'b0) begin
      fail(reason);
    end
  endtask

  task automatic core_reset(input int length);
    core_reset_request = length;
    @(posedge core_clk);
    while (core_reset_request != 0 || core_reset_left != 0) @(posedge core_clk);
  endtask

  task automatic write_table(input int zone, input logic [63:0] cost_table);
    u_ahb.write(ADDR_COST + 12'(8 * zone), cost_table[31:0]);
    u_ahb.write(ADDR_COST + 12'(8 * zone + 4), cost_table[63:32]);
  endtask

  task automatic configure(input logic [LANES-1:0] lanes, input logic enable);
    for (int z = 0; z < 4; z++) begin
      write_table(z, random64());
    end
    u_ahb.write(ADDR_LANE_EN, 32'(lanes));
    u_ahb.write(ADDR_CTRL, {31'd0, enable});
  endtask

  // After a quiet period every counter must read exactly the bench's count
  task automatic expect_counters();
    logic [31:0] value;
    wait_fab(status_fab_cycles + 4);
    for (int i = 0; i < 4; i++) begin
      u_ahb.read(ADDR_GROUPS_IN + 12'(4 * i), value);
      if (value != count_value[i]) begin
        fail($sformatf("status register 0x%03h reads %0d after a quiet period, expected %0d",
                       ADDR_GROUPS_IN + 12'(4 * i), value, count_value[i]));
      end
    end
  endtask

  // Random accesses beside the traffic
  logic background_on      = 1'b0;
  logic background_writes  = 1'b0;
  logic background_running = 1'b0;

  task automatic background_access();
    logic [31:0] value;
    int          pick;
    background_running = 1'b1;
    while (background_on) begin
      wait_fab(6 + random_below(30));
      pick = random_below(24);
      if (background_writes && pick < 2) begin
        u_ahb.write(ADDR_COST + 12'(4 * random_below(8)), 32'(random64()));
      end else if (pick < 14) begin
        u_ahb.read(ADDR_GROUPS_IN + 12'(4 * random_below(4)), value);
      end else if (pick < 22) begin
        u_ahb.read(12'(4 * random_below(12)), value);
      end else begin
        u_ahb.read(12'h050, value);
      end
    end
    background_running = 1'b0;
  endtask

  task automatic background_start(input logic writes);
    background_on     = 1'b1;
    background_writes = writes;
    fork
      background_access();
    join_none
  endtask

  task automatic background_stop();
    background_on = 1'b0;
    while (background_running) @(posedge fab_clk);
    u_ahb.wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Configuration at the clocks under test
  // --------------------------------------------------------------------------

  task automatic test_configuration();
    logic [31:0] value;
    logic [31:0] pattern;
    real         written;
    real         seen;
    real         ready_worst;
    real         take_start;
    real         limit;
    real         margin_least;
    int          seq;
    int          zone;
    longint      previous_start;

    // Reset values through the register model
    for (int i = 0; i < 20; i++) begin
      u_ahb.read(12'(4 * i), value);
    end

    // Single writes at drifting phases, each timed into the shadow
    for (int i = 0; i < 40; i++) begin
      wait_fab(1 + random_below(6));
      wait_cycles(random_below(3));
      pattern = 32'(random64());
      case (random_below(3))
        0:       u_ahb.write(ADDR_COST + 12'(4 * random_below(8)), pattern);
        1:       u_ahb.write(ADDR_LANE_EN, pattern);
        default: u_ahb.write(ADDR_CTRL, {31'd0, pattern[0]});
      endcase
      if (i % 4 == 3) begin
        wait_shadow();
      end
    end
    wait_shadow();
    $display("config: %0d writes reached the shadow, worst %0.2f ns after the data phase (6 fabric + 9 core cycles %0.2f ns, bound %0.2f ns)",
             config_writes_seen, config_latency_worst, 6.0 * fab_ns + 9.0 * core_ns, config_bound);

    // ENABLE from the bus to wr_ready, with a group waiting at the port
    configure('1, 1'b0);
    wait_shadow();
    ready_worst = 0.0;
    for (int i = 0; i < 6; i++) begin
      u_ahb.write(ADDR_CTRL, 32'd0);
      wait_shadow();
      wait_cycles(int'(ready_bound / core_ns) + 4);
      while (drive_active || fill_count != 0) @(posedge core_clk);
      wait_cycles(2);
      group_queue.push_back(make_group(2'(i % 4)));
      wait_cycles(20 + random_below(9));
      if (wr_ready !== 1'b0 || fill_count != 0) begin
        fail("wr_ready high while ENABLE is 0");
      end
      wait_fab(random_below(3));
      u_ahb.write(ADDR_CTRL, 32'd1);
      written = last_write_time;
      while (wr_ready !== 1'b1) begin
        if ($realtime - written > 2.0 * ready_bound) begin
          fail("time-out waiting for wr_ready after ENABLE was written");
        end
        @(negedge core_clk);
      end
      seen = next_core_edge() - core_ns;
      if (seen - written > ready_worst) begin
        ready_worst = seen - written;
      end
      if (seen - written > ready_bound) begin
        fail($sformatf("wr_ready rose %0.2f ns after the ENABLE write, the bound is %0.2f ns", seen - written, ready_bound));
      end
    end
    wait_drained();
    $display("config: ENABLE reached wr_ready at worst %0.2f ns after its data phase (bound %0.2f ns with the port register)",
             ready_worst, ready_bound);

    // Writes that complete just inside the bound before a group's take cycle
    // apply to it, and writes right after that cycle do not.
    u_ahb.write(ADDR_CTRL, 32'd1);
    loop_mode    = 1'b1;
    margin_least = 1.0e9;
    seq          = group_seq;
    for (int g = 0; g < 8; g++) begin
      group_queue.push_back(make_group(2'(g % 4)));
    end
    for (int g = 1; g < 7; g++) begin
      strict_group[seq + g] = 1'b1;
      wait_started(seq + g - 1);
      previous_start = group_start[seq + g - 1];
      take_start     = cycle_start(previous_start + 256 + TAKE_OFFSET);
      limit          = take_start - config_bound;
      zone           = g % 4;
      while ($realtime + 4.0 * fab_ns <= limit) @(posedge fab_clk);
      if (g == 6) begin
        u_ahb.queue_write(ADDR_LANE_EN, 32'(random64() | 1));
      end else begin
        pattern = 32'(random64());
        u_ahb.queue_write(ADDR_COST + 12'(8 * zone), pattern);
        u_ahb.queue_write(ADDR_COST + 12'(8 * zone + 4), 32'(random64()));
      end
      u_ahb.wait_idle();
      if (take_start - last_write_time < config_bound) begin
        fail("bench: the write before the take cycle completed too late");
      end
      if (take_start - last_write_time < margin_least) begin
        margin_least = take_start - last_write_time;
      end
      wait_started(seq + g);
      if (group_start[seq + g] != previous_start + 256) begin
        fail("bench: the groups of the take-cycle test are not back to back");
      end
      while (cycle <= previous_start + 256 + TAKE_OFFSET + 1) @(posedge core_clk);
      if (g == 6) begin
        u_ahb.write(ADDR_LANE_EN, 32'hff);
      end else begin
        write_table(zone, random64());
      end
    end
    wait_drained();
    $display("config: %0d groups took a write completed %0.2f ns ahead of their take cycle (bound %0.2f ns) and ignored one right after it",
             strict_checked, margin_least, config_bound);

    // Status reads while counters move
    background_start(1'b0);
    for (int g = 0; g < 6; g++) begin
      group_queue.push_back(make_group(2'(random_below(4))));
    end
    wait_drained();
    background_stop();
    expect_counters();
    $display("config: %0d status reads, the oldest copy %0.2f ns (9 fabric + 7 core cycles %0.2f ns, bound %0.2f ns)",
             status_reads, status_age_worst, 9.0 * fab_ns + 7.0 * core_ns, status_bound);
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  function automatic logic core_states_covered();
    for (int i = 0; i < 4; i++) begin
      if (core_cover_status[i] == 0 || core_cover_config[i] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Each reset starts a set number of cycles after a handshake event, so a
  // sweep covers every cycle of a round of the status or the configuration
  // transfer. Traffic and bus accesses continue throughout.
  task automatic test_core_reset();
    int steps;
    int seq;
    int mark;
    int resets;
    steps  = int'($ceil((6.0 * fab_ns + 6.0 * core_ns) / core_ns)) + 2;
    resets = 0;
    configure('1, 1'b1);
    loop_mode        = 1'b1;
    auto_groups      = 1'b1;
    read_after_reset = 1'b1;
    background_start(1'b1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int d = 0; d < steps; d++) begin
        wait_cycles(random_below(600));
        if (pass == 0) begin
          mark = status_rise_count;
          while (status_rise_count == mark) @(posedge core_clk);
        end else begin
          mark = config_load_count;
          while (config_load_count == mark) @(posedge core_clk);
        end
        wait_cycles(d);

        // The second pass also steps the reset through the fabric period
        if (pass == 1) begin
          for (int k = 0; k < 12 && fab_fifth($realtime + core_ns / 2.0) != d % 5; k++) begin
            @(posedge core_clk);
          end
        end
        core_reset(core_reset_cycles);
        resets = resets + 1;
        seq    = group_seq;
        wait_checked(seq);
      end
    end

    // Some handshake states last one cycle, and the clock phase can make a
    // sweep step over them. Resets started by the agent at a fabric event
    // go on until every state has been met.
    for (int attempt = 0; attempt < 48 && !core_states_covered(); attempt++) begin
      wait_cycles(random_below(200));
      trigger_previous = 1'b1;
      trigger_kind     = 1 + attempt % 4;
      while (trigger_kind != 0) @(posedge core_clk);
      while (core_reset_request != 0 || core_reset_left != 0) @(posedge core_clk);
      resets = resets + 1;
      wait_cycles(80);
    end
    seq = group_seq;
    wait_checked(seq);
    background_stop();
    read_after_reset = 1'b0;
    $display("core reset: %0d resets of %0d cycles in traffic, the logic held at least %0d cycles",
             resets, core_reset_cycles, core_length_least);
    $display("core reset: the status handshake was idle at worst %0d cycles after the logic entered reset",
             core_settle_worst);
  endtask

  // --------------------------------------------------------------------------
  // Fabric reset alone
  // --------------------------------------------------------------------------

  function automatic logic fab_states_covered();
    for (int i = 0; i < 4; i++) begin
      if (fab_cover_config[i] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic test_fab_reset();
    logic [31:0] value;
    int          seq;
    int          mark;
    int          resets;
    logic        late_enable;
    resets = 0;
    background_start(1'b1);

    // A sweep over a round of the configuration transfer, continued until
    // the reset has met each state of the handshake
    for (int d = 0; d < 12 || (d < 48 && !fab_states_covered()); d++) begin
      wait_cycles(random_below(500));
      mark = fab_request_count;
      while (fab_request_count == mark) @(posedge fab_clk);
      wait_fab(d % 12);

      // The first transfer is issued 0 to 3 cycles after the pin rises, so it
      // lands both in the last reset cycles and in the first cycle after.
      late_enable = d % 4 == 3;
      u_ahb.reset_start(fab_reset_cycles, d % 4);
      if (late_enable) begin
        u_ahb.queue_write(ADDR_COST + 12'(8 * (d % 4)), 32'(random64()));
      end else begin
        u_ahb.queue_write(ADDR_CTRL, 32'd1);
        u_ahb.queue_write(ADDR_COST + 12'(8 * (d % 4) + 4), 32'(random64()));
      end
      u_ahb.reset_wait();
      u_ahb.wait_idle();
      resets = resets + 1;
      u_ahb.read(ADDR_CTRL, value);
      if (value != {31'd0, !late_enable}) begin
        fail("the CTRL write right after the fabric reset was lost");
      end
      u_ahb.read(ADDR_LANE_EN, value);

      // With ENABLE left at 0 the core stops at the next group boundary
      if (late_enable) begin
        expect_stopped("the core accepted a group after a fabric reset cleared ENABLE");
        u_ahb.write(ADDR_CTRL, 32'd1);
      end
      seq = group_seq;
      wait_checked(seq);
    end
    background_stop();
    $display("fabric reset: %0d resets of %0d cycles in traffic", resets, fab_reset_cycles);
  endtask

  // --------------------------------------------------------------------------
  // Both resets together
  // --------------------------------------------------------------------------

  task automatic test_both_resets();
    int   offset;
    int   seq;
    logic late_enable;
    auto_idle_max    = 20;
    auto_gap_percent = 15;
    read_after_reset = 1'b1;
    background_start(1'b1);
    for (int i = 0; i < 8; i++) begin
      wait_cycles(100 + random_below(700));
      offset      = random_below(25) - 12;
      late_enable = i % 3 == 0;
      if (offset >= 0) begin
        core_reset_request = core_reset_cycles;
        wait_cycles(offset);
      end
      u_ahb.reset_start(fab_reset_cycles, random_below(4));
      if (!late_enable) begin
        u_ahb.queue_write(ADDR_CTRL, 32'd1);
      end
      if (offset < 0) begin
        wait_cycles(-offset);
        core_reset_request = core_reset_cycles;
      end
      u_ahb.reset_wait();
      u_ahb.wait_idle();
      while (core_reset_request != 0 || core_reset_left != 0) @(posedge core_clk);

      // After both, wr_ready stays 0 until ENABLE is written
      if (late_enable) begin
        expect_stopped("the core accepted a group after both resets before ENABLE was written");
        u_ahb.write(ADDR_CTRL, 32'd1);
      end
      seq = group_seq;
      wait_checked(seq);
    end
    background_stop();
    read_after_reset = 1'b0;
    auto_groups      = 1'b0;
    wait_drained();
    expect_counters();
    $display("both resets: 8 pairs from random traffic, offsets up to 12 core cycles either way");
  endtask

  // --------------------------------------------------------------------------
  // Coverage of the reset sweeps
  // --------------------------------------------------------------------------

  task automatic check_coverage();
    // States in the order idle, requested, acknowledged, request dropped
    $display("coverage: core resets at status handshake states %0d %0d %0d %0d, configuration %0d %0d %0d %0d",
             core_cover_status[0], core_cover_status[2], core_cover_status[3], core_cover_status[1],
             core_cover_config[0], core_cover_config[2], core_cover_config[3], core_cover_config[1]);
    $display("coverage: core resets in each fifth of the fabric period %0d %0d %0d %0d %0d",
             core_cover_phase[0], core_cover_phase[1], core_cover_phase[2], core_cover_phase[3], core_cover_phase[4]);
    $display("coverage: fabric resets at configuration handshake states %0d %0d %0d %0d, status %0d %0d %0d %0d",
             fab_cover_config[0], fab_cover_config[2], fab_cover_config[3], fab_cover_config[1],
             fab_cover_status[0], fab_cover_status[2], fab_cover_status[3], fab_cover_status[1]);
    for (int i = 0; i < 4; i++) begin
      if (core_cover_status[i] == 0 || core_cover_config[i] == 0) begin
        fail("a core reset never met one of the handshake states");
      end
      if (fab_cover_config[i] == 0) begin
        fail("a fabric reset never met one of the configuration handshake states");
      end
    end
    for (int i = 0; i < 5; i++) begin
      if (core_cover_phase[i] == 0) begin
        fail("a core reset never started in one fifth of the fabric period");
      end
    end
    if (read_first_openings == 0 || read_first_discards == 0) begin
      fail("the read port was not tried in the first cycle after a core reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Main program
  // --------------------------------------------------------------------------

  initial begin
    read_settings();
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    fork
      run_core_clock();
      run_fab_clock();
    join_none
    $display("grade: core %0.3f ns, fabric %0.3f ns from %0.4f ns, core reset %0d cycles, fabric reset %0d cycles, seed %0d",
             core_ns, fab_ns, fab_phase_ns, core_reset_cycles, fab_reset_cycles, seed);
    $display("grade: configuration bound %0d fabric + %0d core cycles = %0.2f ns, status bound %0d fabric cycles = %0.2f ns",
             config_fab_cycles, config_core_cycles, config_bound, status_fab_cycles, status_bound);

    while (cycle < 28) @(posedge core_clk);
    u_ahb.wait_idle();
    wait_fab(4);

    test_configuration();
    test_core_reset();
    test_fab_reset();
    test_both_resets();
    check_coverage();

    $display("checked %0d groups (%0d with one allowed configuration), %0d shaped beats, %0d user beats, %0d register reads; %0d groups dropped by resets",
             groups_checked, strict_checked, beats_checked, user_beats_checked, reads_checked, groups_dropped);
    $display("read port after a core reset: %0d segment starts, %0d stray beats", read_first_openings, read_first_discards);
    $display("first copies after a reset of the receiving side: %0d configuration, %0d status, each taken after the reset",
             config_fresh_count, status_fresh_count);
    $display("GRADE PASS");
    verdict = 1'b1;
    $finish;
  end

endmodule
