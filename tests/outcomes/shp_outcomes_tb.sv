// ----------------------------------------------------------------------------
// shp_outcomes_tb.sv : reset outcomes at the AHB slave and the copies
// ----------------------------------------------------------------------------

`timescale 1ns/1fs

module shp_outcomes_tb #(
  parameter int LANES = 8
);

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  localparam int USER_BITS      = 15 * LANES;
  localparam int CELL_BITS      = 16 * LANES;
  localparam int STATUS_CYCLES  = 32;
  localparam int LONG_FAB_RESET = 248;

  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_LANE_EN = 12'h004;
  localparam logic [11:0] ADDR_INFO    = 12'h008;
  localparam logic [11:0] ADDR_COST    = 12'h010;
  localparam logic [11:0] ADDR_TARGET  = 12'h02C;
  localparam logic [11:0] ADDR_COUNTS  = 12'h040;
  localparam logic [11:0] ADDR_ERRORS  = 12'h04C;

  localparam logic [31:0] LANES_RESET = 32'((64'd1 << LANES) - 1);

  localparam int CASE_START = 0;
  localparam int CASE_1     = 1;
  localparam int CASE_2A    = 2;
  localparam int CASE_2B    = 3;
  localparam int CASES      = 4;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  real    core_ns           = 0.909;
  real    fab_ns            = 2.5;
  real    fab_phase_ns      = 0.3705;
  int     core_reset_cycles = 0;
  int     fab_reset_cycles  = 4;
  real    sweep_step_ns     = 0.1;
  int     seed              = 1;
  real    time_limit_us     = 2000.0;
  real    config_bound      = 0.0;
  real    status_bound      = 0.0;
  real    ready_bound       = 0.0;

  function automatic void read_settings();
    void'($value$plusargs("core_ns=%f", core_ns));
    void'($value$plusargs("fab_ns=%f", fab_ns));
    void'($value$plusargs("fab_phase_ns=%f", fab_phase_ns));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fab_reset_cycles=%d", fab_reset_cycles));
    void'($value$plusargs("sweep_step_ns=%f", sweep_step_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("time_limit_us=%f", time_limit_us));

    // Minimum core reset of the grade
    if (core_reset_cycles == 0) begin
      core_reset_cycles = (core_ns < 0.95) ? 17 : 16;
    end
    config_bound = 16.0 * fab_ns + 16.0 * core_ns;
    status_bound = real'(STATUS_CYCLES) * fab_ns;
    // wr_ready is a register behind the shadow of ENABLE
    ready_bound  = config_bound + core_ns;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  // Edges are placed at absolute times. The fabric edges sit half a
  // picosecond off the whole picoseconds of the core edges, so no rising
  // edge of one clock meets a rising edge of the other.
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

  function automatic real fab_edge_at_or_after(input real t);
    return fab_phase_ns + $ceil((t - fab_phase_ns) / fab_ns - 1.0e-6) * fab_ns;
  endfunction

  // --------------------------------------------------------------------------
  // Design, bus master and bus multiplexer
  // --------------------------------------------------------------------------

  logic                 core_rst_n = 1'b0;
  logic                 fab_pin    = 1'b0;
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
  logic                 hreadyout;
  logic                 hresp;
  logic [31:0]          hrdata;
  logic [7:0]           scan_out;

  // Bus inputs as the slave sees them
  logic                 hsel;
  logic [11:0]          haddr;
  logic [1:0]           htrans;
  logic                 hwrite;
  logic [2:0]           hsize;
  logic [2:0]           hburst;
  logic [3:0]           hprot;
  logic                 hmastlock;
  logic [31:0]          hwdata;
  logic                 hready;

  // Locked master
  logic                 master_fab_rst_n;
  logic                 master_hsel;
  logic [11:0]          master_haddr;
  logic [1:0]           master_htrans;
  logic                 master_hwrite;
  logic [2:0]           master_hsize;
  logic [2:0]           master_hburst;
  logic [3:0]           master_hprot;
  logic                 master_hmastlock;
  logic [31:0]          master_hwdata;
  int unsigned          cpl_count;
  logic [11:0]          cpl_addr;
  logic                 cpl_write;
  logic [2:0]           cpl_size;
  logic [31:0]          cpl_wdata;
  logic [31:0]          cpl_rdata;
  logic                 cpl_abandoned;
  longint               master_cycle;

  // Bench driver
  logic                 own_bus      = 1'b1;
  logic                 force_active = 1'b0;
  logic                 force_value  = 1'b1;
  logic                 own_hsel     = 1'b0;
  logic [11:0]          own_haddr    = '0;
  logic [1:0]           own_htrans   = 2'b00;
  logic                 own_hwrite   = 1'b0;
  logic [2:0]           own_hsize    = 3'd2;
  logic [2:0]           own_hburst   = '0;
  logic [3:0]           own_hprot    = '0;
  logic                 own_hmastlock = 1'b0;
  logic [31:0]          own_hwdata   = '0;

  // The bench drives the bus itself for transfers that meet a fabric reset,
  // which the locked master never presents. While it owns the bus the master
  // sees a ready bus and stays idle.
  assign hsel      = own_bus ? own_hsel      : master_hsel;
  assign haddr     = own_bus ? own_haddr     : master_haddr;
  assign htrans    = own_bus ? own_htrans    : master_htrans;
  assign hwrite    = own_bus ? own_hwrite    : master_hwrite;
  assign hsize     = own_bus ? own_hsize     : master_hsize;
  assign hburst    = own_bus ? own_hburst    : master_hburst;
  assign hprot     = own_bus ? own_hprot     : master_hprot;
  assign hmastlock = own_bus ? own_hmastlock : master_hmastlock;
  assign hwdata    = own_bus ? own_hwdata    : master_hwdata;
  assign hready    = (own_bus && force_active) ? force_value : hreadyout;

  shp_top #(
    .LANES (LANES)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_pin),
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
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .scan_mode  (1'b0)
  );

  shp_ahb_master u_ahb (
    .fab_clk       (fab_clk),
    .fab_rst_n     (master_fab_rst_n),
    .hsel          (master_hsel),
    .haddr         (master_haddr),
    .htrans        (master_htrans),
    .hwrite        (master_hwrite),
    .hsize         (master_hsize),
    .hburst        (master_hburst),
    .hprot         (master_hprot),
    .hmastlock     (master_hmastlock),
    .hwdata        (master_hwdata),
    .hready        (own_bus ? 1'b1 : hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .cpl_count     (cpl_count),
    .cpl_addr      (cpl_addr),
    .cpl_write     (cpl_write),
    .cpl_size      (cpl_size),
    .cpl_wdata     (cpl_wdata),
    .cpl_rdata     (cpl_rdata),
    .cpl_abandoned (cpl_abandoned),
    .fab_cycle     (master_cycle)
  );

  // --------------------------------------------------------------------------
  // Random numbers and failures
  // --------------------------------------------------------------------------

  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;
  longint      fab_edge  = 0;
  int          current_case = CASE_START;
  string       scenario     = "";
  string       case_names [CASES];
  int          case_failures [CASES];
  string       case_first [CASES];
  logic        verdict   = 1'b0;

  function automatic logic [63:0] random64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic void fail(input string reason);
    case_failures[current_case] = case_failures[current_case] + 1;
    if (case_failures[current_case] == 1) begin
      case_first[current_case] = reason;
    end
    if (case_failures[current_case] <= 20) begin
      $display("%s: FAIL %s (%sfab edge %0d, %0.3f ns)", case_names[current_case], reason, scenario, fab_edge, $realtime);
    end
  endfunction

  function automatic int failures_total();
    int total;
    total = 0;
    for (int i = 0; i < CASES; i++) begin
      total = total + case_failures[i];
    end
    return total;
  endfunction

  task automatic finish_run();
    for (int i = 0; i < CASES; i++) begin
      if (case_failures[i] != 0) begin
        $display("%s: %0d failed checks, the first: %s", case_names[i], case_failures[i], case_first[i]);
      end
    end
    if (failures_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures_total());
    end
    verdict = 1'b1;
    $finish;
  endtask

  // A bus that stays stalled would fail every later check, so the run ends
  task automatic abort(input string reason);
    fail(reason);
    $display("%s: run stopped", case_names[current_case]);
    finish_run();
  endtask

  // The locked master ends the run by itself on a protocol fault
  final begin
    if (!verdict) begin
      $display("BENCH FAIL the simulation ended without a verdict");
    end
  end

  initial begin
    case_names[CASE_START] = "start";
    case_names[CASE_1]     = "case 1";
    case_names[CASE_2A]    = "case 2a";
    case_names[CASE_2B]    = "case 2b";
    for (int i = 0; i < CASES; i++) begin
      case_failures[i] = 0;
      case_first[i]    = "";
    end
  end

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------

  logic             model_enable = 1'b0;
  logic [LANES-1:0] model_lanes  = '1;
  logic [31:0]      model_cost [8];
  real              enable_time [$];
  logic             enable_value [$];

  function automatic void enable_push(input real t, input logic value);
    enable_time.push_back(t);
    enable_value.push_back(value);
  endfunction

  // ENABLE values that wr_ready may show for a register loaded at time t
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

  // Time since the master copy of ENABLE last changed to 0, for messages
  function automatic real enable_zero_for(input real t);
    for (int i = enable_time.size() - 1; i >= 0; i--) begin
      if (enable_time[i] <= t) begin
        return enable_value[i] ? -1.0 : t - enable_time[i];
      end
    end
    return -1.0;
  endfunction

  function automatic void model_reset(input real t);
    if (model_enable) begin
      enable_push(t, 1'b0);
    end
    model_enable = 1'b0;
    model_lanes  = '1;
    for (int i = 0; i < 8; i++) begin
      model_cost[i] = '0;
    end
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == ADDR_CTRL) begin
      return {31'd0, model_enable};
    end
    if (word == ADDR_LANE_EN) begin
      return 32'(model_lanes);
    end
    if (word == ADDR_INFO) begin
      return 32'(LANES);
    end
    if (word >= ADDR_COST && word < ADDR_COST + 12'h020) begin
      return model_cost[(word - ADDR_COST) >> 2];
    end
    return 32'd0;
  endfunction

  function automatic void model_write(input logic [11:0] addr, input logic [31:0] data, input real t);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == ADDR_CTRL) begin
      if (model_enable != data[0]) begin
        enable_push(t, data[0]);
      end
      model_enable = data[0];
    end else if (word == ADDR_LANE_EN) begin
      model_lanes = data[LANES-1:0];
    end else if (word >= ADDR_COST && word < ADDR_COST + 12'h020) begin
      model_cost[(word - ADDR_COST) >> 2] = data;
    end
  endfunction

  initial begin
    for (int i = 0; i < 8; i++) begin
      model_cost[i] = '0;
    end
    enable_push(-1.0e9, 1'b0);
  end

  // --------------------------------------------------------------------------
  // Counter log
  // --------------------------------------------------------------------------

  // For each value of the ERRORS counter, the last core edge at which a copy
  // could have taken it
  real         copy_edge_last [int unsigned];
  logic        count_log_on = 1'b0;

  // --------------------------------------------------------------------------
  // AHB monitor
  // --------------------------------------------------------------------------

  // Slave outputs of a cycle are read at its falling edge and used at the
  // rising edge that ends it. The register file follows fab_rst_n through an
  // ideal synchronizer of two flops, so it enters and leaves reset at the
  // third rising edge after the pin changes.
  logic        snap_ready       = 1'b1;
  logic        snap_resp        = 1'b0;
  logic [31:0] snap_rdata       = '0;
  logic        fab_sync1        = 1'b0;
  logic        fab_sync2        = 1'b0;
  logic        file_reset_last  = 1'b1;
  real         file_leave_time  = -1.0e9;
  longint      file_leave_edge  = 0;
  int unsigned file_leave_count = 0;
  logic        monitor_on       = 1'b0;

  // Data phase in progress
  logic        data_valid       = 1'b0;
  logic [11:0] data_addr;
  logic        data_write;
  logic [2:0]  data_size;
  real         data_addr_time;
  longint      data_addr_edge;
  logic        data_pin_low;
  logic        data_meets;
  logic        data_reset_seen;
  int          data_out_edges;
  logic        data_refall;

  // Results
  int unsigned own_taken          = 0;
  int unsigned own_done           = 0;
  logic [31:0] own_rdata [1024];
  longint      own_done_edge [1024];
  longint      own_addr_edge [1024];
  real         last_ctrl_time     = 0.0;
  int          waits_worst        = 0;
  int          late_completions   = 0;
  int          refall_completions = 0;
  int          status_zero_reads  = 0;
  real         status_age_worst   = 0.0;

  always @(negedge fab_clk) begin
    snap_ready = hreadyout;
    snap_resp  = hresp;
    snap_rdata = hrdata;
  end

  function automatic void status_read_check(input logic [31:0] value, input real addr_time);
    real age;
    if (value == 0) begin
      status_zero_reads = status_zero_reads + 1;
      if (addr_time - file_leave_time > status_bound + 1.0e-6) begin
        fail($sformatf("ERRORS reads 0 at an address phase %0.1f fab_clk cycles after the register file left reset (bound %0d)",
                       (addr_time - file_leave_time) / fab_ns, STATUS_CYCLES));
      end
      return;
    end
    if (!copy_edge_last.exists(value)) begin
      fail($sformatf("ERRORS reads %0d, a value that the counter never held", value));
      return;
    end
    age = (addr_time - copy_edge_last[value]) / fab_ns;
    if (age > status_age_worst) begin
      status_age_worst = age;
    end
    if (age > real'(STATUS_CYCLES) + 1.0e-6) begin
      fail($sformatf("ERRORS reads %0d, a copy %0.1f fab_clk cycles old at the address phase (bound %0d)",
                     value, age, STATUS_CYCLES));
    end
  endfunction

  function automatic void complete_transfer(input real t, input logic in_reset);
    logic [11:0] word;
    int          waits;
    string       transfer;
    word     = {data_addr[11:2], 2'b00};
    transfer = "read";
    if (data_write) begin
      transfer = "write";
    end
    if (in_reset) begin
      fail($sformatf("a %s of 0x%03h from edge %0d completed at a fabric edge at which the register file is in reset",
                     transfer, data_addr, data_addr_edge));
    end else if (data_pin_low && !data_reset_seen) begin
      fail($sformatf("a %s of 0x%03h presented at edge %0d while fab_rst_n was low completed at edge %0d, before the register file had been in reset",
                     transfer, data_addr, data_addr_edge, fab_edge));
    end
    waits = int'(fab_edge - data_addr_edge) - 1;
    if (waits > waits_worst) begin
      waits_worst = waits;
    end
    if (data_out_edges == 1) begin
      late_completions = late_completions + 1;
    end
    if (data_refall) begin
      refall_completions = refall_completions + 1;
    end

    if (!data_write) begin
      if (word == ADDR_ERRORS) begin
        status_read_check(snap_rdata, data_addr_time);
      end else if (word >= ADDR_COUNTS && word < ADDR_COUNTS + 12'h010) begin
        // other counters are not modelled
      end else if (snap_rdata !== model_read(data_addr)) begin
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", data_addr, snap_rdata, model_read(data_addr)));
      end
    end else if (!in_reset) begin
      if (data_size != 3'd2) begin
        fail("bench: only word writes are modelled");
      end
      if (word == ADDR_CTRL) begin
        last_ctrl_time = t;
      end
      model_write(data_addr, hwdata, t);
    end

    if (own_bus) begin
      own_done                       = own_done + 1;
      own_rdata[own_done % 1024]     = snap_rdata;
      own_done_edge[own_done % 1024] = fab_edge;
      own_addr_edge[own_done % 1024] = data_addr_edge;
    end
    data_valid = 1'b0;
  endfunction

  always @(posedge fab_clk) begin
    real  t;
    logic pin;
    logic in_reset;
    logic ready_in;
    t         = $realtime;
    fab_edge  = fab_edge + 1;
    pin       = fab_pin;
    in_reset  = !fab_sync2;
    fab_sync2 = fab_sync1;
    fab_sync1 = pin;
    ready_in  = (own_bus && force_active) ? force_value : snap_ready;

    if (!in_reset && file_reset_last) begin
      file_leave_time  = t;
      file_leave_edge  = fab_edge;
      file_leave_count = file_leave_count + 1;
    end

    // Data phase
    if (data_valid) begin
      if (in_reset) begin
        data_meets      = 1'b1;
        data_reset_seen = 1'b1;
        data_out_edges  = 0;
      end
      if (snap_ready === 1'b1) begin
        complete_transfer(t, in_reset);
      end else if (!in_reset) begin
        if (!data_meets) begin
          fail($sformatf("hreadyout 0 in the data phase of a transfer to 0x%03h that meets no fabric reset", data_addr));
        end
        // With fab_rst_n low again the file re-enters reset two edges later,
        // so the transfer may also wait for the end of that reset.
        if (data_reset_seen && !pin) begin
          data_out_edges = 0;
          data_refall    = 1'b1;
        end else if (data_reset_seen) begin
          data_out_edges = data_out_edges + 1;
          if (data_out_edges == 2) begin
            fail($sformatf("hreadyout still 0 at the second edge after the register file left reset (transfer to 0x%03h from edge %0d)",
                           data_addr, data_addr_edge));
          end
        end
      end
    end else if (monitor_on && snap_ready !== 1'b1) begin
      fail("hreadyout 0 with no transfer in its data phase");
    end
    if (monitor_on && snap_resp !== 1'b0) begin
      fail("hresp is not OKAY");
    end

    if (in_reset) begin
      model_reset(t);
    end

    // Address phase
    if (hsel && htrans[1] && ready_in) begin
      data_valid      = 1'b1;
      data_addr       = haddr;
      data_write      = hwrite;
      data_size       = hsize;
      data_addr_time  = t;
      data_addr_edge  = fab_edge;
      data_pin_low    = !pin;
      data_meets      = !pin || in_reset;
      data_reset_seen = in_reset;
      data_out_edges  = 0;
      data_refall     = 1'b0;
      if (own_bus) begin
        own_taken = own_taken + 1;
      end
    end
    file_reset_last = in_reset;
  end

  // --------------------------------------------------------------------------
  // Bench bus driver
  // --------------------------------------------------------------------------

  typedef struct packed {
    longint      edge_at;
    longint      hready_from;
    logic [11:0] addr;
    logic        write;
    logic [31:0] data;
  } operation_t;

  typedef struct packed {
    longint edge_at;
    logic   level;
  } pin_event_t;

  operation_t  op_queue [$];
  pin_event_t  pin_events [$];
  int unsigned op_issued       = 0;
  int unsigned driver_taken    = 0;
  int unsigned driver_done     = 0;
  operation_t  data_op;
  logic        data_op_valid   = 1'b0;

  // Inputs of a cycle are driven at its falling edge. An operation is
  // presented from the cycle that ends at its edge_at and held until the
  // slave takes it. Before hready_from the bench holds hready low as another
  // slave would, and at that edge it drives hready high itself.
  always @(negedge fab_clk) begin
    logic [63:0] noise;
    longint      next_edge;
    noise     = random64();
    next_edge = fab_edge + 1;
    if (own_bus) begin
      if (own_done != driver_done) begin
        driver_done   = own_done;
        data_op_valid = 1'b0;
      end
      if (own_taken != driver_taken) begin
        driver_taken  = own_taken;
        data_op       = op_queue.pop_front();
        data_op_valid = 1'b1;
      end

      while (pin_events.size() != 0 && pin_events[0].edge_at <= fab_edge) begin
        fab_pin = pin_events[0].level;
        void'(pin_events.pop_front());
      end

      force_active = 1'b0;
      if (op_queue.size() != 0 && op_queue[0].edge_at <= next_edge) begin
        own_hsel   <= 1'b1;
        own_htrans <= 2'b10;
        own_haddr  <= op_queue[0].addr;
        own_hwrite <= op_queue[0].write;
        own_hsize  <= 3'd2;
        if (op_queue[0].hready_from > next_edge) begin
          force_active = 1'b1;
          force_value  = 1'b0;
        end else if (op_queue[0].hready_from == next_edge) begin
          force_active = 1'b1;
          force_value  = 1'b1;
        end
      end else begin
        own_hsel   <= noise[0];
        own_htrans <= 2'b00;
        own_haddr  <= noise[15:4];
        own_hwrite <= noise[1];
        own_hsize  <= 3'd2;
      end
      own_hburst    <= noise[18:16];
      own_hprot     <= noise[22:19];
      own_hmastlock <= noise[23];
      own_hwdata    <= (data_op_valid && data_op.write) ? data_op.data : noise[63:32];
    end
  end

  // Test program steps run a quarter period after a rising fabric edge, away
  // from both edges at which the monitor and the driver work.
  task automatic fab_step(input int edges = 1);
    for (int i = 0; i < edges; i++) begin
      @(posedge fab_clk);
    end
    #(fab_ns / 4.0);
  endtask

  function automatic int unsigned queue_op(input logic [11:0] addr, input logic write, input logic [31:0] data,
                                           input longint edge_at = 0, input longint hready_from = 0);
    operation_t op;
    op.addr        = addr;
    op.write       = write;
    op.data        = data;
    op.edge_at     = edge_at;
    op.hready_from = hready_from;
    op_queue.push_back(op);
    op_issued = op_issued + 1;
    return op_issued;
  endfunction

  function automatic void queue_pin(input longint edge_at, input logic level);
    pin_event_t pin_event;
    pin_event.edge_at = edge_at;
    pin_event.level   = level;
    pin_events.push_back(pin_event);
  endfunction

  task automatic wait_op(input int unsigned id, input longint deadline);
    while (own_done < id) begin
      if (fab_edge > deadline) begin
        abort($sformatf("an AHB transfer did not complete by fabric edge %0d", deadline));
      end
      fab_step();
    end
  endtask

  task automatic own_write(input logic [11:0] addr, input logic [31:0] data);
    int unsigned id;
    id = queue_op(addr, 1'b1, data);
    wait_op(id, fab_edge + 60);
  endtask

  task automatic own_read(input logic [11:0] addr, output logic [31:0] data);
    int unsigned id;
    id = queue_op(addr, 1'b0, 32'd0);
    wait_op(id, fab_edge + 60);
    data = own_rdata[id % 1024];
  endtask

  // The locked master takes over only with both drivers idle
  task automatic bus_owner(input logic own);
    fab_step(2);
    u_ahb.wait_idle();
    own_bus = own;
    fab_step(2);
  endtask

  // --------------------------------------------------------------------------
  // Core side agent
  // --------------------------------------------------------------------------

  logic        core_sync1          = 1'b0;
  logic        core_sync2          = 1'b0;
  logic        core_reset_previous = 1'b1;
  int unsigned core_reset_request  = 0;
  int unsigned core_reset_left     = 0;
  real         core_leave_time     = -1.0e9;
  longint      core_cycle          = 0;
  logic        core_checks_on      = 1'b0;

  // Write port
  logic        group_active   = 1'b0;
  int          beat           = 0;
  real         beat0_time     = 0.0;
  logic        rise_watch     = 1'b0;
  real         rise_time      = 0.0;
  logic        cor_stream     = 1'b0;

  always @(posedge core_clk) begin
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
  end

  // Inputs of a cycle are driven at its falling edge and outputs read there
  always @(negedge core_clk) begin
    real        edge_time;
    logic       in_reset;
    logic       ready;
    logic       accepted;
    logic [1:0] allowed;
    real        zero_for;
    edge_time  = next_core_edge();
    in_reset   = !core_sync2;
    ready      = wr_ready;
    core_cycle = core_cycle + 1;
    if (!in_reset && core_reset_previous) begin
      core_leave_time = edge_time;
    end

    // wr_ready of this cycle
    if (core_checks_on) begin
      if (core_reset_previous) begin
        if (ready !== 1'b0) begin
          fail("wr_ready 1 in a cycle after a core reset edge");
        end
      end else if (beat != 0) begin
        if (ready !== 1'b1) begin
          fail($sformatf("wr_ready 0 inside a group after beat %0d", beat - 1));
        end
      end else begin
        allowed = enable_allowed(edge_time - core_ns);
        if (edge_time - core_ns - core_leave_time < ready_bound) begin
          allowed[0] = 1'b1;
        end
        if (!allowed[ready]) begin
          zero_for = enable_zero_for(edge_time - core_ns);
          if (ready) begin
            fail($sformatf("wr_ready 1 at a group boundary %0d core cycles after the core logic left reset, while ENABLE has been 0 in the fabric register for %0.2f ns (bound %0.2f ns)",
                           int'((edge_time - core_ns - core_leave_time) / core_ns + 0.5), zero_for, ready_bound));
          end else begin
            fail($sformatf("wr_ready 0 at a group boundary while ENABLE has been 1 for more than %0.2f ns", ready_bound));
          end
        end
      end
      if (rise_watch && ready === 1'b1 && beat == 0 && !core_reset_previous) begin
        rise_time  = edge_time - core_ns;
        rise_watch = 1'b0;
      end
    end

    // Reset pin
    if (core_reset_request != 0) begin
      core_reset_left    = core_reset_request;
      core_reset_request = 0;
    end
    if (core_reset_left != 0) begin
      core_rst_n      <= 1'b0;
      core_reset_left  = core_reset_left - 1;
    end else begin
      core_rst_n <= 1'b1;
    end

    // Write beats, beat 0 again after a core reset
    accepted = group_active && ready && !in_reset;
    wr_valid <= group_active;
    wr_data  <= USER_BITS'({random64(), random64()});
    wr_zone  <= 2'(random64());
    if (in_reset) begin
      beat = 0;
    end else if (accepted) begin
      if (beat == 0) begin
        beat0_time = edge_time;
      end
      beat = beat + 1;
      if (beat == 256) begin
        beat         = 0;
        group_active = 1'b0;
      end
    end

    // Corrected beats, every one a segment start
    cor_valid <= cor_stream;
    cor_first <= cor_stream;
    cor_data  <= CELL_BITS'({random64(), random64()});

    // A copy taken at the coming edge holds the value seen now
    if (count_log_on) begin
      copy_edge_last[dut.u_cfg.errors_q] = edge_time;
    end
    core_reset_previous = in_reset;
  end

  // --------------------------------------------------------------------------
  // Case 1: AHB transfers that meet a fabric reset
  // --------------------------------------------------------------------------

  localparam int KIND_WRITE = 0;
  localparam int KIND_HELD  = 1;
  localparam int KIND_READ  = 2;
  localparam int KIND_AGAIN = 3;

  int    case1_runs [4];
  string kind_names [4] = '{"write", "held write", "read", "write, second pulse"};
  int    case1_between  = 0;

  // Edges are counted from an origin. fab_rst_n falls between edges 12 and
  // 13 and stays low for length cycles. A second pulse of the minimum length
  // follows again_cycles after the release.
  int release_checks = 0;

  task automatic case1_scenario(input int kind, input int length, input int address_edge, input int again_cycles = 0,
                                input logic [11:0] read_addr = ADDR_TARGET);
    longint      origin;
    longint      release_edge;
    longint      leave_edge;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] value;
    int unsigned first_id;
    int unsigned final_id;
    logic        meets;
    int          waits_seen;
    int          waits_expected;

    scenario  = $sformatf("%s, fab_rst_n low %0d cycles, address edge %0d%s, ", kind_names[kind], length, address_edge,
                          (again_cycles != 0) ? $sformatf(", again %0d cycles after the release", again_cycles) : "");
    old_value = {8'hb0, 8'(length), 8'(address_edge), 8'(kind * 16 + again_cycles)};
    data      = {8'hc1, 8'(length), 8'(address_edge), 8'(kind * 16 + again_cycles)};
    own_write(ADDR_TARGET, old_value);
    own_write(ADDR_LANE_EN, 32'h5 & LANES_RESET);
    fab_step(2);

    origin       = fab_edge - 8;
    release_edge = origin + 12 + length;
    queue_pin(origin + 12, 1'b0);
    queue_pin(release_edge, 1'b1);
    if (again_cycles != 0) begin
      queue_pin(release_edge + again_cycles, 1'b0);
      release_edge = release_edge + again_cycles + fab_reset_cycles;
      queue_pin(release_edge, 1'b1);
    end
    leave_edge = release_edge + 3;

    case (kind)
      KIND_HELD: begin
        first_id = queue_op(ADDR_TARGET, 1'b1, data, origin + 10, origin + address_edge);
      end
      KIND_READ: begin
        first_id = queue_op(read_addr, 1'b0, 32'd0, origin + address_edge);
      end
      default: begin
        first_id = queue_op(ADDR_TARGET, 1'b1, data, origin + address_edge);
      end
    endcase
    if (kind == KIND_AGAIN) begin
      void'(queue_op(ADDR_TARGET, 1'b0, 32'd0, origin + address_edge + 1));
    end
    final_id = queue_op(ADDR_TARGET, 1'b0, 32'd0, leave_edge + 1);
    wait_op(final_id, leave_edge + 40);
    value = own_rdata[final_id % 1024];
    case1_runs[kind] = case1_runs[kind] + 1;

    // Address phases at the first three edges after the pin rises have two,
    // one and no wait states
    if (kind == KIND_WRITE && origin + address_edge > release_edge && origin + address_edge <= leave_edge) begin
      waits_seen     = int'(own_done_edge[first_id % 1024] - own_addr_edge[first_id % 1024]) - 1;
      waits_expected = int'(leave_edge - (origin + address_edge));
      release_checks = release_checks + 1;
      if (waits_seen != waits_expected) begin
        fail($sformatf("a write at edge %0d after fab_rst_n rose had %0d wait states, expected %0d",
                       origin + address_edge - release_edge, waits_seen, waits_expected));
      end
    end

    // A write that met the reset lands once the file is out of it
    meets = address_edge >= 13;
    if (kind == KIND_AGAIN) begin
      if (own_done_edge[first_id % 1024] < leave_edge) begin
        case1_between = case1_between + 1;
      end
    end else if (kind != KIND_READ && meets && value !== data) begin
      fail($sformatf("the write of 0x%08h to 0x%03h presented at edge %0d of a %0d-cycle fabric reset was lost, the register reads 0x%08h",
                     data, ADDR_TARGET, address_edge, length, value));
    end
    fab_step(3);
    scenario = "";
  endtask

  task automatic case1();
    current_case = CASE_1;
    for (int length = 8; length <= 15; length++) begin
      for (int address_edge = 12; address_edge <= 15 + length; address_edge++) begin
        case1_scenario(KIND_WRITE, length, address_edge);
      end
    end
    for (int length = 8; length <= 15; length++) begin
      for (int address_edge = 13; address_edge <= 12 + length; address_edge++) begin
        case1_scenario(KIND_HELD, length, address_edge);
        case1_scenario(KIND_READ, length, address_edge, 0, ADDR_TARGET);
        case1_scenario(KIND_READ, length, address_edge, 0, ADDR_LANE_EN);
        for (int again = 1; again <= 3; again++) begin
          case1_scenario(KIND_AGAIN, length, address_edge, again);
        end
      end
    end
    $display("case 1: %0d writes at each edge from the one before the fall to the one at which the register file leaves reset, %0d held by another slave's hready, %0d reads, %0d with a second pulse 1 to 3 cycles after the release",
             case1_runs[KIND_WRITE], case1_runs[KIND_HELD], case1_runs[KIND_READ], case1_runs[KIND_AGAIN]);
    $display("case 1: fabric resets of 8 to 15 cycles, at most %0d wait states, %0d data phases completed at the second edge out of reset",
             waits_worst, late_completions);
    $display("case 1: with a second pulse, %0d writes completed between the pulses and %0d transfers waited past a second fall of fab_rst_n",
             case1_between, refall_completions);
    $display("case 1: %0d writes at the first three edges after fab_rst_n rose, with two, one and no wait states",
             release_checks);
  endtask

  // --------------------------------------------------------------------------
  // Case 2a: CTRL written to 0 across a core reset
  // --------------------------------------------------------------------------

  int  case2a_runs        = 0;
  int  case2a_strict      = 0;
  int  case2a_measured    = 0;
  real case2a_rise_worst  = 0.0;

  task automatic configure_enabled();
    for (int i = 0; i < 8; i++) begin
      u_ahb.write(ADDR_COST + 12'(4 * i), 32'(random64()));
    end
    u_ahb.write(ADDR_LANE_EN, 32'(random64()) | 32'd1);
    u_ahb.write(ADDR_CTRL, 32'd1);
  endtask

  // The CTRL write completes at the first fabric edge offset core cycles
  // after the core logic enters reset, and a group waits at the write port
  // from then on.
  task automatic case2a_scenario(input int length, input int offset);
    real    entry_time;
    real    write_edge;
    real    written;
    real    leave_time;
    real    enabled;
    real    rise;
    real    hold_until;
    longint start_cycle;

    configure_enabled();
    start_cycle = core_cycle;
    while (core_cycle < start_cycle + int'(2.0 * ready_bound / core_ns)) @(posedge core_clk);

    entry_time = next_core_edge() + core_ns * $ceil((12.0 * fab_ns + (offset < 0 ? -real'(offset) : 0.0) * core_ns) / core_ns);
    write_edge = fab_edge_at_or_after(entry_time + real'(offset) * core_ns);
    fork
      begin
        while ($realtime < entry_time - 3.0 * core_ns - 1.0e-3) @(posedge core_clk);
        core_reset_request = length;
      end
      begin
        while ($realtime < write_edge - 2.0 * fab_ns - 1.0e-3) @(posedge fab_clk);
        u_ahb.queue_write(ADDR_CTRL, 32'd0);
        u_ahb.wait_idle();
        #(fab_ns / 4.0);
        group_active = 1'b1;
      end
    join
    written = last_ctrl_time;
    if (written < write_edge - 1.0e-3 || written > write_edge + 1.0e-3) begin
      fail("bench: the CTRL write did not complete at its planned edge");
    end

    // Through the reset and twice the bound after it
    while (core_reset_request != 0 || core_reset_left != 0 || !core_sync2) @(posedge core_clk);
    @(negedge core_clk);
    leave_time = core_leave_time;
    rise_watch = 1'b1;
    hold_until = ((leave_time > written) ? leave_time : written) + 2.0 * ready_bound;
    while ($realtime < hold_until) @(posedge core_clk);
    if (written + ready_bound < leave_time) begin
      case2a_strict = case2a_strict + 1;
    end

    // ENABLE again, and wr_ready within the bound
    if (rise_watch) begin
      u_ahb.write(ADDR_CTRL, 32'd1);
      enabled = last_ctrl_time;
      while (rise_watch && $realtime - enabled < 3.0 * ready_bound) @(negedge core_clk);
      if (rise_watch) begin
        fail($sformatf("wr_ready did not rise within %0.2f ns after ENABLE was written 1", 3.0 * ready_bound));
      end else begin
        rise = rise_time - enabled;
        case2a_measured = case2a_measured + 1;
        if (rise > case2a_rise_worst) begin
          case2a_rise_worst = rise;
        end
        if (rise > ready_bound) begin
          fail($sformatf("wr_ready rose %0.2f ns after ENABLE was written 1, the bound is %0.2f ns", rise, ready_bound));
        end
      end
    end else begin
      if (written + ready_bound < leave_time) begin
        $display("case 2a: reset of %0d cycles, CTRL written 0 %0d cycles after its entry, beat 0 accepted %0.1f core cycles after the core logic left reset",
                 length, offset, (beat0_time - leave_time) / core_ns);
      end
      u_ahb.write(ADDR_CTRL, 32'd1);
    end
    rise_watch = 1'b0;

    // Rest of the group, then no group in flight
    start_cycle = core_cycle;
    while (group_active) begin
      if (core_cycle > start_cycle + 2000) begin
        abort("the group at the write port was not accepted");
      end
      @(posedge core_clk);
    end
    start_cycle = core_cycle;
    while (core_cycle < start_cycle + 600) @(posedge core_clk);
    case2a_runs = case2a_runs + 1;
  endtask

  task automatic case2a();
    int long_length;
    int offsets_short [$];
    int offsets_long [$];
    current_case = CASE_2A;
    bus_owner(1'b0);
    long_length = int'($ceil(350.0 / core_ns));
    for (int offset = -6; offset <= core_reset_cycles + 2; offset++) begin
      offsets_short.push_back(offset);
    end
    offsets_long = {-8, -3, 0, 1, 2, 3, 5, 10, 20, 40, long_length / 2, long_length - 40, long_length - 20,
                    long_length - 10, long_length - 5, long_length - 3, long_length - 1, long_length + 1};
    foreach (offsets_short[i]) begin
      case2a_scenario(core_reset_cycles, offsets_short[i]);
    end
    foreach (offsets_long[i]) begin
      case2a_scenario(long_length, offsets_long[i]);
    end
    $display("case 2a: %0d core resets of %0d and %0d cycles, CTRL written 0 from 8 cycles before the entry to 2 after the release, %0d of them more than the bound before the release",
             case2a_runs, core_reset_cycles, long_length, case2a_strict);
    $display("case 2a: wr_ready rose at worst %0.2f ns after ENABLE was written 1 (bound %0.2f ns with the port register), %0d rises measured",
             case2a_rise_worst, ready_bound, case2a_measured);
  endtask

  // --------------------------------------------------------------------------
  // Case 2b: counter copies after a fabric reset
  // --------------------------------------------------------------------------

  real round_ns            = 0.0;
  int  sweep_points        = 0;
  int  sweep_before        = 0;
  real sweep_advance_worst = 0.0;
  real sweep_age_worst     = 0.0;
  real sweep_age_best      = 1.0e9;

  // Reads ERRORS back to back and returns the edge of the next new copy. The
  // last read is still in its data phase on return and completes two edges
  // after the copy.
  task automatic read_until_capture(output real capture_time, input int limit);
    int unsigned id;
    int unsigned checked;
    logic [31:0] previous;
    logic        have_previous;
    longint      deadline;
    capture_time  = -1.0;
    have_previous = 1'b0;
    checked       = own_done;
    deadline      = fab_edge + limit;
    id            = queue_op(ADDR_ERRORS, 1'b0, 32'd0);
    while (capture_time < 0.0) begin
      if (fab_edge > deadline) begin
        abort("no new status copy was seen while reading ERRORS back to back");
      end
      if (op_issued == own_taken) begin
        id = queue_op(ADDR_ERRORS, 1'b0, 32'd0);
      end
      fab_step();
      while (checked < own_done) begin
        checked = checked + 1;
        if (have_previous && own_rdata[checked % 1024] != previous && capture_time < 0.0) begin
          capture_time = fab_phase_ns + real'(own_done_edge[checked % 1024] - 2) * fab_ns;
        end
        previous      = own_rdata[checked % 1024];
        have_previous = 1'b1;
      end
    end
  endtask

  function automatic real address_time(input int unsigned id);
    return fab_phase_ns + real'(own_addr_edge[id % 1024] - 1) * fab_ns;
  endfunction

  // Reads ERRORS back to back from first_edge until the first copy. Gives
  // its age at the read's address phase and how long before the fabric logic
  // left reset it was taken.
  task automatic first_copy(input longint first_edge, input int limit, output real age, output real advance,
                            output logic found);
    int unsigned id;
    int unsigned first_id;
    int unsigned checked;
    logic [31:0] value;
    real         copy_time;
    found    = 1'b0;
    age      = 0.0;
    advance  = 0.0;
    checked  = own_done;
    first_id = queue_op(ADDR_ERRORS, 1'b0, 32'd0, first_edge);
    id       = first_id;
    while (!found && checked < first_id + limit - 1) begin
      if (fab_edge > first_edge + limit + 40) begin
        abort("the reads after a fabric reset did not complete");
      end
      if (id < first_id + limit - 1 && op_issued == own_taken) begin
        id = queue_op(ADDR_ERRORS, 1'b0, 32'd0);
      end
      fab_step();
      while (checked < own_done && !found) begin
        checked = checked + 1;
        value   = own_rdata[checked % 1024];
        if (value != 0 && copy_edge_last.exists(value)) begin
          copy_time = copy_edge_last[value];
          age       = (address_time(checked) - copy_time) / fab_ns;
          advance   = (file_leave_time - copy_time) / fab_ns;
          found     = 1'b1;
        end
      end
    end
    wait_op(op_issued, fab_edge + 40);
  endtask

  task automatic case2b();
    real         capture_time;
    real         previous_capture;
    real         fall_time;
    real         age;
    real         advance;
    logic        found;
    logic [31:0] value;
    longint      origin;
    longint      leave_edge;
    int unsigned id;
    int          steps;
    current_case = CASE_2B;
    bus_owner(1'b1);
    copy_edge_last.delete();
    count_log_on = 1'b1;
    cor_stream   = 1'b1;
    fab_step(40);

    // Length of a handshake round, from the copies seen by back-to-back reads
    read_until_capture(previous_capture, 100);
    for (int i = 0; i < 8; i++) begin
      read_until_capture(capture_time, 100);
      if (capture_time - previous_capture > round_ns) begin
        round_ns = capture_time - previous_capture;
      end
      previous_capture = capture_time;
    end
    $display("case 2b: status copies every %0.2f ns at most while the counter runs", round_ns);

    // Long resets, the first read from two edges before the logic leaves reset
    // to two after
    for (int first = -2; first <= 2; first++) begin
      fab_step(4);
      origin     = fab_edge;
      leave_edge = origin + LONG_FAB_RESET + 3;
      queue_pin(origin, 1'b0);
      queue_pin(origin + LONG_FAB_RESET, 1'b1);
      for (int i = 0; i < 100; i++) begin
        id = queue_op(ADDR_ERRORS, 1'b0, 32'd0, (i == 0) ? leave_edge + first : 0);
      end
      wait_op(id, leave_edge + 200);
      if (file_leave_edge != leave_edge) begin
        fail("bench: the register file left reset at another edge than planned");
      end
      value = own_rdata[(id - 99) % 1024];
      if (value != 0 && copy_edge_last.exists(value)) begin
        $display("case 2b: fabric reset of %0d cycles, 100 reads from edge %0d relative to the logic leaving reset, the first returns %0d, a copy %0.2f fab_clk cycles old",
                 LONG_FAB_RESET, first, value, (address_time(id - 99) - copy_edge_last[value]) / fab_ns);
      end else begin
        $display("case 2b: fabric reset of %0d cycles, 100 reads from edge %0d relative to the logic leaving reset, the first returns %0d",
                 LONG_FAB_RESET, first, value);
      end
    end

    // Short resets stepped through a round
    steps = int'($ceil(round_ns / sweep_step_ns)) + 1;
    for (int length = fab_reset_cycles; length <= 8; length++) begin
      for (int k = 0; k < steps; k++) begin
        read_until_capture(capture_time, 100);
        // The fall sits 30 ps off the 0.1 ns grid, so it never meets an edge
        fall_time = capture_time + 2.0 * fab_ns + 0.03 + real'(k) * sweep_step_ns;
        fork
          begin
            #(fall_time - $realtime);
            fab_pin = 1'b0;
            #(real'(length) * fab_ns);
            fab_pin = 1'b1;
          end
        join_none
        id = file_leave_count;
        while (file_leave_count == id) fab_step();
        first_copy(fab_edge + 1, 40, age, advance, found);
        sweep_points = sweep_points + 1;
        if (!found) begin
          fail($sformatf("no status copy read within 40 reads after a fabric reset of %0d cycles", length));
        end else begin
          $display("sweep: reset %0d cycles from %0.2f ns after a copy: first copy %0.2f fab_clk cycles old, taken %0.2f cycles %s the logic left reset",
                   length, fall_time - capture_time, age, (advance > 0.0) ? advance : -advance, (advance > 0.0) ? "before" : "after");
          if (advance > 0.0) begin
            fail($sformatf("the first status copy after a fabric reset of %0d cycles was taken %0.2f fab_clk cycles before the logic left reset",
                           length, advance));
            sweep_before = sweep_before + 1;
            if (advance > sweep_advance_worst) begin
              sweep_advance_worst = advance;
            end
          end
          if (age > sweep_age_worst) begin
            sweep_age_worst = age;
          end
          if (age < sweep_age_best) begin
            sweep_age_best = age;
          end
        end
      end
    end
    cor_stream = 1'b0;
    $display("case 2b: 5 fabric resets of %0d cycles, reads of ERRORS at worst %0.2f fab_clk cycles old (bound %0d), %0d reads of 0 after a reset",
             LONG_FAB_RESET, status_age_worst, STATUS_CYCLES, status_zero_reads);
    $display("case 2b: %0d fabric resets of %0d to 8 cycles in %0.2f ns steps over a round of %0.2f ns",
             sweep_points, fab_reset_cycles, sweep_step_ns, round_ns);
    $display("case 2b: first copy after a short reset %0.2f to %0.2f fab_clk cycles old, taken before the logic left reset in %0d of %0d, by at most %0.2f fab_clk cycles",
             sweep_age_best, sweep_age_worst, sweep_before, sweep_points, sweep_advance_worst);
  endtask

  // --------------------------------------------------------------------------
  // Main program
  // --------------------------------------------------------------------------

  longint      power_up_edge;
  logic [31:0] power_up_value;
  logic        hreadyout_at_release;

  initial begin
    read_settings();
    rng_state       = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    core_reset_left = core_reset_cycles;
    fork
      run_core_clock();
      run_fab_clock();
    join_none
    $display("outcomes: LANES %0d, core %0.3f ns, fabric %0.3f ns from %0.4f ns, core reset %0d cycles, fabric reset %0d cycles",
             LANES, core_ns, fab_ns, fab_phase_ns, core_reset_cycles, fab_reset_cycles);
    $display("outcomes: configuration bound %0.2f ns, status bound %0.2f ns", config_bound, status_bound);

    // Power-up from a transfer state that no address phase made: a stalled
    // word write of COST_LO[0]. With hready taken from hreadyout it would hold
    // itself through the reset and then write the bus's noise.
    dut.u_ahb_regs.active_q    = 1'b1;
    dut.u_ahb_regs.hreadyout_q = 1'b0;
    dut.u_ahb_regs.write_q     = 1'b1;
    dut.u_ahb_regs.address_q   = ADDR_COST;
    dut.u_ahb_regs.size_q      = 3'd2;

    // Power-up with fab_rst_n low for 16 ns after core_rst_n falls
    power_up_edge = longint'($ceil(16.0 / fab_ns)) + 1;
    queue_pin(power_up_edge, 1'b1);
    while (fab_edge < power_up_edge) fab_step();
    hreadyout_at_release = hreadyout;
    if (hreadyout !== 1'b1) begin
      fail("hreadyout is not 1 at the end of the power-up fabric reset");
    end
    while (core_reset_left != 0 || !core_sync2 || file_leave_count == 0) fab_step();
    fab_step(4);
    own_read(ADDR_COST, power_up_value);
    if (power_up_value !== 32'd0) begin
      fail($sformatf("COST_LO[0] reads 0x%08h after power-up, a write from the start state landed", power_up_value));
    end
    $display("start: power-up from a stalled write of COST_LO[0], fab_rst_n low to edge %0d, hreadyout %b at its end, COST_LO[0] 0x%08h",
             power_up_edge, hreadyout_at_release, power_up_value);
    monitor_on     = 1'b1;
    core_checks_on = 1'b1;

    case1();
    case2a();
    case2b();
    finish_run();
  end

  initial begin
    #(time_limit_us * 1000.0);
    abort("the run did not finish within its time limit");
  end

endmodule
