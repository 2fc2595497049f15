# ----------------------------------------------------------------------------
# detail_place.tcl : repair, legal placement and setup repair of shp_top
# ----------------------------------------------------------------------------

source flow/common.tcl

load_design $build_dir/5_gpl.odb {slow fast}
read_constraints
check_constraints

# ----------------------------------------------------------------------------
# Ports, ties and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

foreach {cell pin} [concat $synth_tie_low $synth_tie_high] {
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    repair_tie_fanout -separation $tie_separation [get_name [get_property $lib_cell library]]/$cell/$pin
}

# No gain buffering, which buffers every heavily loaded net whatever its slack.
# Setup repair buffers the critical ones.
repair_design -max_utilization $max_utilization

fence_east_ports 1
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_timing_summary 6_place_before_repair

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization $max_utilization

fence_east_ports
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect
set unconnected [supply_problems]
if {[llength $unconnected]} {
    error "supply pins off their nets: [lrange $unconnected 0 9]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/6_place_$net.rpt
}

write_stage 6_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints
report_timing_summary 6_place_flow

# Functional mode as sign-off reads it: test ports held, setup at SS.
read_constraints $sdc_func 0
report_timing_summary 6_place_func
report_stage_paths $report_dir/6_place_stages.txt
set func_setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set func_setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set counts [threshold_counts]
set total  [tcl::mathop::+ {*}[dict values $counts]]
set report [open $report_dir/6_place.txt w]
puts $report [format "%-28s %10.1f" "func setup WNS (ps)" $func_setup_wns]
puts $report [format "%-28s %10.1f" "func setup TNS (ps)" $func_setup_tns]
puts $report [format "%-28s %10d" "standard cells" $total]
dict for {flavour count} $counts {
    puts $report [format "%-28s %10d  %5.1f%%" "cells $flavour" $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-28s %10.2f" "utilization (%)" [expr {100 * [utilization]}]]
close $report

if {[dict get $counts SL] > $slvt_share_limit * $total} {
    puts "SLVT share over [expr {100 * $slvt_share_limit}]% of the cells"
}

read_constraints $sdc_shift 0
report_timing_summary 6_place_shift
