# ----------------------------------------------------------------------------
# check_floorplan.tcl : hold a placed database to the floorplan and scan targets
# ----------------------------------------------------------------------------

# CHECK_ODB=<database> openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# Exits 1 on any miss.

source flow/settings.tcl

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "check_floorplan: set CHECK_ODB to an existing database"
    exit 1
}
read_db $::env(CHECK_ODB)

set db     [ord::get_db]
set tech   [$db getTech]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set misses {}

# Each kind of miss is printed five times at most, and all are counted.
proc miss {text {kind ""}} {
    lappend ::misses $text
    if {$kind eq ""} {
        set kind $text
    }
    if {[incr ::printed($kind)] <= 5} {
        puts "MISS  $text"
    } elseif {$::printed($kind) == 6} {
        puts "MISS  ... more of the kind: $kind"
    }
}

proc pass {text} {
    puts "ok    $text"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                  [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}}]
}

# ----------------------------------------------------------------------------
# Utilization and aspect
# ----------------------------------------------------------------------------

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set target      [expr {100.0 * $core_utilization}]
# The outline was sized at 54 % with the frozen RTL. A netlist that moves the
# figure by more than a point needs its cause in the run record, and one more
# than three points off would crowd placement at its 62 % density.
set moved [expr {$utilization - $target}]
if {abs($moved) > 3.0} {
    miss [format "utilization %.2f%% is %+.2f points from %.0f%%" $utilization $moved $target]
} elseif {abs($moved) > 1.0} {
    pass [format "utilization %.2f%% (%+.2f points from %.0f%%: record the cause in the run record)" $utilization $moved $target]
} else {
    pass [format "utilization %.2f%% (%+.2f points from %.0f%%)" $utilization $moved $target]
}

set frozen_width  [um [$core dx]]
set frozen_height [um [$core dy]]
if {abs($frozen_width - $core_width) > 0.001 || abs($frozen_height - $core_height) > 0.001} {
    miss [format "core %.3f x %.3f um is not the frozen %.3f x %.3f um" $frozen_width $frozen_height $core_width $core_height]
} else {
    pass [format "core %.3f x %.3f um (frozen outline)" $frozen_width $frozen_height]
}

set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - $core_aspect) > 0.01} {
    miss [format "aspect %.4f is not %.2f" $aspect $core_aspect]
} else {
    pass [format "aspect %.4f (height/width)" $aspect]
}

# ----------------------------------------------------------------------------
# Macros: place, orientation, keep-outs
# ----------------------------------------------------------------------------

set master       [$db findMaster $macro_master]
set macro_width  [um [$master getWidth]]
set track_grid   [$block findTrackGrid [$tech findLayer $pin_hor_layer]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_pitch
set grid         [$tech getManufacturingGrid]
set core_width   [um [$core dx]]
set columns [dict create \
    data_west $band_west \
    data_east [expr {$band_west + $macro_width + $band_channel}] \
    survivor  [expr {$core_width - $band_east - $macro_width}]]

set macros {}
foreach {name column edge face} $macro_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $macro_master} {
        miss "macro $name of $macro_master is missing"
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]

    set expected_x [expr {[$core xMin] + round([dict get $columns $column] * $dbu)}]
    if {abs([$box xMin] - $expected_x) > $grid} {
        miss [format "%s is at x %.3f, not %.3f (column %s)" $name [um [$box xMin]] [um $expected_x] $column]
    }
    if {$edge eq "south"} {
        set gap [expr {[$box yMin] - [$core yMin]}]
    } else {
        set gap [expr {[$core yMax] - [$box yMax]}]
    }
    if {$gap < 0 || $gap >= $track_pitch} {
        miss [format "%s is %.3f um from the core's %s edge, not flush" $name [um $gap] $edge]
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        miss "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is not fixed ([$inst getPlacementStatus])"
    }

    # Signal pins on the tracks of their layer.
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($centre_y - $track_origin) % $track_pitch} {
            incr off_track
        }
    }
    if {$off_track} {
        miss "$name has $off_track signal pins off the $pin_hor_layer tracks"
    }

    # The side that the signal pins face, from their placed shapes.
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr count
        }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set facing [expr {$sum / $count > $centre ? "east" : "west"}]
    if {$facing ne $face} {
        miss "$name has its pins facing $facing, not $face ([$inst getOrient])"
    } else {
        pass "$name at [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]], [$inst getOrient], pins facing $face"
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $macros} {
        miss "macro [$inst getName] has no place in the floorplan settings"
    }
}

