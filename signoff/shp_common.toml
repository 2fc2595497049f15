# ----------------------------------------------------------------------------
# shp_common.toml : sign-off settings shared by both speed grades
# ----------------------------------------------------------------------------

patience = 4

# The database that is signed off: the final stage, or the ECO round on it
[vars]
build = "build/shp"
stage = "11_eco"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "$build/1_synth.v"
odb   = "$build/$stage.odb"
gds   = "$build/$stage.gds"

# Hand-off views that integration reads first, committed under views/
[[rebuilt]]
committed = "views/shp_top.lef"
built     = "$build/views/shp_top.lef"

[[rebuilt]]
committed = "views/shp_top_*.lib"
built     = "$build/views/shp_top_*.lib"

# Spare cells for a metal-only ECO, with places and clusters
[[rebuilt]]
committed = "views/shp_top_spares.txt"
built     = "$build/views/shp_top_spares.txt"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The kit's behavioural model ORs a write into the old word.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# AHB transfers under a fabric reset and under both resets, at the ports only
[[extra_bench]]
top       = "shp_both_resets_tb"
files     = ["tests/both_resets/shp_both_resets_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [""]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"

# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["fab_rst_n"]
to     = ["u_ahb_regs.hreadyout_q", "u_ahb_regs.pin_rst_n_q"]
modes  = ["func"]
reason = "the raw fabric reset pin stalls a data phase two edges ahead of the synchronized reset, and a late sample adds or drops a wait state that the synchronized reset gives as well; its one-edge sample marks both resets for the AHB slave's ERROR response, and a late sample moves that response by one edge while the transfer waits, so that it still has no effect"

[[crossing]]
scheme = "other"
from   = ["fab_rst_n"]
to     = ["u_cfg_cdc.status_ack_q"]
modes  = ["func"]
reason = "the fabric pin sets the status acknowledge at the first edge that samples it low, ahead of the synchronized reset that holds it until the logic leaves reset; the pin rises while the synchronized reset still holds the flop, so only the set can meet the edge, and a late set is the synchronized reset's timing by one edge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "reset ports, asynchronous at the pins, each through a two-stage reset synchronizer in its own domain; the core reset pin also through a two-stage synchronizer in the fabric domain, the AHB slave's copy"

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
# Faults
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/skip_first_table_load.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/start_metric_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/start_decision_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_read_after_idle.patch"
fails = "bench"
