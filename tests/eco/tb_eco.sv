// ----------------------------------------------------------------------------
// tb_eco.sv : directed test of the discarded-beat error count
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_eco;

  localparam int LANES     = 8;
  localparam int USER_BITS = 15 * LANES;
  localparam int CELL_BITS = 16 * LANES;

  localparam logic [11:0] ADDR_GROUPS_IN  = 12'h040;
  localparam logic [11:0] ADDR_GROUPS_OUT = 12'h044;
  localparam logic [11:0] ADDR_SEGMENTS   = 12'h048;
  localparam logic [11:0] ADDR_ERRORS     = 12'h04C;

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // No fabric edge meets a core edge
  initial begin
    #0.3;
    forever begin
      fab_clk = ~fab_clk;
      #1.25;
    end
  end

  logic                 core_rst_n = 1'b0;
  logic                 fab_rst_n;
  logic                 wr_ready;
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
    .wr_valid   (1'b0),
    .wr_ready   (wr_ready),
    .wr_data    ('0),
    .wr_zone    (2'd0),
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
  // Checks
  // --------------------------------------------------------------------------

  int          misses     = 0;
  int          checks     = 0;
  int unsigned user_beats = 0;

  always @(posedge core_clk) begin
    if (usr_valid === 1'b1) begin
      user_beats <= user_beats + 1;
    end
  end

  task automatic expect_value(input string name, input logic [11:0] addr, input int unsigned expected);
    logic [31:0] value;
    u_ahb.read(addr, value);
    checks = checks + 1;
    if (value !== expected) begin
      $display("ECO MISS %s reads %0d, expected %0d (%0.1f ns)", name, value, expected, $realtime);
      misses = misses + 1;
    end else begin
      $display("ECO CHECK %s reads %0d", name, value);
    end
  endtask

  // Counters are read once the last beat has been counted and copied, which
  // takes a few core cycles and at most 32 fabric cycles.
  task automatic expect_counters(input string step, input int unsigned segments, input int unsigned errors);
    repeat (8) @(negedge core_clk);
    repeat (40) @(negedge fab_clk);
    $display("ECO STEP %s", step);
    expect_value("GROUPS_IN", ADDR_GROUPS_IN, 0);
    expect_value("GROUPS_OUT", ADDR_GROUPS_OUT, 0);
    expect_value("SEGMENTS", ADDR_SEGMENTS, segments);
    expect_value("ERRORS", ADDR_ERRORS, errors);
  endtask

  task automatic expect_user_beats(input int unsigned expected);
    repeat (8) @(negedge core_clk);
    checks = checks + 1;
    if (user_beats != expected) begin
      $display("ECO MISS %0d user beats, expected %0d", user_beats, expected);
      misses = misses + 1;
    end else begin
      $display("ECO CHECK %0d user beats", user_beats);
    end
  endtask

  // --------------------------------------------------------------------------
  // Corrected-beat stimulus
  // --------------------------------------------------------------------------

  task automatic beat(input logic first);
    @(negedge core_clk);
    cor_valid = 1'b1;
    cor_first = first;
    cor_data  = {4{$urandom}};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      cor_valid = 1'b0;
      cor_first = 1'b0;
      cor_data  = '0;
    end
  endtask

  task automatic segment(input int beats);
    for (int i = 0; i < beats; i++) begin
      beat(i == 0);
    end
    idle(1);
  endtask

  task automatic discard(input int beats);
    repeat (beats) beat(1'b0);
    idle(1);
  endtask

  // --------------------------------------------------------------------------
  // Test program
  // --------------------------------------------------------------------------

  initial begin
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (40) @(negedge core_clk);
    u_ahb.wait_idle();
    expect_counters("after reset", 0, 0);

    // A run while waiting counts once, and idle cycles do not end it
    discard(5);
    expect_counters("five beats discarded while waiting", 0, 1);
    idle(3);
    discard(2);
    expect_counters("two more beats while still waiting", 0, 1);

    // A segment opens, closes after beat 255, and a new run counts again
    segment(256);
    expect_counters("one full segment", 1, 1);
    discard(4);
    expect_counters("four beats discarded after the segment", 1, 2);

    // A segment cut by cor_first still counts one error
    segment(100);
    segment(256);
    expect_counters("segment cut at beat 100", 3, 3);
    expect_user_beats(256 + 100 + 256);

    // A run that ends on the cycle before a segment opens
    beat(1'b0);
    beat(1'b0);
    segment(256);
    discard(2);
    expect_counters("run directly ahead of a segment", 4, 5);
    expect_user_beats(256 + 100 + 256 + 256);

    // The core reset clears the flag with the counters
    core_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    discard(3);
    expect_counters("three beats discarded after a core reset", 0, 1);

    if (misses == 0 && checks != 0) begin
      $display("ECO PASS %0d checks", checks);
    end else begin
      $display("ECO FAIL %0d of %0d checks missed", misses, checks);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("ECO FAIL the test did not finish within 200 us");
    $finish;
  end

endmodule
