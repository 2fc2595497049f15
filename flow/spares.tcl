# ----------------------------------------------------------------------------
# spares.tcl : spare cell clusters of shp_top
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/spare_cells.tcl

load_design $build_dir/6_place.odb {slow}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Free standard-cell area
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc is_free {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# Sample points on a grid over the core
set step    [expr {round($spare_grid_um * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin]) / $step}]
set rows    [expr {([$core yMax] - [$core yMin]) / $step}]
set points  {}
set index_of [dict create]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $column * $step + $step / 2}]
        set y [expr {[$core yMin] + $row * $step + $step / 2}]
        if {[is_free $x $y]} {
            dict set index_of $column,$row [llength $points]
            lappend points [list $column $row $x $y]
        }
    }
}
if {![llength $points]} {
    error "no free standard-cell area in the core"
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

# Greedy cover from the sample points: each round takes the point that covers
# most targets not yet covered, the first on a tie. Targets are the sample
# points, within spare_radius_um, and the registers, within the tighter
# spare_register_um that leaves room for the cluster's own extent and for
# legalization.
set registers {}
set register_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend registers [list $x $y [[[$inst findITerm CLK] getNet] getName]]
        set key [expr {($x - [$core xMin]) / $step}],[expr {($y - [$core yMin]) / $step}]
        dict lappend register_cells $key [expr {[llength $points] + [llength $registers] - 1}]
    }
}
set targets [concat $points $registers]

set reach          [expr {int(floor($spare_radius_um / $spare_grid_um + 1e-9))}]
set register_reach [expr {int(ceil($spare_register_um / $spare_grid_um)) + 1}]
set register_limit [expr {$spare_register_um * $dbu}]
set covers {}
set covered_by [lrepeat [llength $targets] {}]
set index 0
foreach point $points {
    lassign $point column row x y
    set members {}
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        set span [expr {$reach - abs($dx)}]
        for {set dy -$span} {$dy <= $span} {incr dy} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {[dict exists $index_of $key]} {
                lappend members [dict get $index_of $key]
            }
        }
    }
    for {set dx -$register_reach} {$dx <= $register_reach} {incr dx} {
        set span [expr {$register_reach - abs($dx)}]
        for {set dy -$span} {$dy <= $span} {incr dy} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $register_cells $key]} {
                continue
            }
            foreach member [dict get $register_cells $key] {
                lassign [lindex $targets $member] rx ry
                if {abs($rx - $x) + abs($ry - $y) <= $register_limit} {
                    lappend members $member
                }
            }
        }
    }
    foreach member $members {
        lset covered_by $member [concat [lindex $covered_by $member] $index]
    }
    lappend covers $members
    incr index
}
foreach entry $covered_by target $targets {
    if {![llength $entry]} {
        error "no sample point within reach of $target"
    }
}

set count_of {}
foreach members $covers {
    lappend count_of [llength $members]
}
set covered [lrepeat [llength $targets] 0]
set left    [llength $targets]
set centres {}
while {$left > 0} {
    set best -1
    set best_count 0
    set index 0
    foreach count $count_of {
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
        incr index
    }
    lappend centres [lrange [lindex $points $best] 2 3]
    foreach member [lindex $covers $best] {
        if {[lindex $covered $member]} {
            continue
        }
        lset covered $member 1
        incr left -1
        foreach other [lindex $covered_by $member] {
            lset count_of $other [expr {[lindex $count_of $other] - 1}]
        }
    }
}

# Clusters are numbered from south to north, then west to east.
set centres [lsort -integer -index 1 [lsort -integer -index 0 $centres]]

# ----------------------------------------------------------------------------
# Clock of each cluster's flop
# ----------------------------------------------------------------------------

