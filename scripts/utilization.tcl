# ----------------------------------------------------------------------------
# utilization.tcl : core and per-band utilization of shp_top
# ----------------------------------------------------------------------------

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
    puts "usage: ODB=<database> openroad -no_splash -exit scripts/utilization.tcl"
    exit 2
}
set odb $::env(ODB)
read_db $odb

set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# The frozen outline was sized at 54 % with the RTL of the freeze. A later
# netlist that moves the figure by more than a point is recorded with its
# cause, and one more than three points off would crowd the 62 % placement.
set start_target    54.0
set start_note       1.0
set start_tolerance  3.0
set acs_band_limit  85.0

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

# Fill and decap (CORE SPACER) are left out; taps count beside the cells.
set cells     {}
set taps      {}
set macros    {}
set spares    {}
set placed    0
set plain     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        lappend taps $inst
    } elseif {$type eq "CORE_SPACER"} {
        continue
    } else {
        lappend cells $inst
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        }
        if {[$inst isPlaced]} {
            incr placed
        }
        if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
            lappend plain [$inst getName]
        }
    }
}

if {![llength $cells]} {
    error "$odb holds no standard cells"
}
if {![llength $macros]} {
    error "$odb holds no macros"
}

if {$placed < [llength $cells] / 2.0} {
    set stage start
} elseif {$placed == [llength $cells]} {
    set stage placed
} else {
    error "[expr {[llength $cells] - $placed}] of [llength $cells] cells are not placed"
}

# The start figure is defined with scan flops in the netlist.
if {$stage eq "start" && [llength $plain]} {
    error "[llength $plain] flops have no scan twin yet (e.g. [lindex $plain 0])"
}

proc area_um2 {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc total_area {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [area_um2 $inst]}]
    }
    return $sum
}

# ----------------------------------------------------------------------------
# Whole core
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_x0     [$core xMin]
set core_x1     [$core xMax]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    error "$odb has no core area"
}

set cell_area   [total_area $cells]
set tap_area    [total_area $taps]
set macro_area  [total_area $macros]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set density     [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]

puts "Utilization of [$block getName], $stage ($odb)"
puts ""
puts [format "%-42s %12s" "" "um2"]
puts [format "%-42s %12.1f" "core ([format %.2f [expr {double([$core dx]) / $dbu}]] x [format %.2f $core_height] um)" $core_area]
puts [format "%-42s %12.1f   %d instances" "standard cells" $cell_area [llength $cells]]
if {[llength $spares]} {
    puts [format "%-42s %12.1f   %d instances" "  of which spare cells" [total_area $spares] [llength $spares]]
}
puts [format "%-42s %12.1f   %d instances" "taps" $tap_area [llength $taps]]
puts [format "%-42s %12.1f   %d instances" "macros" $macro_area [llength $macros]]
puts ""
puts [format "%-42s %11.2f %%" "(cells + taps + macros) / core" $utilization]
puts [format "%-42s %11.2f %%" "(cells + taps) / (core - macros)" $density]
if {[llength $spares]} {
    puts [format "%-42s %11.2f %%" "the same without spare cells" \
        [expr {100.0 * ($cell_area - [total_area $spares] + $tap_area + $macro_area) / $core_area}]]
}
puts ""

set failures {}

if {$stage eq "start"} {
    # The start figure counts the synthesized cells and the macros, as the
    # outline was sized, without the taps that the floorplan adds.
    set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set moved [expr {$start - $start_target}]
    set verdict [expr {abs($moved) <= $start_tolerance ? "pass" : "FAIL"}]
    puts [format "start utilization %.2f %% without taps, %+.2f points from %.0f %% (at most %.0f): %s" \
        $start $moved $start_target $start_tolerance $verdict]
    if {abs($moved) > $start_note} {
        puts [format "note: more than %.0f point from %.0f %%, so the run record gives the cause" $start_note $start_target]
    }
    if {$verdict ne "pass"} {
        lappend failures "start utilization [format %.2f $start] % lies more than $start_tolerance points from $start_target %"
    }
    puts ""
    puts "Cells are not placed yet, so no band is reported."
}

# ----------------------------------------------------------------------------
# Bands between the macro columns
# ----------------------------------------------------------------------------

