# ----------------------------------------------------------------------------
# metal_eco.tcl : metal-only change on spare cells
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/eco_route.tcl
source flow/spare_cells.tcl

set change $::env(ECO_CHANGE)
if {![file isfile $change]} {
    error "no change script $change"
}
set started [clock seconds]

load_design $build_dir/meco_start.odb {slow fast}
set ::clock_tree_built 1
read_constraints
sta::set_gated_clk_checks_enabled 1
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/meco_start.spef
}

set block [ord::get_db_block]

# Setup with the test ports held, as in sign-off's func mode, and hold with
# them free, so that the shift paths count too.
set test_ports [get_ports {scan_en scan_mode}]

proc report_corners {tag} {
    global report_dir test_ports
    set_case_analysis 0 $test_ports
    set setup {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    }
    unset_case_analysis $test_ports
    set stream [open $report_dir/${tag}_corners.txt w]
    foreach corner {slow fast} wns $setup {
        set scene [sta::find_scene $corner]
        puts $stream [format "%-5s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner $wns \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    close $stream
}

report_corners 12_meco_before

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The change script calls only these. A spare loses dont_touch when one of
# its pins moves, and a tie net for as long as its pins move.
set touched_nets {}
set used_spares  {}

proc touch_net {net} {
    global touched_nets
    if {$net ne "NULL" && [$net getName] ni $touched_nets} {
        lappend touched_nets [$net getName]
    }
}

proc eco_pin {name pin} {
    global block used_spares
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "$name has no pin $pin"
    }
    if {[$inst isDoNotTouch]} {
        if {![string match ${::spare_prefix}* $name]} {
            error "$name is dont_touch and no spare"
        }
        $inst setDoNotTouch 0
    }
    if {[string match ${::spare_prefix}* $name] && $name ni $used_spares} {
        lappend used_spares $name
    }
    return $term
}

proc eco_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_disconnect {name pin} {
    set term [eco_pin $name $pin]
    set net  [$term getNet]
    touch_net $net
    if {$net ne "NULL"} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $term disconnect
        $net setDoNotTouch $held
    }
}

proc eco_connect {name pin net_name} {
    eco_disconnect $name $pin
    set net [eco_net $net_name]
    if {[$net isDoNotTouch]} {
        error "$net_name is dont_touch"
    }
    [eco_pin $name $pin] connect $net
    touch_net $net
}

# The incremental router follows the edits from here on. Fill and cells
# stay, so the base layers remain those of the start.
global_route -start_incremental

set cells_before [llength [$block getInsts]]
source $change
if {[llength [$block getInsts]] != $cells_before} {
    error "the change script added or removed cells"
}

# A net left with no pins goes, and so do wires of every touched net.
set rerouted {}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    lappend rerouted $name
}
puts "ECO: [llength $used_spares] spares used, [llength $rerouted] nets to route again"

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/12_meco_congestion.rpt
eco_detailed_route $report_dir/12_meco_drc.rpt

if {![design_is_routed]} {
    error "nets are left unrouted"
}
if {[check_antennas -report_file $report_dir/12_meco_antennas.txt]} {
    error "antenna violations in the routed layout"
}

# ----------------------------------------------------------------------------
# Database, netlist and parasitics
# ----------------------------------------------------------------------------

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[is_physical_only $master]} {
            lappend physical_only [$master getName]
        }
    }
}

write_stage 12_meco
write_def     $build_dir/12_meco.def
write_verilog -remove_cells $physical_only $build_dir/12_meco.v

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_meco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/12_meco.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_corners 12_meco
set_case_analysis 0 $test_ports
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis $test_ports
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

set stream [open $report_dir/12_meco.txt w]
puts $stream [format "%-24s %s" "change" $change]
puts $stream [format "%-24s %d" "cells added" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $stream [format "%-24s %d" "spares used" [llength $used_spares]]
puts $stream [format "%-24s %d" "nets routed again" [llength $rerouted]]
puts $stream [format "%-24s %d" "nets for pin access" [llength $pin_rerouted]]
puts $stream [format "%-24s %d s" "time" [expr {[clock seconds] - $started}]]
puts $stream ""
puts $stream "spares: [lsort $used_spares]"
puts $stream "nets:   [lsort $rerouted]"
puts $stream "access: [join $pin_rerouted {, }]"
close $stream

# Repair in a metal-only change is done with spares in the change script, so
# a miss stops the stage.
if {$setup_wns < 0 || $hold_wns < 0} {
    error "slack after the change: setup $setup_wns ps, hold $hold_wns ps"
}
