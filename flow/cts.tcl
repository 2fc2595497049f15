# ----------------------------------------------------------------------------
# cts.tcl : clock tree synthesis and post-tree timing repair
# ----------------------------------------------------------------------------

source flow/common.tcl

load_design $build_dir/6_spares.odb {slow fast}
read_constraints
sta::set_gated_clk_checks_enabled 1

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and
# above, at about 19 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well apart from
# the registers. Each SRAM's clock gate leaves the clock net here and is hung
# on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set pin  [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]: clock pin not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend sram_clocks [list $pin $gate [[$gate_clock getNet] getName]]
    $gate_clock disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffer BUFx12_ASAP7_75t_$base_flavour

clock_tree_synthesis \
    -buf_list              $clock_buffer \
    -root_buf              $clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

proc is_tree_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# Output pins of the tree buffers whose nets reach register clock pins.
proc register_leaf_drivers {net} {
    set drivers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} {
                continue
            }
            set inst [$term getInst]
            if {[is_tree_buffer $inst]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[$term isClocked] && ![string match ICG* [[$inst getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers && [$net getFirstOutput] ne "NULL"} {
            lappend drivers [$net getFirstOutput]
        }
    }
    return $drivers
}

# ----------------------------------------------------------------------------
# Far registers on nearer leaves
# ----------------------------------------------------------------------------

# The clustering can leave a register tens of um from its leaf buffer, such as
# a port register of a gate whose other loads lie across the die, and the long
# wire breaks sign-off's 60 ps clock slew. Such a register moves to the nearest
# leaf of the same gated or free clock net.
set far_leaf_um 25.0

set clock_roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_roots [[$block findBTerm [get_full_name $source]] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_roots [[$inst findITerm GCLK] getNet]
    }
}

