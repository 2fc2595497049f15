// ----------------------------------------------------------------------------
// shp_top.sv : trellis shaping encoder and read inverse
// ----------------------------------------------------------------------------

module shp_top #(
  parameter int LANES = 8
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                fab_clk,
  input  logic                fab_rst_n,

  // write input
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [15*LANES-1:0] wr_data,
  input  logic [1:0]          wr_zone,

  // user data output
  output logic                usr_valid,
  output logic                usr_first,
  output logic [15*LANES-1:0] usr_data,

  // shaped output
  output logic                shp_valid,
  output logic [16*LANES-1:0] shp_data,

  // corrected input
  input  logic                cor_valid,
  input  logic                cor_first,
  input  logic [16*LANES-1:0] cor_data,

  // AHB-Lite slave
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [2:0]          hburst,
  input  logic [3:0]          hprot,
  input  logic                hmastlock,
  input  logic                hready,
  input  logic [31:0]         hwdata,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,

  // scan
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,
  input  logic                scan_en,
  input  logic                scan_mode
);

  localparam int WORD_BITS   = 16 * LANES;
  localparam int CONFIG_BITS = 1 + LANES + 256;

  // Chains are stitched in the flow
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{hburst, hprot, hmastlock, scan_in};

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic fab_rst_core_n;
  logic core_rst_fab_n;
  logic core_reset;

  shp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  shp_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  // fabric reset seen by the core shadow
  shp_sync u_fab_reset_core_sync (
    .clk (core_clk),
    .d   (fab_rst_sync_n),
    .q   (fab_rst_core_n)
  );

  // Core reset pin seen by the AHB slave, through a synchronizer of its own.
  // It is taken from the pin, not from the core's synchronized reset, so that
  // the slave sees both resets two fabric edges after the pins fall.
  shp_sync u_core_reset_fab_sync (
    .clk (fab_clk),
    .d   (core_rst_n),
    .q   (core_rst_fab_n)
  );

  assign core_reset = ~core_rst_sync_n;

  // --------------------------------------------------------------------------
  // AHB-Lite slave and configuration
  // --------------------------------------------------------------------------

  logic [CONFIG_BITS-1:0] config_master;
  logic [CONFIG_BITS-1:0] config_holding;
  logic                   config_load;
  logic [127:0]           status_counters;
  logic [127:0]           status_holding;
  logic                   status_capture;

  shp_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .clk            (fab_clk),
    .rst_n          (fab_rst_sync_n),
    .core_rst_n     (core_rst_fab_n),
    .fab_pin_rst_n  (fab_rst_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hwdata         (hwdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .config_master  (config_master),
    .status_holding (status_holding),
    .status_capture (status_capture)
  );

  shp_cfg_cdc #(
    .CONFIG_BITS (CONFIG_BITS),
    .STATUS_BITS (128)
  ) u_cfg_cdc (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_sync_n),
    .fab_pin_rst_n   (fab_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .config_master   (config_master),
    .config_holding  (config_holding),
    .config_load     (config_load),
    .status_counters (status_counters),
    .status_holding  (status_holding),
    .status_capture  (status_capture)
  );

  logic             shadow_clk;
  logic             shadow_clock_enable;
  logic             shadow_enable;
  logic [LANES-1:0] shadow_lane_enable;
  logic [7:0][1:0]  search_zone;
  logic [63:0]      zone_table;
  logic             group_accepted;
  logic             group_emitted;
  logic             segment_started;
  logic             write_error;
  logic             read_error;

  shp_clock_gate u_shadow_gate (
    .clk        (core_clk),
    .enable    (shadow_clock_enable | core_reset),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  shp_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .clk                 (core_clk),
    .shadow_clk          (shadow_clk),
    .rst_n               (core_rst_sync_n),
    .fab_rst_n_core      (fab_rst_core_n),
    .config_holding      (config_holding),
    .config_load         (config_load),
    .shadow_clock_enable (shadow_clock_enable),
    .shadow_enable       (shadow_enable),
    .shadow_lane_enable  (shadow_lane_enable),
    .search_zone         (search_zone),
    .zone_table          (zone_table),
    .group_accepted      (group_accepted),
    .group_emitted       (group_emitted),
    .segment_started     (segment_started),
    .write_error         (write_error),
    .read_error          (read_error),
    .status_counters     (status_counters)
  );

  // --------------------------------------------------------------------------
  // Write port and fill
  // --------------------------------------------------------------------------

  logic                 fill_clk;
  logic                 fill_clock_enable;
  logic                 fill_write;
  logic [7:0]           fill_address;
  logic [1:0]           fill_bank;
  logic [1:0]           fill_zone;
  logic                 fill_last;
  logic [WORD_BITS-1:0] fill_data;

  shp_clock_gate u_fill_gate (
    .clk        (core_clk),
    .enable    (fill_clock_enable | core_reset),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  shp_wr_if #(
    .LANES (LANES)
  ) u_wr_if (
    .clk               (core_clk),
    .fill_clk          (fill_clk),
    .rst_n             (core_rst_sync_n),
    .shadow_enable     (shadow_enable),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_data           (wr_data),
    .wr_zone           (wr_zone),
    .fill_clock_enable (fill_clock_enable),
    .fill_write        (fill_write),
    .fill_address      (fill_address),
    .fill_bank         (fill_bank),
    .fill_zone         (fill_zone),
    .fill_last         (fill_last),
    .fill_data         (fill_data),
    .group_accepted    (group_accepted),
    .write_error       (write_error)
  );

  // --------------------------------------------------------------------------
  // Bank channel
  // --------------------------------------------------------------------------

  logic                 search_read_clk;
  logic                 search_read_clock_enable;
  logic                 trace_out_clk;
  logic                 trace_out_clock_enable;
  logic [3:0]           data_chip_enable;
  logic [3:0]           data_write_enable;
  logic [3:0][7:0]      data_address;
  logic [127:0]         data_write_data;
  logic [3:0][127:0]    data_read_data;
  logic [1:0]           surv_chip_enable;
  logic [1:0]           surv_write_enable;
  logic [1:0][7:0]      surv_address;
  logic [127:0]         surv_write_data;
  logic [1:0][127:0]    surv_read_data;
  logic [WORD_BITS-1:0] decisions;
  logic [WORD_BITS-1:0] search_word;
  logic [WORD_BITS-1:0] trace_word;
  logic [WORD_BITS-1:0] trace_decisions;
  logic [WORD_BITS-1:0] shaped_word;
  logic [LANES-1:0]     table_load;
  logic [LANES-1:0]     acs_first;
  logic [LANES-1:0]     tbu_first;
  logic [LANES-1:0]     tbu_lane_enable;
  logic [LANES-1:0]     search_clock_enable;
  logic [LANES-1:0]     trace_clock_enable;
  logic                 shaped_valid;

  shp_clock_gate u_search_read_gate (
    .clk        (core_clk),
    .enable    (search_read_clock_enable | core_reset),
    .scan_en   (scan_en),
    .gated_clk (search_read_clk)
  );

  shp_clock_gate u_trace_out_gate (
    .clk        (core_clk),
    .enable    (trace_out_clock_enable | core_reset),
    .scan_en   (scan_en),
    .gated_clk (trace_out_clk)
  );

  shp_bank_ctl #(
    .LANES (LANES)
  ) u_bank_ctl (
    .clk                      (core_clk),
    .search_read_clk          (search_read_clk),
    .trace_out_clk            (trace_out_clk),
    .rst_n                    (core_rst_sync_n),
    .fill_write               (fill_write),
    .fill_address             (fill_address),
    .fill_bank                (fill_bank),
    .fill_zone                (fill_zone),
    .fill_last                (fill_last),
    .fill_data                (fill_data),
    .shadow_lane_enable       (shadow_lane_enable),
    .search_zone              (search_zone),
    .data_chip_enable         (data_chip_enable),
    .data_write_enable        (data_write_enable),
    .data_address             (data_address),
    .data_write_data          (data_write_data),
    .data_read_data           (data_read_data),
    .surv_chip_enable         (surv_chip_enable),
    .surv_write_enable        (surv_write_enable),
    .surv_address             (surv_address),
    .surv_write_data          (surv_write_data),
    .surv_read_data           (surv_read_data),
    .decisions                (decisions),
    .search_word              (search_word),
    .trace_word               (trace_word),
    .trace_decisions          (trace_decisions),
    .table_load               (table_load),
    .acs_first                (acs_first),
    .tbu_first                (tbu_first),
    .tbu_lane_enable          (tbu_lane_enable),
    .search_clock_enable      (search_clock_enable),
    .trace_clock_enable       (trace_clock_enable),
    .search_read_clock_enable (search_read_clock_enable),
    .trace_out_clock_enable   (trace_out_clock_enable),
    .shaped_valid             (shaped_valid),
    .group_emitted            (group_emitted)
  );

  // --------------------------------------------------------------------------
  // Data banks
  // --------------------------------------------------------------------------

  shp_sram_256x128 u_data0 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .chip_enable  (data_chip_enable[0]),
    .write_enable (data_write_enable[0]),
    .address      (data_address[0]),
    .write_data   (data_write_data),
    .read_data    (data_read_data[0])
  );

  shp_sram_256x128 u_data1 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .chip_enable  (data_chip_enable[1]),
    .write_enable (data_write_enable[1]),
    .address      (data_address[1]),
    .write_data   (data_write_data),
    .read_data    (data_read_data[1])
  );

  shp_sram_256x128 u_data2 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .chip_enable  (data_chip_enable[2]),
    .write_enable (data_write_enable[2]),
    .address      (data_address[2]),
    .write_data   (data_write_data),
    .read_data    (data_read_data[2])
  );

  shp_sram_256x128 u_data3 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .chip_enable  (data_chip_enable[3]),
    .write_enable (data_write_enable[3]),
    .address      (data_address[3]),
    .write_data   (data_write_data),
    .read_data    (data_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Survivor banks
  // --------------------------------------------------------------------------

  shp_sram_256x128 u_surv0 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .chip_enable  (surv_chip_enable[0]),
    .write_enable (surv_write_enable[0]),
    .address      (surv_address[0]),
    .write_data   (surv_write_data),
    .read_data    (surv_read_data[0])
  );

  shp_sram_256x128 u_surv1 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .chip_enable  (surv_chip_enable[1]),
    .write_enable (surv_write_enable[1]),
    .address      (surv_address[1]),
    .write_data   (surv_write_data),
    .read_data    (surv_read_data[1])
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        search_clk;
    logic        trace_clk;
    logic [79:0] coded_cost;

    shp_clock_gate u_search_gate (
      .clk       (core_clk),
      .enable    (search_clock_enable[l] | core_reset),
      .scan_en   (scan_en),
      .gated_clk (search_clk)
    );

    shp_clock_gate u_trace_gate (
      .clk       (core_clk),
      .enable    (trace_clock_enable[l] | core_reset),
      .scan_en   (scan_en),
      .gated_clk (trace_clk)
    );

    shp_bmu u_bmu (
      .clk         (search_clk),
      .rst_n       (core_rst_sync_n),
      .table_load  (table_load[l]),
      .table_in    (zone_table),
      .word_in     (search_word[16*l +: 16]),
      .coded_cost  (coded_cost)
    );

    shp_acs u_acs (
      .clk         (search_clk),
      .rst_n       (core_rst_sync_n),
      .first       (acs_first[l]),
      .coded_cost  (coded_cost),
      .decision    (decisions[16*l +: 16])
    );

    shp_tbu u_tbu (
      .clk         (trace_clk),
      .rst_n       (core_rst_sync_n),
      .first       (tbu_first[l]),
      .decision_in (trace_decisions[16*l +: 16]),
      .lane_enable (tbu_lane_enable[l]),
      .word_in     (trace_word[16*l +: 16]),
      .shaped_word (shaped_word[16*l +: 16])
    );
  end

  // --------------------------------------------------------------------------
  // East output
  // --------------------------------------------------------------------------

  shp_sh_out #(
    .LANES (LANES)
  ) u_sh_out (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .shaped_valid  (shaped_valid),
    .shaped_word   (shaped_word),
    .shp_valid     (shp_valid),
    .shp_data      (shp_data)
  );

  // --------------------------------------------------------------------------
  // Read inverse
  // --------------------------------------------------------------------------

  logic read_clk;
  logic read_clock_enable;

  shp_clock_gate u_read_gate (
    .clk        (core_clk),
    .enable    (read_clock_enable | core_reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  shp_rd_inv #(
    .LANES (LANES)
  ) u_rd_inv (
    .clk               (core_clk),
    .read_clk          (read_clk),
    .rst_n             (core_rst_sync_n),
    .cor_valid         (cor_valid),
    .cor_first         (cor_first),
    .cor_data          (cor_data),
    .usr_valid         (usr_valid),
    .usr_first         (usr_first),
    .usr_data          (usr_data),
    .read_clock_enable (read_clock_enable),
    .segment_started   (segment_started),
    .read_error        (read_error)
  );

endmodule
