# ----------------------------------------------------------------------------
# branch_cost_paths.tcl : worst branch-cost paths and their placement
# ----------------------------------------------------------------------------

# Run with ODB and SPEF_SS set. Prints the 20 worst paths into the branch-cost
# registers at SS in func with cell and wire delay apart, the loads of each
# search word bit, and how far each lane's BMU lies from its word register.

set odb    $::env(ODB)
set corner SS
set mode   func
source scripts/timing_session.tcl
puts "# parasitics: $parasitics_note"
puts "# clocks: $clock_note"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set test_ports [get_ports {scan_en scan_mode}]
set_case_analysis 0 $test_ports

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set endpoints [get_pins -hierarchical *u_bmu.coded_cost_q*/D]
if {[llength $endpoints] != 640} {
    error "expected 640 coded-cost register inputs, found [llength $endpoints]"
}
set path_ends [find_timing_paths -to $endpoints -path_delay max -group_path_count 20 -endpoint_path_count 1]
if {[llength $path_ends] != 20} {
    error "expected 20 paths, found [llength $path_ends]"
}

puts ""
puts [format "%-48s %-36s %8s %8s %8s %8s %6s" endpoint startpoint "slack" "delay" "cell" "wire" "cells"]
foreach path_end $path_ends {
    set points [get_property $path_end points]
    set start_pin [get_property [lindex $points 0] pin]
    set start_inst [get_property $start_pin full_name]
    regsub {/[^/]+$} $start_inst "" start_inst
    set launch_ps [clock_arrival_ps [get_pins $start_inst/CLK] max core_clk]
    set cell_ps [expr {[get_property [lindex $points 0] arrival] - $launch_ps}]
    set wire_ps 0.0
    set cells 1
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        if {[get_property [get_property $point pin] direction] eq "input"} {
            set wire_ps [expr {$wire_ps + $arrival - $previous}]
        } else {
            set cell_ps [expr {$cell_ps + $arrival - $previous}]
            incr cells
        }
        set previous $arrival
    }
    set end_name [get_full_name [get_property $path_end endpoint]]
    puts [format "%-48s %-36s %8.1f %8.1f %8.1f %8.1f %6d" \
        [regsub {\$_DFF_P_/D$} $end_name ""] [regsub {\$_DFF_P_$} $start_inst ""] \
        [get_property $path_end slack] [expr {$previous - $launch_ps}] $cell_ps $wire_ps $cells]
}
unset_case_analysis $test_ports

# ----------------------------------------------------------------------------
# Loads of the search word bits
# ----------------------------------------------------------------------------

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Logic inputs that a net reaches through buffers and inverters
proc logic_loads {net} {
    set loads 0
    set repeaters 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[is_repeater [$inst getMaster]]} {
                incr repeaters
                lappend pending [[$inst getFirstOutput] getNet]
            } else {
                incr loads
            }
        }
    }
    return [list $loads $repeaters]
}

# Instances by name pattern, with the escapes of the database removed
proc instances_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

set word_registers [instances_matching {u_bank_ctl.search_word_q\[*}]
if {[llength $word_registers] != 128} {
    error "expected 128 search word registers, found [llength $word_registers]"
}

puts ""
puts [format "%-5s %-22s %-22s %10s %10s %10s %12s" lane "word register (um)" "BMU registers (um)" "distance" "loads min" "loads max" "repeaters"]
for {set lane 0} {$lane < $design_lanes} {incr lane} {
    set words {}
    set low 1e9
    set high 0
    set repeaters 0
    foreach inst $word_registers {
        regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bit
        if {$bit / 16 != $lane} {
            continue
        }
        lappend words $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]: QN has no net"
        }
        lassign [logic_loads $net] loads buffers
        set low  [expr {min($low, $loads)}]
        set high [expr {max($high, $loads)}]
        incr repeaters $buffers
    }
    set bmu [instances_matching "g_lane\\\[$lane\\\].u_bmu.*"]
    if {[llength $words] != 16 || [llength $bmu] == 0} {
        error "lane $lane: [llength $words] word registers and [llength $bmu] BMU registers"
    }
    lassign [centre $words] word_x word_y
    lassign [centre $bmu] bmu_x bmu_y
    puts [format "%-5d %9.1f %9.1f     %9.1f %9.1f     %8.1f um %10d %10d %12d" $lane \
        $word_x $word_y $bmu_x $bmu_y [expr {abs($word_x - $bmu_x) + abs($word_y - $bmu_y)}] $low $high $repeaters]
}
