# ----------------------------------------------------------------------------
# global_place.tcl : global placement, pins and scan chains of shp_top
# ----------------------------------------------------------------------------

source flow/common.tcl

load_design $build_dir/4_pdn.odb {slow}
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The placer's trial buffering is dropped, so that repair starts from the
# netlist as synthesized.
global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0

# The core reset synchronizer goes to the centre of the registers, which its
# reset reaches through a buffer tree. Beside its port it sat on a far leaf of
# the clock tree and at the end of long reset wires. The port path has half
# a period.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
foreach pattern $centred_registers {
    set matches [get_cells $pattern]
    if {![llength $matches]} {
        error "no register matches $pattern"
    }
    foreach cell $matches {
        [sta::sta_to_db_inst $cell] setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock port that reaches a flop, through clock gates and buffers.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] of [$inst getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock of [$inst getName] passes through $master"
        }
    }
}

# A synchronizer's first stage takes its data from a port or from a flop of
# the other clock. It may lie inside a chain but must not end one.
proc may_end_chain {inst clock clock_of} {
    global scan_no_end
    foreach pattern $scan_no_end {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    set net [[$inst findITerm D] getNet]
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $clock_of [[$iterm getInst] getName]] &&
            [dict get $clock_of [[$iterm getInst] getName]] ne $clock} {
            return 0
        }
    }
    return 1
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a group of flops as a U: up the west half, down the east half, so
# that the chain starts and ends near the south edge, where its ports are.
proc order_chain {flops} {
    set by_x {}
    foreach inst $flops {
        lappend by_x [list {*}[location $inst] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $west $east] {
        lappend order [lindex $entry 2]
    }
    return $order
}

set clock_of [dict create]
set flops_of [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_source $inst]
        dict set clock_of [$inst getName] $clock
        dict lappend flops_of $clock $inst
    }
}

# Chains of one clock take equal strips of its flops, west to east.
set chains [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
    set numbers {}
    foreach {number chain_clock} $scan_chains {
        if {$chain_clock eq $clock} {
            lappend numbers $number
        }
    }
    if {![dict exists $flops_of $clock]} {
        error "no scan flop is clocked by $clock"
    }
    set by_x {}
    foreach inst [dict get $flops_of $clock] {
        lappend by_x [list [lindex [location $inst] 0] $inst]
    }
    set by_x  [lsort -integer -index 0 $by_x]
    set count [llength $by_x]
    set strips [llength $numbers]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last  [expr {($strip + 1) * $count / $strips - 1}]
        set members {}
        foreach entry [lrange $by_x $first $last] {
            lappend members [lindex $entry 1]
        }
        dict set chains [lindex $numbers $strip] [order_chain $members]
    }
}

# Stitch: scan_in[n] -> SI of the first flop, QN -> SI of the next, and the
# last QN into the buffer that drove the tied-off scan_out[n].
set chain_file [open $build_dir/scan_chains.txt w]
set report     [open $report_dir/5_scan_chains.txt w]
dict for {number order} [lsort -stride 2 -integer -index 0 $chains] {
    set clock [dict get $scan_chains $number]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end_chain [lindex $order $index] $clock $clock_of]} {
            break
        }
    }
    if {$index < 0} {
        error "chain $number has no flop that may end it"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set in_net [[$block findBTerm scan_in\[$number\]] getNet]
    set previous $in_net
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set out_net [[$block findBTerm scan_out\[$number\]] getNet]
    set driver  ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$number\] is not driven by a buffer"
    }
    set buffer_input [$driver findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous

    puts $report [format "chain %d  %-8s %6d flops  first %s  last %s" $number $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $chain_file "chain $number $clock scan_in\[$number\] scan_out\[$number\]"
    foreach inst $order {
        puts $chain_file "  [$inst getName]"
    }
}
close $chain_file
close $report

# ----------------------------------------------------------------------------
# Checks and write
# ----------------------------------------------------------------------------

check_constraints
write_stage 5_gpl
