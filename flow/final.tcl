# ----------------------------------------------------------------------------
# final.tcl : fill, supply connection, final checks and routed views
# ----------------------------------------------------------------------------

source flow/common.tcl

load_design $build_dir/9_route.odb {slow fast}

# Functional mode as sign-off reads it, with the test ports held, so that the
# written constraints and the routed figures are those of the hand-off.
set ::clock_tree_built 1
read_constraints $sdc_func 0

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can break the
# M1 spacing to signal wires. Each flavour's implant needs its own fillers.
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect

set problems [supply_problems]
if {[llength $problems]} {
    error "supply pins off their nets: [lrange $problems 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {![design_is_routed]} {
    error "nets are left unrouted"
}
if {[check_antennas -report_file $report_dir/10_final_antennas.txt]} {
    error "antenna violations in the routed layout"
}

# ----------------------------------------------------------------------------
# Routed database and netlist
# ----------------------------------------------------------------------------

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[is_physical_only $master]} {
            lappend physical_only [$master getName]
        }
    }
}

# Extraction drops the router's patches, so every view of the layout is
# written before it.
write_stage 10_final
write_def     $build_dir/10_final.def
write_verilog -remove_cells $physical_only $build_dir/10_final.v
write_sdc     -no_timestamp $build_dir/10_final.sdc

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The extraction rules hold no via resistance. Each cut gets the platform's
# value in ohms, as sign-off gives it.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/10_final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_timing_summary 10_final
report_stage_paths $report_dir/10_final_stages.txt

set summary [open $report_dir/10_final_corners.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-5s setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
puts $summary ""
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set arrivals {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict lappend arrivals $corner [expr {$time * 1e12}]
        }
    }
    dict for {corner times} $arrivals {
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $summary [format "%-8s %-5s registers %6d  insertion %6.1f ps (%6.1f to %6.1f)  skew %5.1f ps" \
            $clock $corner [llength $times] $mean $low $high [expr {$high - $low}]]
    }
}

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_physical_only $master]} {
        incr cells
    }
}
set counts [threshold_counts]
puts $summary ""
puts $summary [format "cells        %d" $cells]
puts $summary [format "SLVT share   %.1f%%" [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $summary [format "utilization  %.1f%%" [expr {100.0 * [utilization]}]]
puts $summary [cell_summary]
close $summary
port_skew_report $report_dir/10_final_port_skew.txt [port_registers]
