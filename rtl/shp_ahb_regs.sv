// ----------------------------------------------------------------------------
// shp_ahb_regs.sv : AHB-Lite slave and fabric register file
// ----------------------------------------------------------------------------

module shp_ahb_regs #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst_n,
  input  logic                   fab_pin_rst_n,

  // AHB-Lite slave
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,

  // configuration master copy
  output logic [1+LANES+256-1:0] config_master,

  // status copy
  input  logic [127:0]           status_holding,
  input  logic                   status_capture
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_LANE_EN    = 12'h004;
  localparam logic [11:0] ADDR_INFO       = 12'h008;
  localparam logic [11:0] ADDR_COST       = 12'h010;
  localparam logic [11:0] ADDR_GROUPS_IN  = 12'h040;
  localparam logic [11:0] ADDR_GROUPS_OUT = 12'h044;
  localparam logic [11:0] ADDR_SEGMENTS   = 12'h048;
  localparam logic [11:0] ADDR_ERRORS     = 12'h04C;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  // The address phase is captured in and out of reset, so that a transfer
  // issued while the register file is in reset is kept and waits.
  logic        active_q;
  logic [11:0] address_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic        active_next;
  logic        write_next;
  logic [11:2] word_address_next;
  logic        unused_htrans;

  // The fabric reset pin as sampled at the last edge. Both resets hold, as
  // the slave's own registers see them, while it is low and the fabric's copy
  // of the core reset pin is asserted.
  logic pin_rst_n_q;
  logic both_in_reset;

  // Kept apart from the fabric reset synchronizer's first stage, which
  // samples the same pin and must feed nothing but its second stage
  (* keep *)
  always_ff @(posedge clk) begin
    pin_rst_n_q <= fab_pin_rst_n;
  end

  assign both_in_reset = ~pin_rst_n_q & ~core_rst_n;

  // While both resets hold, a data phase ends at the next edge: a waiting
  // transfer is refused with the ERROR response below, and a stall that a
  // random power-up state left without a transfer ends idle. A transfer
  // sampled at that edge is kept and refused in turn.
  assign active_next       = hready ? (hsel & htrans[1]) : (active_q & ~both_in_reset);
  assign write_next        = hready ? hwrite : write_q;
  assign word_address_next = hready ? haddr[11:2] : address_q[11:2];

  // only NONSEQ and SEQ against IDLE and BUSY matter
  assign unused_htrans = htrans[0];

  always_ff @(posedge clk) begin
    active_q <= active_next;
  end

  always_ff @(posedge clk) begin
    if (hready) begin
      address_q <= haddr;
      write_q   <= hwrite;
      size_q    <= hsize;
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  // A data phase is stalled while the register file is in reset or the
  // fabric reset pin is low. The pin leads the synchronized reset by two
  // edges, so a data phase ends only at an edge at which the file is out of
  // reset, also when the reset comes again while it waits. A late sample of
  // the pin can only add a wait state.
  logic hreadyout_q;

  always_ff @(posedge clk) begin
    hreadyout_q <= ~(active_next & (~rst_n | ~fab_pin_rst_n));
  end

  // A data phase that waits while both resets hold gets the two-cycle ERROR
  // response: hresp rises in its waiting cycle, with hreadyout low, and stays
  // high in the next, in which hreadyout is high and the phase ends. The
  // transfer has no effect, since the file writes only when hreadyout is
  // high with the transfer still active.
  logic refuse;
  logic error_q;

  assign refuse = both_in_reset & active_q & ~hreadyout_q;

  always_ff @(posedge clk) begin
    error_q <= refuse;
  end

  logic       write_done;
  logic [3:0] byte_strobe;

  // hreadyout_q is 1 in a data phase only if the register file is out of
  // reset at the edge that ends it, and the file's reset overrides a write.
  assign write_done = active_q & write_q & hreadyout_q;

  always_comb begin
    case (size_q)
      3'd0:    byte_strobe = 4'b0001 << address_q[1:0];
      3'd1:    byte_strobe = address_q[1] ? 4'b1100 : 4'b0011;
      default: byte_strobe = 4'b1111;
    endcase
  end

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return merged;
  endfunction

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic                  enable_q;
  logic [LANES-1:0]      lane_enable_q;
  logic [7:0][31:0]      cost_q;
  logic [3:0][31:0]      status_q;
  logic                  enable_next;
  logic [LANES-1:0]      lane_enable_next;
  logic [7:0][31:0]      cost_next;
  logic [3:0][31:0]      status_next;

  // CTRL and LANE_EN hold all their bits in byte 0

  always_comb begin
    enable_next      = enable_q;
    lane_enable_next = lane_enable_q;
    cost_next        = cost_q;
    status_next      = status_capture ? status_holding : status_q;
    if (write_done) begin
      if (address_q[11:2] == ADDR_CTRL[11:2] && byte_strobe[0]) begin
        enable_next = hwdata[0];
      end
      if (address_q[11:2] == ADDR_LANE_EN[11:2] && byte_strobe[0]) begin
        lane_enable_next = hwdata[LANES-1:0];
      end
      for (int w = 0; w < 8; w++) begin
        if (address_q[11:2] == ADDR_COST[11:2] + 10'(w)) begin
          cost_next[w] = merge_bytes(cost_q[w], hwdata, byte_strobe);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q      <= 1'b0;
      lane_enable_q <= '1;
      cost_q        <= '0;
      status_q      <= '0;
    end else begin
      enable_q      <= enable_next;
      lane_enable_q <= lane_enable_next;
      cost_q        <= cost_next;
      status_q      <= status_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Read data comes from the next register values, so a read right after a
  // write to the same address returns the written value.
  logic [31:0] read_value;
  logic [31:0] hrdata_q;

  always_comb begin
    read_value = '0;
    case (word_address_next)
      ADDR_CTRL[11:2]:       read_value = {31'b0, enable_next};
      ADDR_LANE_EN[11:2]:    read_value = 32'(lane_enable_next);
      ADDR_INFO[11:2]:       read_value = 32'(LANES);
      ADDR_GROUPS_IN[11:2]:  read_value = status_next[0];
      ADDR_GROUPS_OUT[11:2]: read_value = status_next[1];
      ADDR_SEGMENTS[11:2]:   read_value = status_next[2];
      ADDR_ERRORS[11:2]:     read_value = status_next[3];
      default:               read_value = '0;
    endcase
    for (int w = 0; w < 8; w++) begin
      if (word_address_next == ADDR_COST[11:2] + 10'(w)) begin
        read_value = cost_next[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active_next && !write_next) begin
      hrdata_q <= read_value;
    end else begin
      hrdata_q <= '0;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp     = refuse | error_q;
  assign hrdata    = hrdata_q;

  // --------------------------------------------------------------------------
  // Configuration master copy
  // --------------------------------------------------------------------------

  // Cost words are ordered zone by zone, low word first, which gives each
  // zone's table with level i at bits 4i+3:4i.
  assign config_master = {cost_q, lane_enable_q, enable_q};

endmodule
