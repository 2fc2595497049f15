# ----------------------------------------------------------------------------
# eco.tcl : repair round on the routed block with extracted parasitics
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/eco_route.tcl

load_design $build_dir/10_final.odb {slow fast}
set ::clock_tree_built 1
read_constraints

# Clock-gating checks are timed, as at sign-off.
sta::set_gated_clk_checks_enabled 1

# The parasitics are those that the final stage extracted.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/10_final.spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Setup is judged with the test ports held, as sign-off's func mode holds
# them, and hold with them free, so that the shift paths count too.
set test_ports [get_ports {scan_en scan_mode}]

proc report_corners {tag} {
    global report_dir test_ports
    set_case_analysis 0 $test_ports
    report_timing_summary $tag
    set setup {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend setup [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    }
    unset_case_analysis $test_ports
    set stream [open $report_dir/${tag}_corners.txt w]
    foreach corner {slow fast} {wns tns} $setup {
        set scene [sta::find_scene $corner]
        puts $stream [format "%-5s setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" $corner $wns $tns \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    close $stream
}

# Pins of every signal net with their cells' masters and places, so that a
# net touched by the repair can be found afterwards.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

report_corners 11_eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# The parasitics are extracted, so only a small hold margin is kept for the
# flat timing of the top level. Sign-off read the fabric inputs about 3 ps
# worse than this round did (+4.9 ps at FF after a margin of 8 ps in run r7),
# and a chip's flat timing can read a block's hold a few ps worse again,
# hence 12 ps.
set hold_margin_ps 12

# The block is routed again after this repair, which moved a few slews of
# the first 1.2 candidate just past Liberty's 320 ps limit at SS, so the
# repair keeps 10 % below the limits.
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $max_utilization

# Here repair_design sees no wire parasitics (EST-0027) and can leave a long
# net over Liberty's slew limit. Each such net gets a buffer at the centre of
# its loads.
set slew_buffer BUFx6f_ASAP7_75t_$base_flavour
set violators [with_output_to_variable report [list report_check_types -max_slew -violators]]
set slow_nets {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {$net ni $slow_nets} {
            lappend slow_nets $net
        }
    }
}
foreach net $slow_nets {
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + double($x) / $dbu}]
        set sum_y [expr {$sum_y + double($y) / $dbu}]
        incr loads
    }
    insert_buffer \
        -buffer_cell $slew_buffer \
        -net         $net \
        -location    [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]] \
        -buffer_name eco_slew \
        -net_name    eco_slew_net
}
puts "ECO: [llength $slow_nets] nets buffered for slew"

set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization
unset_case_analysis $test_ports
repair_hold $hold_margin_ps

# repair_timing leaves some hold endpoints in every round (RSZ-0064), such as
# a register fed straight from a port whose net is setup-critical elsewhere.
# Each gets delay buffers in front of its own pin while its setup slack lasts.
set hold_buffer  BUFx2_ASAP7_75t_R
set setup_needed 100
for {set round 0} {$round < 6} {incr round} {
    # Each insertion frees the paths that were found, so only their endpoint
    # pins are kept.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        lappend endpoints [get_property $path endpoint]
    }
    set mended 0
    foreach pin $endpoints {
        if {[get_property $pin slack_max] < $setup_needed} {
            continue
        }
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} {
            continue
        }
        lassign [$term getAvgXY] found x y
        insert_buffer \
            -buffer_cell $hold_buffer \
            -load_pins   [list [get_full_name $pin]] \
            -location    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold \
            -net_name    eco_hold_net
        incr mended
    }
    if {!$mended} {
        break
    }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
fence_east_ports
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# A net whose pins changed or moved loses its wires and is routed again.
set pins_after [net_pins]
set rerouted 0
dict for {name terms} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/11_eco_congestion.rpt
if {$rerouted} {
    # The round's hold buffers go into a routed block at many places, and on
    # the first 1.2 candidate a route of the touched nets among the old wires
    # did not converge, so the whole block is routed again.
    eco_detailed_route $report_dir/11_eco_drc.rpt 0
}

if {![design_is_routed]} {
    error "nets are left unrouted"
}
if {[check_antennas -report_file $report_dir/11_eco_antennas.txt]} {
    error "antenna violations in the routed layout"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

set problems [supply_problems]
if {[llength $problems]} {
    error "supply pins off their nets: [lrange $problems 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Patched database and netlist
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
write_stage 11_eco
write_def     $build_dir/11_eco.def
write_verilog -remove_cells $physical_only $build_dir/11_eco.v

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/11_eco.spef
}

report_corners 11_eco
port_skew_report $report_dir/11_eco_port_skew.txt [port_registers]
