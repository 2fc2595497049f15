// ----------------------------------------------------------------------------
// shp_reset_tb.sv : four-state reset simulation of shp_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module shp_reset_tb;

  localparam int LANES     = 8;
  localparam int USER_BITS = 15 * LANES;
  localparam int CELL_BITS = 16 * LANES;

  // Minimum core reset in cycles, and the shortest fabric reset at power-up
  localparam int  CORE_RESET  = 16;
  localparam real FAB_RESET_NS = 16.0;

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever begin
      fab_clk = ~fab_clk;
      #1.25;
    end
  end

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
  logic [1:0]           htrans     = 2'b00;
  logic                 hwrite     = 1'b0;
  logic [2:0]           hsize      = 3'd2;
  logic [31:0]          hwdata     = '0;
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
    .hburst     (3'd0),
    .hprot      (4'd3),
    .hmastlock  (1'b0),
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

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int core_edges = 0;
  int fab_edges  = 0;
  int misses     = 0;
  int checks     = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge fab_clk) fab_edges <= fab_edges + 1;

  function automatic void miss(input string what);
    if (misses < 20) begin
      $display("RESET MISS %s at %0.1f ns", what, $realtime);
    end
    misses = misses + 1;
  endfunction

  // The reset has acted once its synchronizer has filled and one more edge
  // has cleared the logic behind it; one edge is left for a late sample.
  always @(negedge core_clk) begin
    if (core_edges >= 4) begin
      checks = checks + 1;
      if ($isunknown(wr_ready))  miss("wr_ready unknown");
      if ($isunknown(shp_valid)) miss("shp_valid unknown");
      if ($isunknown(usr_valid)) miss("usr_valid unknown");
      if ($isunknown(usr_first)) miss("usr_first unknown");
      if (shp_valid !== 1'b1 && shp_data !== '0) miss("shp_data not 0 while shp_valid is 0");
      if (usr_valid !== 1'b1 && usr_data !== '0) miss("usr_data not 0 while usr_valid is 0");
      if (shp_valid === 1'b1 && $isunknown(shp_data)) miss("shp_data unknown in a shaped beat");
      if (usr_valid === 1'b1 && $isunknown(usr_data)) miss("usr_data unknown in a user beat");
      if (usr_valid !== 1'b1 && usr_first === 1'b1) miss("usr_first high while usr_valid is 0");
    end
  end

  always @(negedge fab_clk) begin
    if (fab_edges >= 4) begin
      checks = checks + 1;
      if ($isunknown(hreadyout)) miss("hreadyout unknown");
      if ($isunknown(hresp))     miss("hresp unknown");
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus: both resets at minimum length, then one group
  // --------------------------------------------------------------------------

  // Single-beat AHB write, driven at falling edges
  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge fab_clk);
    while (hreadyout !== 1'b1) @(negedge fab_clk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = 1'b1;
    @(negedge fab_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    while (hreadyout !== 1'b1) @(negedge fab_clk);
    @(negedge fab_clk);
  endtask

  int shaped_beats = 0;
  int user_beats   = 0;

  // Shaped beats return as corrected beats in the same cycle
  always @(negedge core_clk) begin
    cor_valid <= shp_valid === 1'b1;
    cor_first <= shp_valid === 1'b1 && shaped_beats == 0;
    cor_data  <= (shp_valid === 1'b1) ? shp_data : '0;
    if (shp_valid === 1'b1) shaped_beats = shaped_beats + 1;
    if (usr_valid === 1'b1) user_beats = user_beats + 1;
  end

  initial begin
    fork
      begin
        repeat (CORE_RESET) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        #(FAB_RESET_NS);
        fab_rst_n = 1'b1;
      end
    join
    repeat (40) @(negedge core_clk);

    ahb_write(12'h010, 32'h3141_5926);
    ahb_write(12'h014, 32'h5358_9793);
    ahb_write(12'h000, 32'h0000_0001);

    // One group of known data once the enable has reached the core
    repeat (200) @(negedge core_clk);
    if (wr_ready !== 1'b1) miss("wr_ready not 1 after ENABLE was written");
    for (int beat = 0; beat < 256; beat++) begin
      wr_valid = 1'b1;
      wr_data  = {8{15'(beat * 97 + 5)}};
      @(negedge core_clk);
    end
    wr_valid = 1'b0;
    wr_data  = '0;
    repeat (800) @(negedge core_clk);
    if (shaped_beats != 256) miss($sformatf("%0d shaped beats, expected 256", shaped_beats));
    if (user_beats != 256) miss($sformatf("%0d user beats, expected 256", user_beats));

    if (misses == 0) begin
      $display("%0d checks, %0d shaped and %0d user beats", checks, shaped_beats, user_beats);
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d misses", misses);
    end
    $finish;
  end

endmodule
