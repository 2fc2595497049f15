# ----------------------------------------------------------------------------
# shp_eco.toml : sign-off of the trial metal-only ECO
# ----------------------------------------------------------------------------

include  = "signoff/shp_1100.limits.toml"
name     = "shp_eco"
design   = "build/eco/design.json"
patience = 4

# The released layout with the change of tests/eco/change.tcl on its spares,
# against the netlist synthesized from the patched RTL
[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/1_synth.v"
odb   = "$layout/12_meco.odb"
gds   = "$layout/12_meco.gds"

# Only wires and vias may change: cells, fill, pins and outline stay those of
# the released database.
[frozen]
start = "$layout/meco_start.odb"
keep  = ["base_layers", "pins", "outline"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909", FAB_PERIOD_PS = "2272.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock"]
reason = "an AHB-Lite register slave with zero wait states has no use for burst, protection or lock information"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ and BUSY like IDLE, so only htrans[1] decides"

[[allow]]
what   = "constant_output"
names  = ["hresp"]
reason = "every transfer completes with OKAY; the slave has no error response"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["fab_rst_n"]
to     = ["u_ahb_regs.active_q", "u_ahb_regs.hreadyout_q"]
modes  = ["func"]
reason = "the raw reset clears the AHB transfer flag and stall while the master is in reset; it is released while the bus is idle, when D equals Q, so no flop changes on the asynchronous edge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "reset ports, asynchronous at the pins, each through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from   = ["u_fab_reset_sync.stage2_q"]
reason = "the fabric's synchronized reset enters the core through its own two-stage synchronizer and clears the shadow enable"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.config_request_q", "u_cfg_cdc.config_ack_q", "u_cfg_cdc.status_request_q", "u_cfg_cdc.status_ack_q"]
reason = "four-phase request and acknowledge of the configuration and status copies, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.config_holding_q"]
to     = ["u_cfg.shadow_cost_q", "u_cfg.shadow_enable_q", "u_cfg.shadow_lane_enable_q"]
reason = "the fabric holding register is stable while the request is up; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.status_holding_q"]
to     = ["u_ahb_regs.hrdata_q", "u_ahb_regs.status_q"]
reason = "the core holding register is stable while the request is up; the fabric captures it on the synchronized request"

# ----------------------------------------------------------------------------