foreach inst $macros {
    foreach other $macros {
        if {$inst ne $other && [overlaps [box_of [$inst getBBox]] [box_of [$other getBBox]]]} {
            miss "[$inst getName] overlaps [$other getName]"
        }
    }
}

# No row and no placed cell within the halo of a macro.
set halos {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
    lappend halos [list [$inst getName] [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                                              [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]]
}
set keepout_misses 0
foreach row [$block getRows] {
    foreach halo $halos {
        if {[overlaps [box_of [$row getBBox]] [lindex $halo 1]]} {
            miss "row [$row getName] enters the keep-out of [lindex $halo 0]" "rows in a keep-out"
            incr keepout_misses
        }
    }
    if {[um [[$row getBBox] dx]] < $min_row_width} {
        miss "row [$row getName] is under $min_row_width um wide" "narrow rows"
        incr keepout_misses
    }
}
foreach halo $halos {
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [box_of [$blockage getBBox]]
        set need [lindex $halo 1]
        if {[lindex $box 0] <= [lindex $need 0] && [lindex $box 1] <= [lindex $need 1] &&
            [lindex $box 2] >= [lindex $need 2] && [lindex $box 3] >= [lindex $need 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "no placement blockage covers the keep-out of [lindex $halo 0]"
        incr keepout_misses
    }
}

# Cells are held to the keep-outs once they are legal, that is on the sites of
# a row; a global placement is judged by its rows and blockages alone.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        set legal 0
        break
    }
}
if {$legal} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        foreach halo $halos {
            if {[overlaps [box_of [$inst getBBox]] [lindex $halo 1]]} {
                miss "[$inst getName] is placed in the keep-out of [lindex $halo 0]" "cells in a keep-out"
                incr keepout_misses
            }
        }
    }
}
if {!$keepout_misses} {
    set judged [expr {$legal ? "rows, blockages and cells" : "rows and blockages, cells not legal yet"}]
    pass "keep-outs of $macro_halo_x x $macro_halo_y um around [llength $macros] macros clear ($judged), rows at least $min_row_width um"
}

# ----------------------------------------------------------------------------
# Pins: edges and layers
# ----------------------------------------------------------------------------

# The ACS band lies between the east data column and the survivor column.
set acs_low  [expr {[$core xMin] + round(([dict get $columns data_east] + $macro_width) * $dbu)}]
set acs_high [expr {[$core xMin] + round([dict get $columns survivor] * $dbu)}]
set max_layer [[$tech findLayer $max_routing_layer] getRoutingLevel]

set pin_misses 0
set pin_count  0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $pdn_pin_layer} {
                    miss "supply pin $name has a shape on [[$box getTechLayer] getName], not $pdn_pin_layer"
                    incr pin_misses
                }
            }
        }
        continue
    }
    set rule ""
    foreach {pattern edge span} $pin_sides {
        if {[string match $pattern $name]} {
            set rule [list $edge $span]
            break
        }
    }
    if {$rule eq ""} {
        miss "port $name has no edge in the settings"
        incr pin_misses
        continue
    }
    lassign $rule edge span
    if {$span eq "acs"} {
        set span [list [um $acs_low] [um $acs_high]]
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        miss "port $name is not placed"
        incr pin_misses
        continue
    }
    incr pin_count
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $max_layer} {
                miss "port $name is on [$layer getName], above $max_routing_layer"
                incr pin_misses
            }
            switch $edge {
                west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
                north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
            }
            if {!$on_edge} {
                miss "port $name is not on the $edge edge" "ports off their edge"
                incr pin_misses
                continue
            }
            if {[llength $span]} {
                lassign $span low high
                set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
                if {$along < $low * $dbu || $along > $high * $dbu} {
                    miss [format "port %s lies at %.3f, outside %.3f to %.3f on the %s edge" $name [um $along] $low $high $edge] "ports outside their span"
                    incr pin_misses
                }
            }
        }
    }
}
if {!$pin_misses} {
    pass "$pin_count ports on their edges, no pin above $max_routing_layer, supplies on $pdn_pin_layer"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The specification's top signal layer, from the limits.
set limits [open signoff/shp.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
if {$max_routing_layer ne $top_layer} {
    miss "max routing layer is $max_routing_layer, not $top_layer"
}
set wire_misses 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
            miss "net [$net getName] is routed on [[$shape getTechLayer] getName]" "wires above the top layer"
            incr wire_misses
            break
        }
    }
}
if {!$wire_misses} {
    pass "max routing layer $max_routing_layer, no signal wire above it"
}

