# ----------------------------------------------------------------------------
# scan_enable.tcl : scan enable timed in shift, for the timing models
# ----------------------------------------------------------------------------

# Sourced after shift.sdc by the sessions that write and check the timing
# models of shift. Sign-off holds scan_en at 1 in shift, so its own timing is
# never seen there. Here it is released, and each domain captures it against
# its own clock with the shift budget of 4,000 ps, 40 % of the period.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}[at_mean_arrival fab_clk] -add_delay -max 4000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival fab_clk] -add_delay -min 0 [get_ports scan_en]

# Each delay stands for the launch that one domain sees, so a path from one
# clock's delay to the other clock's registers is no real path.
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
set_false_path -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
