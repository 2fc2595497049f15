# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints of shp_top
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF, as the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core period of the speed grade: 909 ps at 1.1 GHz, 1000 ps at 1.0 GHz. Each
# sign-off level sets CORE_PERIOD_PS in the environment, and the flow sets
# core_period_ps in its settings.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period_ps $::env(CORE_PERIOD_PS)
} elseif {![info exists core_period_ps]} {
    error "func.sdc: no core period, set CORE_PERIOD_PS to 909 or 1000"
}

# The fabric clock is 2,500 ps at both grades. Level shp_1100 signs it off
# at 2.5 core periods (FAB_PERIOD_PS), because its testbench and power
# workload run it there.
set fab_period_ps [expr {[info exists ::env(FAB_PERIOD_PS)] ? $::env(FAB_PERIOD_PS) : 2500}]

create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period_ps  [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The flow sets test_ports_free to time the scan inputs at the functional
# clocks, so that the shift paths get hold repair in the same session.
if {!([info exists ::test_ports_free] && $::test_ports_free)} {
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}

# Test mode is off, so the reset synchronizers are in use. The flow keeps it
# off too: the raw resets that the bypass passes are held in shift.
set_case_analysis 0 [get_ports scan_mode]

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
# West edge: write input and user-data output
# ----------------------------------------------------------------------------

source constraints/shp_ports.tcl

set_port_budget core_clk 400 {wr_* usr_*}

# ----------------------------------------------------------------------------
# East edge: shaped output and corrected read input
# ----------------------------------------------------------------------------

set_port_budget core_clk 650 {shp_* cor_*}

# ----------------------------------------------------------------------------
# North edge: AHB-Lite
# ----------------------------------------------------------------------------

set_port_budget fab_clk 1250 {h*}

# ----------------------------------------------------------------------------
# Resets and scan ports
# ----------------------------------------------------------------------------

set core_test_ports {scan_en scan_mode}
foreach chain {0 1 2 3 4 5 6} {
    lappend core_test_ports scan_in[$chain] scan_out[$chain]
}
set_port_budget core_clk 500  $core_test_ports
set_port_budget fab_clk  1250 {fab_rst_n scan_in[7] scan_out[7]}

# core_rst_n feeds a synchronizer in each domain, the core's own and the AHB
# slave's copy, so it is an asynchronous input. It starts at the core clock's
# ideal edge, and its wire to each first stage is bounded to half a core
# period instead of a port budget.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists for an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Each crossing ends in a synchronizer or in a
# register that loads held data after a synchronized request, so only the
# delay is bounded, to one core period of the faster grade at both grades.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Configuration, fabric reset and request into the core: the same bound as
# the status crossing above.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