if {$stage eq "placed"} {
    # Each column spans the placed boxes of its two macros.
    set columns {
        data_west {u_data0 u_data1}
        data_east {u_data2 u_data3}
        survivor  {u_surv0 u_surv1}
    }
    set span [dict create]
    dict for {column wrappers} $columns {
        set x0 {}
        set x1 {}
        foreach wrapper $wrappers {
            set found {}
            foreach inst $macros {
                if {[regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
                    lappend found $inst
                }
            }
            if {[llength $found] != 1} {
                error "expected one macro in $wrapper, found [llength $found]"
            }
            set inst [lindex $found 0]
            if {![$inst isPlaced]} {
                error "macro [$inst getName] is not placed"
            }
            set box [$inst getBBox]
            if {[$box xMin] < $core_x0 || [$box xMax] > $core_x1 ||
                [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
                error "macro [$inst getName] lies outside the core"
            }
            lappend x0 [$box xMin]
            lappend x1 [$box xMax]
        }
        dict set span $column [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]]
    }
    lassign [dict get $span data_west] west_0 west_1
    lassign [dict get $span data_east] east_0 east_1
    lassign [dict get $span survivor]  surv_0 surv_1
    if {!($core_x0 <= $west_0 && $west_1 <= $east_0 && $east_1 <= $surv_0 && $surv_1 <= $core_x1)} {
        error "macro columns are not in the order west data, east data, survivor"
    }

    set bands [list \
        "west band"         $core_x0 $west_0 \
        "u_data0/1 column"  $west_0  $west_1 \
        "bank channel"      $west_1  $east_0 \
        "u_data2/3 column"  $east_0  $east_1 \
        "ACS band"          $east_1  $surv_0 \
        "u_surv0/1 column"  $surv_0  $surv_1 \
        "east band"         $surv_1  $core_x1 \
    ]

    # Area of each instance group inside each band, boxes clipped at the edges.
    set band_area [dict create]
    foreach {kind insts} [list cells $cells taps $taps macros $macros] {
        foreach {name x0 x1} $bands {
            dict set band_area $name $kind 0.0
        }
        foreach inst $insts {
            set box  [$inst getBBox]
            set ix0  [$box xMin]
            set ix1  [$box xMax]
            set high [expr {double([$box yMax] - [$box yMin]) / $dbu}]
            foreach {name x0 x1} $bands {
                set overlap [expr {min($ix1, $x1) - max($ix0, $x0)}]
                if {$overlap > 0} {
                    dict set band_area $name $kind \
                        [expr {[dict get $band_area $name $kind] + double($overlap) / $dbu * $high}]
                }
            }
        }
    }

    puts "Bands, x in um from the core's west edge; density is (cells + taps) over the band less its macros."
    puts ""
    puts [format "%-18s %8s %8s %10s %10s %10s %12s %10s" \
        band "x from" "x to" "area um2" "macros" "cells" "utilization" "density"]
    foreach {name x0 x1} $bands {
        set area  [expr {double($x1 - $x0) / $dbu * $core_height}]
        set macro [dict get $band_area $name macros]
        set used  [expr {[dict get $band_area $name cells] + [dict get $band_area $name taps]}]
        set free  [expr {$area - $macro}]
        set band_utilization [expr {$area > 0 ? 100.0 * ($used + $macro) / $area : 0.0}]
        set band_density     [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
        puts [format "%-18s %8.2f %8.2f %10.1f %10.1f %10.1f %10.2f %% %8.2f %%" $name \
            [expr {double($x0 - $core_x0) / $dbu}] [expr {double($x1 - $core_x0) / $dbu}] \
            $area $macro $used $band_utilization $band_density]
        if {$name eq "ACS band"} {
            set acs_density $band_density
        }
    }
    puts ""

    # The ACS band holds no macro, so its density is its utilization.
    set verdict [expr {$acs_density <= $acs_band_limit ? "pass" : "FAIL"}]
    puts [format "ACS band %.2f %% against at most %.0f %%: %s" $acs_density $acs_band_limit $verdict]
    if {$verdict ne "pass"} {
        lappend failures "ACS band at [format %.2f $acs_density] %, above $acs_band_limit %"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "PASS"
