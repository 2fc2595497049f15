// ----------------------------------------------------------------------------
// shp_cfg_cdc.sv : configuration and status handshakes between clocks
// ----------------------------------------------------------------------------

module shp_cfg_cdc #(
  parameter int CONFIG_BITS = 265,
  parameter int STATUS_BITS = 128
) (
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   fab_pin_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // configuration, fabric to core
  input  logic [CONFIG_BITS-1:0] config_master,
  output logic [CONFIG_BITS-1:0] config_holding,
  output logic                   config_load,

  // status, core to fabric
  input  logic [STATUS_BITS-1:0] status_counters,
  output logic [STATUS_BITS-1:0] status_holding,
  output logic                   status_capture
);

  // --------------------------------------------------------------------------
  // Configuration, fabric side
  // --------------------------------------------------------------------------

  logic                   config_request_q;
  logic                   config_ack_fab;
  logic [CONFIG_BITS-1:0] config_holding_q;
  logic                   config_idle;

  // The holding register changes only while request and acknowledge are both
  // low, so it is stable whenever the core can sample it. A fabric reset
  // drops the request while the core may still be about to capture, so the
  // register holds during the reset.
  assign config_idle = ~config_request_q & ~config_ack_fab;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      config_request_q <= 1'b0;
    end else if (config_idle) begin
      config_request_q <= 1'b1;
    end else if (config_request_q && config_ack_fab) begin
      config_request_q <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst_n && config_idle) begin
      config_holding_q <= config_master;
    end
  end

  assign config_holding = config_holding_q;

  // --------------------------------------------------------------------------
  // Configuration, core side
  // --------------------------------------------------------------------------

  logic config_request_core;
  logic config_ack_q;

  shp_sync u_config_request_sync (
    .clk (core_clk),
    .d   (config_request_q),
    .q   (config_request_core)
  );

  // The acknowledge is held at 1 while the core logic is in reset, so the
  // fabric drops a request that it raised before or at the start of the
  // reset and loads a fresh copy only once the core has left reset and
  // dropped the acknowledge. A request still up when the reset ends is
  // acknowledged without a load.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_ack_q <= 1'b1;
    end else begin
      config_ack_q <= config_request_core;
    end
  end

  assign config_load = core_rst_n & config_request_core & ~config_ack_q;

  shp_sync u_config_ack_sync (
    .clk (fab_clk),
    .d   (config_ack_q),
    .q   (config_ack_fab)
  );

  // --------------------------------------------------------------------------
  // Status, core side
  // --------------------------------------------------------------------------

  logic                   status_request_q;
  logic                   status_ack_core;
  logic [STATUS_BITS-1:0] status_holding_q;
  logic                   status_idle;

  // No load during a core reset, which can drop the request while the fabric
  // is still capturing the holding register.
  assign status_idle = ~status_request_q & ~status_ack_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_request_q <= 1'b0;
    end else if (status_idle) begin
      status_request_q <= 1'b1;
    end else if (status_request_q && status_ack_core) begin
      status_request_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && status_idle) begin
      status_holding_q <= status_counters;
    end
  end

  assign status_holding = status_holding_q;

  // --------------------------------------------------------------------------
  // Status, fabric side
  // --------------------------------------------------------------------------

  logic status_request_fab;
  logic status_ack_q;

  shp_sync u_status_request_sync (
    .clk (fab_clk),
    .d   (status_request_q),
    .q   (status_request_fab)
  );

  // Held at 1 during a fabric reset in the same way, and from the first edge
  // that samples the pin low. The two edges gained let a request that the
  // core raised before it saw the acknowledge arrive before the fabric
  // leaves even a reset of the minimum length, so it is not taken.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !fab_pin_rst_n) begin
      status_ack_q <= 1'b1;
    end else begin
      status_ack_q <= status_request_fab;
    end
  end

  assign status_capture = fab_rst_n & status_request_fab & ~status_ack_q;

  shp_sync u_status_ack_sync (
    .clk (core_clk),
    .d   (status_ack_q),
    .q   (status_ack_core)
  );

endmodule