set moved 0
foreach root $clock_roots {
    set leaves {}
    foreach driver [register_leaf_drivers $root] {
        lassign [$driver getAvgXY] found x y
        lappend leaves [list $driver $x $y]
    }
    foreach leaf $leaves {
        lassign $leaf driver x y
        foreach term [[$driver getNet] getITerms] {
            set master [[[$term getInst] getMaster] getName]
            if {[$term getIoType] ne "INPUT" || ![$term isClocked] || [regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                continue
            }
            lassign [$term getAvgXY] found sink_x sink_y
            set distance [expr {double(abs($sink_x - $x) + abs($sink_y - $y)) / $dbu}]
            if {$distance <= $far_leaf_um} {
                continue
            }
            set nearest $driver
            set nearest_distance $distance
            foreach other $leaves {
                lassign $other other_driver other_x other_y
                set length [expr {double(abs($sink_x - $other_x) + abs($sink_y - $other_y)) / $dbu}]
                if {$length < $nearest_distance} {
                    set nearest $other_driver
                    set nearest_distance $length
                }
            }
            if {$nearest_distance < 0.5 * $distance} {
                $term disconnect
                $term connect [$nearest getNet]
                incr moved
            }
        }
    }
}
puts "CTS: $moved registers moved to nearer leaves"

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

proc mean_register_arrival {clock corner} {
    set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set times {}
    dict for {pin corners} $registers {
        lappend times [dict get $corners $corner]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock arrivals at a pin, as {clock {corner seconds}}, midway between early
# and late.
proc pin_arrivals {pin} {
    sta::worst_slack_cmd max
    return [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
}

# Each SRAM gets a buffer of its own beside the pin behind its clock gate,
# because the 25 fF pin would slow the gate's output. The candidate feeds of
# the gate are the tree nets from the nearest register leaf up to the root.
set sram_buffers {}
foreach entry $sram_clocks {
    lassign $entry pin gate root
    set macro [[$pin getInst] getName]
    lassign [$pin getAvgXY] found pin_x pin_y

    set nearest  ""
    set distance 1e30
    foreach driver [register_leaf_drivers [$block findNet $root]] {
        lassign [$driver getAvgXY] found x y
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$length < $distance} {
            set distance $length
            set nearest  $driver
        }
    }
    if {$nearest eq ""} {
        error "$macro: no register leaf on clock net $root"
    }

    set feeds {}
    set inst [$nearest getInst]
    while {[is_tree_buffer $inst]} {
        set net [[$inst getFirstInput] getNet]
        lappend feeds [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
    }

    # The buffer goes just outside the halo on the side where the pins face.
    set box [[$pin getInst] getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set buffer_x [expr {double([$box xMin]) / $dbu - $macro_halo_x - 1.0}]
    } else {
        set buffer_x [expr {double([$box xMax]) / $dbu + $macro_halo_x + 1.0}]
    }
    set name [regsub {_u_macro$} [regsub -all {\W+} $macro _] ""]
    [$gate findITerm CLK] connect [$block findNet [lindex $feeds 0]]
    $gate setLocation [expr {round($buffer_x * $dbu)}] $pin_y
    insert_buffer \
        -buffer_cell $clock_buffer \
        -load_pins   [list $macro/clk] \
        -location    [list $buffer_x [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_sram_$name \
        -net_name    clknet_sram_$name
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    lappend sram_buffers [list $macro [$gate getName] $root $feeds]
}

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets follow the mean register arrival, so they are read only
# once the edits to the tree below are done.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock level
# ----------------------------------------------------------------------------

# Each SRAM clock gate moves up the tree until the SRAM is clocked no later
# than the mean register at SS. An early SRAM clock shortens the read path into
# the bank channel and eases the 50 ps hold of the SRAM inputs; the write side
# has slack to spare.
set sram_report [open $report_dir/7_cts_sram_clocks.txt w]
puts $sram_report [format "%-18s %-40s %10s %10s" macro feed "arrival" "registers"]
foreach entry $sram_buffers {
    lassign $entry macro gate root feeds
    set clock [lindex [dict keys [pin_arrivals $macro/clk]] 0]
    set mean  [mean_register_arrival $clock slow]
    set input [[$block findInst $gate] findITerm CLK]
    foreach feed $feeds {
        disconnect_pin [[$input getNet] getName] $gate/CLK
        connect_pin $feed $gate/CLK
        estimate_parasitics -placement
        set arrival [dict get [pin_arrivals $macro/clk] $clock slow]
        if {$arrival <= $mean} {
            break
        }
    }
    puts $sram_report [format "%-18s %-40s %8.1f ps %8.1f ps" $macro $feed \
        [expr {$arrival * 1e12}] [expr {$mean * 1e12}]]
}
close $sram_report

# ----------------------------------------------------------------------------
# Port registers near the mean
# ----------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5 % of the period of
# the mean register arrival. A port register further than 60 % of that from
# the mean moves to the leaf of its own clock net whose arrival, with the wire
# to the register, comes nearest the mean. Each leaf takes a few such
# registers at most, because every load slows the leaf for all its registers.
set port_share      0.6
set port_wire_ps_um 0.15
set port_reach_um   60.0
set port_leaf_loads 2
set port_group      4

proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
}

# The reset synchronizers launch the reset distribution, so they are held
# near the mean as well.
set port_list [port_registers]
set tap_list  $port_list
foreach pattern $centred_registers {
    foreach cell [get_cells $pattern] {
        dict set tap_list [get_full_name $cell] 1
    }
}
set arrivals  [port_skew_report $report_dir/7_cts_port_skew_before.txt $tap_list]
set moves [open $report_dir/7_cts_port_moves.txt w]

# The tree builder balances the free registers against the gated ones with
# delay buffers ahead of the free subtree, where most port registers are. While
# a group of late port registers remains, the delay buffer above the most of
# them is taken out, up to three. Single late registers move leaf below.
proc clock_path_buffers {term} {
    set found {}
    set net [$term getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            return $found
        }
        lappend found [$driver getInst]
        set net [[[$driver getInst] getFirstInput] getNet]
    }
}

for {set round 0} {$round < 3} {incr round} {
    set below [dict create]
    dict for {clock_name registers} $arrivals {
        set clock    [get_clocks $clock_name]
        lassign [::clock_arrival::measure $clock_name] name pins means
        set mean_ps  [expr {[dict get $means slow] * 1e12}]
        set limit_ps [expr {0.05 * [get_property $clock period] * $port_share}]
        dict for {pin arrival_ps} $registers {
            if {$arrival_ps - $mean_ps <= $limit_ps} {
                continue
            }
            foreach buffer [clock_path_buffers [sta::sta_to_db_pin $pin]] {
                if {[string match delaybuf* [$buffer getName]]} {
                    dict incr below $buffer
                }
            }
        }
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $below]
    if {![llength $ranked] || [lindex $ranked 1] < $port_group} {
        break
    }
    set buffer [lindex $ranked 0]
    set input_net  [[$buffer getFirstInput] getNet]
    set output_net [[$buffer getFirstOutput] getNet]
    puts $moves [format "%-44s removed, %d late port registers below it" [$buffer getName] [dict get $below $buffer]]
    foreach term [$output_net getITerms] {
        if {[$term getIoType] eq "INPUT"} {
            $term disconnect
            $term connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    set arrivals [port_skew_report $report_dir/7_cts_port_skew_balanced.txt $tap_list]
}

dict for {clock_name registers} $arrivals {
    set clock    [get_clocks $clock_name]
    lassign [::clock_arrival::measure $clock_name] name pins means
    set mean_ps  [expr {[dict get $means slow] * 1e12}]
    set limit_ps [expr {0.05 * [get_property $clock period] * $port_share}]

    # A leaf's arrival is the mean of its registers'
    set leaf_times [dict create]
    dict for {pin corners} $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend leaf_times [$net getName] [expr {[dict get $corners slow] * 1e12}]
    }

    set added [dict create]
    dict for {pin arrival_ps} $registers {
        if {abs($arrival_ps - $mean_ps) <= $limit_ps} {
            continue
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        set term [sta::sta_to_db_pin $pin]
        lassign [$term getAvgXY] found sink_x sink_y
        set best ""
        foreach driver [register_leaf_drivers [clock_root [$term getNet]]] {
            set leaf [[$driver getNet] getName]
            if {![dict exists $leaf_times $leaf] ||
                ([dict exists $added $leaf] && [dict get $added $leaf] >= $port_leaf_loads)} {
                continue
            }
            lassign [$driver getAvgXY] found x y
            set wire_um [expr {double(abs($sink_x - $x) + abs($sink_y - $y)) / $dbu}]
            if {$wire_um > $port_reach_um} {
                continue
            }
            set times [dict get $leaf_times $leaf]
            set estimate_ps [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $wire_um * $port_wire_ps_um}]
            if {$best eq "" || abs($estimate_ps - $mean_ps) < [lindex $best 0]} {
                set best [list [expr {abs($estimate_ps - $mean_ps)}] $driver $estimate_ps $wire_um]
            }
        }
        if {$best eq "" || [lindex $best 0] >= abs($arrival_ps - $mean_ps)} {
            puts $moves [format "%-44s %7.1f ps %-36s" $inst $arrival_ps "no nearer leaf"]
            continue
        }
        lassign $best error driver estimate_ps wire_um
        $term disconnect
        $term connect [$driver getNet]
        dict incr added [[$driver getNet] getName]
        puts $moves [format "%-44s %7.1f ps %-36s %7.1f ps %8.1f" $inst $arrival_ps \
            [[$driver getNet] getName] $estimate_ps $wire_um]
    }
}
close $moves
estimate_parasitics -placement
port_skew_report $report_dir/7_cts_port_skew_moved.txt $port_list

# ----------------------------------------------------------------------------
# East port registers on a branch of their own
# ----------------------------------------------------------------------------

# The east inputs have 229 ps inside the block at 909 ps and a minimum input
# delay of 0 from the mean clock, so each ps by which a port register lags the
# mean at FF must be paid by hold delay, which costs two to three times as
# much setup at SS. Wire delay hardly shrinks from SS to FF while cell delay
# falls to about 0.56 of it, so a register whose clock path carries more wire
# than the mean register's lags the mean at FF however it is balanced at SS.
# On the first 1.3 layout the east leaves of the north half hung on a level-3
# net that ran 40 um to the edge and on a level-1 net loaded with the SRAM
# clock gates: 41 ps of their path was wire at both corners, against 17 ps on
# the south half, and they lagged the mean by 19.5 ps at FF once routed.
#
# Each group of east leaves that share a driver and hold mostly east port
# registers therefore gets a branch of clock buffers of its own, one beside
# the leaves with their inputs on it and the others spaced evenly towards the
# driver of the feed net. Every such group is moved, since a leaf left on a
# driver that loses the others comes earlier. The feed is the tree net
# east_feed_levels buffers above the leaves' own, which keeps the depth of the
# tree with a branch of two, or the net above or below it, and the branch has
# one to east_chain_max buffers. A level of the tree is worth about 45 ps at
# SS here and a buffer about 15 ps, so together they place a group within a
# few ps. The choice puts the group's estimated arrival nearest east_lead_ps
# ahead of the mean at SS, lagging at FF not at all and no leaf more than
# east_lead_max_ps ahead at SS. On the 1.3 layout the routed leaves led the
# mean by about 10 ps more at SS than the placement estimate gave, which the
# limits allow for against the port skew bound.
set east_lead_ps       16.0
set east_lead_max_ps   24.0
set east_feed_levels   2
set east_branch_gap_um 8.0
set east_chain_max     4
set east_move_um       30.0

# Connects the feed to the last buffer of the chain, the one beside the
# leaves, through the last 'length' buffers, spaced evenly from the feed's
# driver, and leaves the others unconnected
proc east_chain {feed chain length feed_x feed_y near_x near_y dbu} {
    foreach inst $chain {
        [$inst getFirstInput] disconnect
    }
    set source $feed
    set step   1
    foreach inst [lrange $chain end-[expr {$length - 1}] end] {
        [$inst getFirstInput] connect $source
        if {$step < $length} {
            set fraction [expr {double($step) / $length}]
            $inst setLocation [expr {round($feed_x + ($near_x * $dbu - $feed_x) * $fraction)}] \
                [expr {round($feed_y + ($near_y * $dbu - $feed_y) * $fraction)}]
        }
        set source [[$inst getFirstOutput] getNet]
        incr step
    }
}

# Mean offsets of the registers from the mean register at SS and FF, and the
# least of the leaves' own SS offsets
proc east_group_offsets {leaves east_leaves mean_ss mean_ff} {
    set registers {}
    set earliest 1e30
    foreach leaf $leaves {
        set leaf_registers [dict get $east_leaves $leaf]
        set registers [concat $registers $leaf_registers]
        set earliest [expr {min($earliest, [lindex [east_leaf_offsets $leaf_registers $mean_ss $mean_ff] 0])}]
    }
    return [concat [east_leaf_offsets $registers $mean_ss $mean_ff] $earliest]
}

proc east_leaf_offsets {registers mean_ss mean_ff} {
    set ss 0.0
    set ff 0.0
    foreach name $registers {
        set arrivals [pin_arrivals $name/CLK]
        set ss [expr {$ss + [dict get $arrivals core_clk slow] * 1e12}]
        set ff [expr {$ff + [dict get $arrivals core_clk fast] * 1e12}]
    }
    set count [llength $registers]
    return [list [expr {$ss / $count - $mean_ss}] [expr {$ff / $count - $mean_ff}]]
}

proc tree_feeds {net} {
    set feeds {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            return $feeds
        }
        set net [[[$driver getInst] getFirstInput] getNet]
        lappend feeds $net
    }
}

set east_leaves [dict create]
foreach inst [[$block findGroup east_port_cells] getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict lappend east_leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName]
    }
}
estimate_parasitics -placement
set mean_ss [expr {[mean_register_arrival core_clk slow] * 1e12}]
set mean_ff [expr {[mean_register_arrival core_clk fast] * 1e12}]
set report [open $report_dir/7_cts_east_branch.txt w]
puts $report [format "mean register %.1f ps at SS, %.1f ps at FF (placement estimate)" $mean_ss $mean_ff]
puts $report ""
puts $report [format "%-32s %9s %10s %10s  %s" leaf registers "offs SS" "offs FF" "driver"]

# Late leaves by the net that feeds them
set groups [dict create]
dict for {leaf registers} $east_leaves {
    set net [$block findNet $leaf]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        continue
    }
    lassign [east_leaf_offsets $registers $mean_ss $mean_ff] offs_ss offs_ff
    set parent_net [[[$driver getInst] getFirstInput] getNet]
    puts $report [format "%-32s %9d %7.1f ps %7.1f ps  %s on %s" $leaf [llength $registers] $offs_ss $offs_ff \
        [[$driver getInst] getName] [$parent_net getName]]
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "INPUT" && [$term isClocked]} {
            incr sinks
        }
    }
    if {2 * [llength $registers] >= $sinks} {
        dict lappend groups [$parent_net getName] $leaf
    }
}