# ----------------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follow a net forward through buffers to the pins and ports it reaches.
proc sinks_of {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[sinks_of $next]
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    return $found
}

# The port behind a net, back through buffers and clock gates.
proc source_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
}

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
        lappend plain [$inst getName]
    } elseif {[string match SDFH* $name]} {
        lappend scan_flops $inst
    }
}
if {[llength $plain]} {
    miss "[llength $plain] flops are not scan flops, such as [lindex $plain 0]"
} elseif {![llength $scan_flops]} {
    miss "the design has no scan flop"
} else {
    pass "[llength $scan_flops] scan flops, no plain flop"
}

set enable_misses 0
set stitched 0
foreach inst $scan_flops {
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net eq "NULL" || [source_port $enable_net] ne "scan_en"} {
        incr enable_misses
    }
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL" || $scan_net ne [[$inst findITerm QN] getNet]} {
        incr stitched
    }
}
if {$enable_misses} {
    miss "$enable_misses scan flops have SE off scan_en"
}

if {!$stitched} {
    pass "chains not stitched yet: every scan input takes its own flop"
} else {
    set on_chain [dict create]
    set chain_misses 0
    foreach {number clock} $scan_chains {
        set net [[$block findBTerm scan_in\[$number\]] getNet]
        set length 0
        set last ""
        while {1} {
            set sinks [sinks_of $net]
            set scan_pins {}
            set ports {}
            foreach sink $sinks {
                lassign $sink kind object
                if {$kind eq "port"} {
                    lappend ports $object
                } elseif {[[$object getMTerm] getName] eq "SI" && [string match SDFH* [[[$object getInst] getMaster] getName]]} {
                    lappend scan_pins $object
                }
            }
            if {"scan_out\[$number\]" in $ports} {
                break
            }
            if {[llength $scan_pins] != 1} {
                miss "chain $number breaks after $length flops: [llength $scan_pins] scan inputs follow"
                incr chain_misses
                break
            }
            set inst [[lindex $scan_pins 0] getInst]
            if {[dict exists $on_chain [$inst getName]]} {
                miss "chain $number loops at [$inst getName]"
                incr chain_misses
                break
            }
            dict set on_chain [$inst getName] $number
            if {[source_port [[$inst findITerm CLK] getNet]] ne $clock} {
                miss "chain $number holds [$inst getName], which is not on $clock" "flops on the wrong chain clock"
                incr chain_misses
            }
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$last ne ""} {
            foreach pattern $scan_no_end {
                if {[string match $pattern [$last getName]]} {
                    miss "chain $number ends on a synchronizer's first stage, [$last getName]"
                    incr chain_misses
                }
            }
        }
        puts [format "      chain %d on %-8s %6d flops" $number $clock $length]
    }
    if {[dict size $on_chain] != [llength $scan_flops]} {
        miss "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"
        incr chain_misses
    }
    if {!$chain_misses} {
        pass "[dict size $scan_chains] chains hold all [llength $scan_flops] scan flops"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $misses]} {
    puts "check_floorplan: [llength $misses] misses in $::env(CHECK_ODB)"
    exit 1
}
puts "check_floorplan: all targets held in $::env(CHECK_ODB)"