# Before the tree every free register hangs on its clock port's net, and the
# gated ones on their clock gates. Each gate counts for its port.
proc port_clock {net_name} {
    global block
    set net [$block findNet $net_name]
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set net "NULL"
        foreach term [[$driver getInst] getITerms] {
            if {[$term getIoType] eq "INPUT" && [[$term getMTerm] getName] in {CLK A}} {
                set net [$term getNet]
            }
        }
        if {$net eq "NULL"} {
            error "clock of [[$driver getInst] getName] is open"
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set port_of [dict create]
foreach register $registers {
    set net_name [lindex $register 2]
    if {![dict exists $port_of $net_name]} {
        dict set port_of $net_name [port_clock $net_name]
    }
}

set radius [expr {$spare_radius_um * $dbu}]
set clusters {}
foreach centre $centres {
    lassign $centre cx cy
    set votes [dict create]
    foreach register $registers {
        lassign $register x y net_name
        if {abs($x - $cx) + abs($y - $cy) <= $radius} {
            dict incr votes [dict get $port_of $net_name]
        }
    }
    set clock core_clk
    set most 0
    foreach name [lsort [dict keys $votes]] {
        if {[dict get $votes $name] > $most} {
            set clock $name
            set most [dict get $votes $name]
        }
    }
    lappend clusters [list $cx $cy $clock]
}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------

# Each cluster is packed in three rows around its centre, and legalization
# moves only the spares.
set row_height_dbu [expr {round($row_height * $dbu)}]
set site_dbu       [expr {round($site_width * $dbu)}]
set width_total 0
foreach {name master tie} $spare_cells {
    set width_total [expr {$width_total + [[$db findMaster ${master}_ASAP7_75t_$base_flavour] getWidth]}]
}
set row_width [expr {$width_total / 3 + $site_dbu}]

set spare_insts {}
set tie_nets    {}
set number 0
foreach cluster $clusters {
    lassign $cluster cx cy clock
    set tag [format "%sc%02d" $spare_prefix $number]
    set low  [odb::dbNet_create $block ${tag}_lo]
    set high [odb::dbNet_create $block ${tag}_hi]
    set clock_net [$block findNet $clock]

    set x0 [expr {$cx - $row_width / 2}]
    set x  $x0
    set y  [expr {$cy - $row_height_dbu}]
    foreach {name master tie} $spare_cells {
        set cell [$db findMaster ${master}_ASAP7_75t_$base_flavour]
        if {$cell eq "NULL"} {
            error "no master ${master}_ASAP7_75t_$base_flavour"
        }
        set inst [odb::dbInst_create $block $cell ${tag}_$name]
        if {$x + [$cell getWidth] > $x0 + $row_width} {
            set x $x0
            incr y $row_height_dbu
        }
        $inst setLocation [expr {$x / $site_dbu * $site_dbu}] [expr {$y / $row_height_dbu * $row_height_dbu}]
        $inst setPlacementStatus PLACED
        incr x [$cell getWidth]

        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$term getMTerm] getName]
            if {$tie eq "-"} {
                $term connect [expr {[string match TIELO* $master] ? $low : $high}]
            } elseif {[$term getIoType] ne "INPUT"} {
                continue
            } elseif {[$term isClocked]} {
                $term connect $clock_net
            } else {
                $term connect [expr {$tie eq "lo" ? $low : $high}]
            }
        }

        lappend spare_insts $inst
    }
    lappend tie_nets $low $high
    incr number
}

# Supplies go on before dont_touch, which global_connect respects. The tree
# builder reconnects the flop's clock pin, so only gates and ties are kept
# from repair.
global_connect
foreach inst $spare_insts {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match $spare_prefix* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set problems [supply_problems]
if {[llength $problems]} {
    error "supply pins off their nets: [lrange $problems 0 9]"
}

write_stage 6_spares

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set spare_area 0.0
set cell_area  0.0
set moved_um   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match $spare_prefix* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set clocks [dict create]
foreach cluster $clusters {
    dict incr clocks [lindex $cluster 2]
}

set report [open $report_dir/6_spares.txt w]
puts $report [format "%-32s %10d" "clusters" [llength $clusters]]
puts $report [format "%-32s %10d" "spare cells" [llength $spare_insts]]
dict for {clock count} $clocks {
    puts $report [format "%-32s %10d" "flops on $clock" $count]
}
puts $report [format "%-32s %10.2f" "spare area (um2)" $spare_area]
puts $report [format "%-32s %10.2f" "other cell area (um2)" $cell_area]
puts $report [format "%-32s %10.2f" "spare share (%)" [expr {100 * $spare_area / $cell_area}]]
puts $report ""
set number 0
foreach cluster $clusters {
    lassign $cluster cx cy clock
    puts $report [format "%sc%02d  centre %8.2f %8.2f um  flop on %s" $spare_prefix $number \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $clock]
    incr number
}
close $report
