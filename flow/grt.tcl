# ----------------------------------------------------------------------------
# grt.tcl : global routing, repair on routed wires and antenna check
# ----------------------------------------------------------------------------

source flow/common.tcl

load_design $build_dir/7_cts.odb {slow fast}
set ::clock_tree_built 1
read_constraints
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the stage: a congested layout is fixed in the floorplan.
pin_access
global_route -congestion_report_file $report_dir/8_grt_congestion.rpt -verbose

# Setup is judged with the test ports held, hold with them free, as at the
# tree stage.
set test_ports [get_ports {scan_en scan_mode}]

estimate_parasitics -global_routing
set_case_analysis 0 $test_ports
report_timing_summary 8_grt_before_repair
unset_case_analysis $test_ports

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

repair_design -max_utilization $max_utilization

global_route -start_incremental
fence_east_ports
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_grt_congestion_design.rpt

# The wires are now known, so the hold margin shrinks from the tree stage's.
set hold_margin_ps 10

estimate_parasitics -global_routing
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization
unset_case_analysis $test_ports

# Hold on the east inputs is left to the ECO round, on routed parasitics. On
# global-route estimates the release 1.2 layout took delay cells of 76 ps at
# FF and 191 ps at SS on cor_data[125], whose routed hold slack at FF was
# then 53 ps. At 909 ps that input has no setup slack for the excess.
set east_inputs [east_input_nets]
set_dont_touch $east_inputs

# Each reset synchronizer's last stage starts its domain's reset tree and
# also feeds the next flop of its scan chain. The shift path needs hold delay
# that would otherwise sit on the driver's net, in front of the reset tree
# (-62.9 ps of setup at 909 ps in the first route of release 1.3.2), so the
# scan load gets a buffer and a net of its own, and the driver's net is kept
# out of the hold repair.
set scan_split_buffer BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reset_roots {}
foreach name {u_core_reset_sync.stage2_q$_DFF_P_ u_fab_reset_sync.stage2_q$_DFF_P_} {
    set flop [$block findInst $name]
    foreach term [$flop getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        lappend reset_roots [get_nets [[$term getNet] getName]]
        foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
                set pin [get_pins [[$load getInst] getName]/SI]
                lassign [$load getAvgXY] found x y
                insert_buffer \
                    -buffer_cell $scan_split_buffer \
                    -load_pins   [list [get_full_name $pin]] \
                    -location    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name scan_split \
                    -net_name    scan_split_net
                puts "scan load of $name split at [[$load getInst] getName]"
            }
        }
    }
}

set_dont_touch $reset_roots
repair_hold $hold_margin_ps
unset_dont_touch $reset_roots
unset_dont_touch $east_inputs

global_route -start_incremental
fence_east_ports
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_grt_congestion_timing.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit states no antenna rules and has no diode cell, so a violation can
# only be mended by layer jumpers.
if {[check_antennas -report_file $report_dir/8_grt_antennas.txt]} {
    repair_antennas -jumper_only
    if {[check_antennas -report_file $report_dir/8_grt_antennas.txt]} {
        error "antenna violations remain after repair"
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set_case_analysis 0 $test_ports
report_timing_summary 8_grt
set setup {}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend setup [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
}
unset_case_analysis $test_ports
set summary [open $report_dir/8_grt_corners.txt w]
foreach corner {slow fast} {wns tns} $setup {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-5s setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" $corner $wns $tns \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
puts $summary [format "\nutilization %.1f%%" [expr {100.0 * [utilization]}]]
puts $summary [cell_summary]
close $summary

write_stage 8_grt
