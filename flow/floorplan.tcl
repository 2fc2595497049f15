# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and taps of shp_top
# ----------------------------------------------------------------------------

source flow/common.tcl

load_design $build_dir/2_scan.odb {slow}
read_constraints
check_constraints

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is frozen in the settings. Areas are reported against it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl
set_layers_and_rc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Pins of the SRAM lie on one vertical edge of its LEF; the orientation that
# turns them to the side asked for is derived from the master.
set master       [$db findMaster $macro_master]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pin_x_sum    0.0
set pin_count    0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set pin_x_sum [expr {$pin_x_sum + [[$mterm getBBox] xCenter]}]
        incr pin_count
    }
}
set pins_west_in_lef [expr {$pin_x_sum / $pin_count < [$master getWidth] / 2.0}]

set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set columns [macro_columns $core_width $macro_width]
set track_pitch [expr {double([[[$db getTech] findLayer $pin_hor_layer] getPitch]) / $dbu}]

set placed {}
foreach {name column edge face} $macro_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $macro_master} {
        error "macro $name of $macro_master not found"
    }
    # place_macro moves the macro up until its pins are on the tracks, so a
    # north macro is asked for just under a pitch lower to stay inside the core.
    set x [expr {$core_lx + [dict get $columns $column]}]
    if {$edge eq "south"} {
        set y $core_ly
    } else {
        set y [expr {$core_uy - $macro_height - $track_pitch + 1.0 / $dbu}]
    }
    set mirror [expr {($face eq "east") == $pins_west_in_lef}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$mirror ? "MY" : "R0"}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        error "macro [$inst getName] has no place in macro_places"
    }
}

# Every macro inside the core, on the manufacturing grid, clear of the others.
set grid [[$db getTech] getManufacturingGrid]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

# The halo cuts the rows around each macro, and a placement blockage over it
# keeps the global placer out as well.
foreach inst $placed {
    set box    [$inst getBBox]
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

foreach row [$block getRows] {
    set box   [$row getBBox]
    set width [expr {double([$box dx]) / $dbu}]
    if {$width < $min_row_width} {
        error "row [$row getName] is [format %.2f $width] um wide, under $min_row_width um"
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin keeps its place in release 1.0.1, so a chip that integrated it
# takes a later release unchanged.
source $pin_places

# ----------------------------------------------------------------------------
# Report and write
# ----------------------------------------------------------------------------

set report [open $report_dir/3_floorplan.txt w]
puts $report [format "%-24s %10.3f" "cell area (um2)" $cell_area]
puts $report [format "%-24s %10.3f" "macro area (um2)" $macro_area]
puts $report [format "%-24s %10.3f x %.3f" "core (um)" $core_width $core_height]
puts $report [format "%-24s %10.3f x %.3f" "die (um)" $die_width $die_height]
puts $report [format "%-24s %10.4f" "aspect (height/width)" [expr {$core_height / $core_width}]]
puts $report [format "%-24s %10.2f" "utilization (%)" [expr {100 * [utilization]}]]
foreach inst $placed {
    set box [$inst getBBox]
    puts $report [format "%-24s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

write_stage 3_floorplan