set branches 0
set branched [dict create]
dict for {parent_name leaves} $groups {
    set parent_net [$block findNet $parent_name]
    set registers {}
    set load_pins {}
    set sum_y 0.0
    set min_x 1e30
    foreach leaf $leaves {
        set registers [concat $registers [dict get $east_leaves $leaf]]
        set leaf_inst [[[$block findNet $leaf] getFirstOutput] getInst]
        lappend load_pins [$leaf_inst getName]/[[[$leaf_inst getFirstInput] getMTerm] getName]
        lassign [$leaf_inst getLocation] x y
        set sum_y [expr {$sum_y + $y}]
        set min_x [expr {min($min_x, $x)}]
    }
    lassign [east_leaf_offsets $registers $mean_ss $mean_ff] before_ss before_ff
    set near_x [expr {$min_x / double($dbu) - $east_branch_gap_um}]
    set near_y [expr {$sum_y / [llength $leaves] / double($dbu)}]
    set tag    [regsub -all {\W+} [regsub {^clknet_} $parent_name ""] _]
    insert_buffer \
        -buffer_cell $clock_buffer \
        -load_pins   $load_pins \
        -location    [list $near_x $near_y] \
        -buffer_name clkbuf_east_near_$tag \
        -net_name    clknet_east_near_$tag
    # insert_buffer numbers the names that it is given
    set first_leaf [[[$block findNet [lindex $leaves 0]] getFirstOutput] getInst]
    set near [[[[$first_leaf getFirstInput] getNet] getFirstOutput] getInst]
    set chain [list $near]
    for {set count 2} {$count <= $east_chain_max} {incr count} {
        set head [lindex $chain 0]
        insert_buffer \
            -buffer_cell $clock_buffer \
            -load_pins   [list [$head getName]/[[[$head getFirstInput] getMTerm] getName]] \
            -location    [list $near_x $near_y] \
            -buffer_name clkbuf_east_${count}_$tag \
            -net_name    clknet_east_${count}_$tag
        set chain [linsert $chain 0 [[[[$head getFirstInput] getNet] getFirstOutput] getInst]]
    }
    foreach inst $chain {
        [[$inst getFirstOutput] getNet] setSigType CLOCK
    }

    # Candidate feeds: the net east_feed_levels above the leaves' own and its
    # neighbours on the way to the root.
    set feeds [tree_feeds $parent_net]
    set first [expr {max(0, $east_feed_levels - 2)}]
    set candidates {}
    foreach feed [lrange $feeds $first $east_feed_levels] {
        set feed_driver [$feed getFirstOutput]
        if {$feed_driver ne "NULL" && [is_tree_buffer [$feed_driver getInst]]} {
            lappend candidates $feed
        }
    }
    if {![llength $candidates]} {
        error "east leaves on $parent_name: no tree net above them"
    }

    # Each feed with a branch of one to east_chain_max buffers, spaced evenly
    set best ""
    foreach feed $candidates {
        lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
        for {set length 1} {$length <= $east_chain_max} {incr length} {
            east_chain $feed $chain $length $feed_x $feed_y $near_x $near_y $dbu
            estimate_parasitics -placement
            lassign [east_group_offsets $leaves $east_leaves $mean_ss $mean_ff] offs_ss offs_ff earliest
            puts $report [format "  try %-30s %d buffers %7.1f ps %7.1f ps, earliest leaf %7.1f ps" [$feed getName] \
                $length $offs_ss $offs_ff $earliest]
            set error [expr {abs($offs_ss + $east_lead_ps) + 100.0 * max(0.0, $offs_ff) \
                + 10.0 * max(0.0, -$east_lead_max_ps - $earliest)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $feed $length]
            }
        }
    }
    lassign $best error feed length
    lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
    east_chain $feed $chain $length $feed_x $feed_y $near_x $near_y $dbu

    # Buffers that the chosen branch leaves out
    set unused [lrange $chain 0 end-$length]
    foreach inst $unused {
        set net [[$inst getFirstOutput] getNet]
        foreach term [$inst getITerms] {
            $term disconnect
        }
        odb::dbInst_destroy $inst
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
    estimate_parasitics -placement
    lassign [east_leaf_offsets $registers $mean_ss $mean_ff] offs_ss offs_ff
    puts $report ""
    puts $report [format "branch %s: %d leaves, %d registers from %s through %d buffers" $tag [llength $leaves] \
        [llength $registers] [$feed getName] $length]
    puts $report [format "  before %7.1f ps SS %7.1f ps FF, after %7.1f ps SS %7.1f ps FF" $before_ss $before_ff \
        $offs_ss $offs_ff]
    if {$offs_ff > 0} {
        puts "CTS: east branch $tag still lags the mean at FF by [format %.1f $offs_ff] ps (estimate)"
    }
    incr branches
    foreach leaf $leaves {
        dict set branched $leaf [[[$block findNet $leaf] getFirstOutput] getAvgXY]
    }
}

# An east register on a leaf that it shares with other registers stays on the
# tree, and can lead the mean by more than east_lead_max_ps at SS. Such a
# register moves to the nearest leaf of a branch within east_move_um.
estimate_parasitics -placement
set moved_east 0
puts $report ""
dict for {leaf registers} $east_leaves {
    if {[dict exists $branched $leaf]} {
        continue
    }
    foreach name $registers {
        lassign [east_leaf_offsets [list $name] $mean_ss $mean_ff] offs_ss offs_ff
        if {$offs_ss >= -$east_lead_max_ps} {
            continue
        }
        set term [[$block findInst $name] findITerm CLK]
        lassign [$term getAvgXY] found sink_x sink_y
        set nearest ""
        set nearest_distance $east_move_um
        dict for {other location} $branched {
            lassign $location found other_x other_y
            set length [expr {double(abs($sink_x - $other_x) + abs($sink_y - $other_y)) / $dbu}]
            if {$length < $nearest_distance} {
                set nearest $other
                set nearest_distance $length
            }
        }
        if {$nearest eq ""} {
            puts $report [format "%s: %.1f ps ahead at SS on %s, no branch leaf within %.0f um" $name [expr {-$offs_ss}] \
                $leaf $east_move_um]
            continue
        }
        $term disconnect
        $term connect [$block findNet $nearest]
        puts $report [format "%s: %.1f ps ahead at SS on %s, moved to %s (%.1f um)" $name [expr {-$offs_ss}] $leaf \
            $nearest $nearest_distance]
        incr moved_east
    }
}
close $report
puts "CTS: $branches east branches, $moved_east east registers moved to their leaves"
port_skew_report $report_dir/7_cts_port_skew.txt $port_list

# ----------------------------------------------------------------------------
# Early clock for the core reset
# ----------------------------------------------------------------------------

# The synchronized core reset reaches about 4,000 synchronous resets through
# a buffer tree of a dozen levels, which at 909 ps ends about 90 ps short at
# placement. Its second synchronizer stage therefore takes the clock from
# higher up the tree, at least reset_lead_ps ahead of the mean register. Its
# own input comes from the first stage, which the early edge only eases for
# hold, and its loads lie hundreds of ps of logic away.
set reset_lead_ps 80

set reset_register [get_cells $reset_launch_register]
if {[llength $reset_register] != 1} {
    error "expected one register for $reset_launch_register, found [llength $reset_register]"
}
set reset_name  [get_full_name $reset_register]
set reset_clock [[$block findInst $reset_name] findITerm CLK]
set feeds {}
set inst [[[$reset_clock getNet] getFirstOutput] getInst]
while {[is_tree_buffer $inst]} {
    set net [[$inst getFirstInput] getNet]
    lappend feeds [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        break
    }
    set inst [$driver getInst]
}
set mean_ps [expr {[mean_register_arrival core_clk slow] * 1e12}]
set report [open $report_dir/7_cts_reset_clock.txt w]
puts $report [format "%-40s %10s %10s" feed "arrival" "mean"]
set arrival_ps [expr {[dict get [pin_arrivals $reset_name/CLK] core_clk slow] * 1e12}]
puts $report [format "%-40s %7.1f ps %7.1f ps" [[$reset_clock getNet] getName] $arrival_ps $mean_ps]
foreach feed $feeds {
    if {$arrival_ps <= $mean_ps - $reset_lead_ps} {
        break
    }
    $reset_clock disconnect
    $reset_clock connect [$block findNet $feed]
    estimate_parasitics -placement
    set arrival_ps [expr {[dict get [pin_arrivals $reset_name/CLK] core_clk slow] * 1e12}]
    puts $report [format "%-40s %7.1f ps %7.1f ps" $feed $arrival_ps $mean_ps]
}
close $report
if {$arrival_ps > $mean_ps - $reset_lead_ps} {
    puts "CTS: $reset_name reaches only [format %.1f [expr {$mean_ps - $arrival_ps}]] ps ahead of the mean"
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# A scan link between two leaves of the tree needs hold buffers when the
# leaves are skewed, and one within a leaf almost never does. Each chain keeps
# its flops, its first and its last, and is stitched again leaf by leaf, the
# leaves in the U order of global placement and each leaf's flops by nearest
# neighbour.
proc flop_location {inst} {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    return [list $x $y]
}

proc u_order {entries} {
    set by_x [lsort -real -index 1 $entries]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

set chain_file $build_dir/scan_chains.txt
set stream [open $chain_file]
set chain_text [read $stream]
close $stream
set chains {}
foreach line [split $chain_text "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+)$} $line -> number clock scan_in scan_out]} {
        lappend chains [list $number $clock $scan_in $scan_out {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set chain [lindex $chains end]
        lset chains end 4 [concat [lindex $chain 4] [list $name]]
    } elseif {[string trim $line] ne ""} {
        error "$chain_file: unread line: $line"
    }
}

set links_before 0
set links_after  0
set stream [open $chain_file.new w]
set report [open $report_dir/7_cts_scan_chains.txt w]
foreach chain $chains {
    lassign $chain number clock scan_in scan_out names
    set flops {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan flop $name is not in the database"
        }
        lappend flops $inst
    }
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]} {
            incr links_before
        }
    }

    # Leaf groups between the fixed first and last flop. Members go in by name,
    # so that the order does not depend on the chain file that was read.
    set first  [lindex $flops 0]
    set last   [lindex $flops end]
    set groups [dict create]
    set middle {}
    foreach inst [lrange $flops 1 end-1] {
        lappend middle [list [$inst getName] $inst]
    }
    foreach entry [lsort -index 0 $middle] {
        set inst [lindex $entry 1]
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {leaf members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [flop_location $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set order [list $first]
    foreach centre [u_order $centres] {
        set members [dict get $groups [lindex $centre 0]]
        while {[llength $members]} {
            lassign [flop_location [lindex $order end]] from_x from_y
            set nearest 0
            set nearest_distance 1e30
            for {set index 0} {$index < [llength $members]} {incr index} {
                lassign [flop_location [lindex $members $index]] x y
                set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
                if {$distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
            }
            lappend order [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
        }
    }
    lappend order $last

    # Stitch again: each SI from the QN of the flop before it
    for {set index 1} {$index < [llength $order]} {incr index} {
        set scan_input [[lindex $order $index] findITerm SI]
        set source_net [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
        if {[$scan_input getNet] ne $source_net} {
            $scan_input disconnect
            $scan_input connect $source_net
        }
        if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
            incr links_after
        }
    }

    puts $stream "chain $number $clock $scan_in $scan_out"
    foreach inst $order {
        puts $stream "  [$inst getName]"
    }
    puts $report [format "chain %d  %-8s %6d flops  %5d leaves" $number $clock [llength $order] [dict size $groups]]
}
close $stream
file rename -force $chain_file.new $chain_file

# Buffers left without loads once their scan links moved away, spares apart
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]
            || [$inst isDoNotTouch]} {
            continue
        }
        set output [$inst getFirstOutput]
        set net    [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts $report [format "links between leaves %d before, %d after; %d unloaded buffers removed" \
    $links_before $links_after $removed]
close $report
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired in functional operation, with scan_en and scan_mode held
# at 0 as sign-off's func mode holds them, because no mode times the shift
# paths at 1 GHz. Hold is left to the global-route stage. The placement
# estimates of the tree put the free and the gated subtrees up to 40 ps apart
# from where global route puts them, and hold buffers on the port inputs,
# which have little setup slack, came out 45 ps over what was needed.
set test_ports [get_ports {scan_en scan_mode}]

set_case_analysis 0 $test_ports
report_timing_summary 7_cts_before_repair
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization
unset_case_analysis $test_ports

fence_east_ports
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Setup with the test ports held, hold with them free.
set_case_analysis 0 $test_ports
report_timing_summary 7_cts
set setup {}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend setup [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
}
unset_case_analysis $test_ports
set summary [open $report_dir/7_cts_corners.txt w]
foreach corner {slow fast} {wns tns} $setup {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-5s setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" $corner $wns $tns \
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
puts $summary [format "\nutilization %.1f%%" [expr {100.0 * [utilization]}]]
puts $summary [cell_summary]
close $summary
report_clock_skew > $report_dir/7_cts_skew.txt
report_cts -out_file $report_dir/7_cts_tree.txt

write_stage 7_cts
