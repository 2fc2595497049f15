# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of shp_top
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF, as the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk  -period 10000 [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode passes the raw resets around the synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports core_rst_n]
# The fabric reset is held released as well, so that it never reaches the
# core's flops through the bypass within a shift.
set_case_analysis 1 [get_ports fab_rst_n]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Ports: 40% of the period on the clock of each domain
# ----------------------------------------------------------------------------

source constraints/shp_ports.tcl

set core_ports {wr_* usr_* shp_* cor_* core_rst_n scan_en scan_mode}
foreach chain {0 1 2 3 4 5 6} {
    lappend core_ports scan_in[$chain] scan_out[$chain]
}
set_port_budget core_clk 4000 $core_ports
set_port_budget fab_clk  4000 {h* fab_rst_n scan_in[7] scan_out[7]}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift. Each functional crossing ends in a
# synchronizer or in a held register, so only the delay is bounded.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Fabric into core: the same bound as above.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
