# ----------------------------------------------------------------------------
# eco_slew.tcl : slew and hold repair of the ECO round by threshold swap
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/eco_route.tcl

# A session of its own on the written database, because extraction drops the
# router's patches and a database written after it loses them (86,843
# patches fell to 632 in the first release run of 1.2).
load_design $build_dir/11_eco.odb {slow fast}
set ::clock_tree_built 1
read_constraints
sta::set_gated_clk_checks_enabled 1
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/11_eco.spef
}

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[is_physical_only $master]} {
            lappend physical_only [$master getName]
        }
    }
}

# Cells swapped for slew, hold or setup keep their layout and wires, so the
# parasitics stand and only the database, the DEF and the netlist are written
# again. Hold is swapped up to 9 ps, 3 ps over the release's +6 ps, since
# sign-off read hold up to 3 ps worse than the ECO round (run r7); setup
# keeps 35 ps through every cell swapped for hold. Hold delay cells on paths
# under the setup goal of 20 ps are swapped faster while their hold keeps
# the same 9 ps.
set hold_swap_ps    9.0
set setup_floor_ps  35.0
set setup_target_ps 20.0
set test_ports [get_ports {scan_en scan_mode}]
set swapped [swap_slew_drivers]
set swapped [concat $swapped [swap_hold_cells $hold_swap_ps $setup_floor_ps $test_ports]]
set swapped [concat $swapped [swap_setup_cells $setup_target_ps $hold_swap_ps $test_ports]]
set text [with_output_to_variable text {report_check_types -max_slew -violators}]
if {[regexp -line {\(VIOLATED\)$} $text]} {
    puts $text
    error "slew violations after the hold swaps"
}
if {[llength $swapped]} {
    write_stage 11_eco
    write_def     $build_dir/11_eco.def
    write_verilog -remove_cells $physical_only $build_dir/11_eco.v
}

# Slack at both corners after the swaps, setup with the test ports held
set_case_analysis 0 $test_ports
report_timing_summary 11_eco_swapped
set setup {}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend setup [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
}
unset_case_analysis $test_ports
set stream [open $report_dir/11_eco_swapped_corners.txt w]
foreach corner {slow fast} {wns tns} $setup {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-5s setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" $corner $wns $tns \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
puts $stream "\n[llength $swapped] cells swapped"
close $stream
