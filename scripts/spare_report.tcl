# ----------------------------------------------------------------------------
# spare_report.tcl : spare cells, their ties and reach
# ----------------------------------------------------------------------------

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
    puts "usage: ODB=<database> \[LIST=<spare list>\] \[REACH=report\] openroad -no_splash -exit scripts/spare_report.tcl"
    exit 2
}
set odb $::env(ODB)
read_db $odb
source flow/spare_cells.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# After a metal-only ECO the reach of the spares left is reported, not
# judged (REACH=report), since the change has used some of them.
set reach_limit_um 20.0
set reach_judged   [expr {![info exists ::env(REACH)] || $::env(REACH) ne "report"}]
set share_low      1.0
set share_high     2.0

# ----------------------------------------------------------------------------
# Spares by cluster
# ----------------------------------------------------------------------------

set tie_of    [dict create]
set master_of [dict create]
foreach {name master tie} $spare_cells {
    dict set tie_of $name $tie
    dict set master_of $name $master
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set failures  {}
set clusters  [dict create]
set registers {}
set spare_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp "^${spare_prefix}(c\\d+)_(\\w+)\$" $name -> cluster type]} {
        if {![dict exists $master_of $type]} {
            lappend failures "$name: no spare type $type"
            continue
        }
        if {![string match [dict get $master_of $type]_ASAP7_75t_* [$master getName]]} {
            lappend failures "$name: master [$master getName], expected [dict get $master_of $type]"
        }
        dict set clusters $cluster $type $inst
        set spare_area [expr {$spare_area + $area}]
    } elseif {[string match $spare_prefix* $name]} {
        lappend failures "$name: spare prefix on a cell outside the cluster naming"
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            lappend registers $inst
        }
    }
}
if {![dict size $clusters]} {
    error "$odb holds no spare cells"
}
if {![llength $registers]} {
    error "$odb holds no registers"
}

# ----------------------------------------------------------------------------
# Ties, open outputs and clocks
# ----------------------------------------------------------------------------

# Every input sits on its cluster's tie net, the flop's clock pin on a clock
# net, every output is open, and the gates and ties are dont_touch.
proc net_driver_master {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        return ""
    }
    return [[[$driver getInst] getMaster] getName]
}

# A free spare has every input on its cluster's tie net, the flop's clock pin
# on a clock net and every output open, and its gates and ties are
# dont_touch. A metal-only ECO takes dont_touch off a spare that it uses.
set clock_counts [dict create]
set used [dict create]
dict for {cluster members} $clusters {
    foreach {type master tie} $spare_cells {
        if {![dict exists $members $type]} {
            lappend failures "$spare_prefix${cluster}: no $type"
        }
    }
    dict for {type inst} $members {
        set tie  [dict get $tie_of $type]
        set name [$inst getName]
        set gate [expr {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}]
        set changes {}
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$term getMTerm] getName]
            set net [$term getNet]
            if {$tie eq "-"} {
                set expected ${spare_prefix}${cluster}_[expr {[string match tielo $type] ? "lo" : "hi"}]
                if {$net eq "NULL" || [$net getName] ne $expected} {
                    lappend changes "$pin not on $expected"
                    continue
                }
                foreach load [$net getITerms] {
                    if {![string match ${spare_prefix}${cluster}_* [[$load getInst] getName]]} {
                        lappend changes "$pin drives [[$load getInst] getName]"
                    }
                }
            } elseif {[$term getIoType] ne "INPUT"} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend changes "$pin drives [$net getName]"
                }
            } elseif {[$term isClocked]} {
                set driver [expr {$net eq "NULL" ? "" : [net_driver_master $net]}]
                if {![regexp {^(port|BUF|INV|CKINV|ICG)} $driver]} {
                    lappend failures "$name/$pin: clock pin not on a clock net"
                } else {
                    dict incr clock_counts [expr {$driver eq "port" ? "port net" : "tree leaf"}]
                }
            } else {
                set expected ${spare_prefix}${cluster}_$tie
                if {$net eq "NULL" || [$net getName] ne $expected} {
                    lappend changes "$pin not on $expected"
                }
            }
        }
        if {[llength $changes]} {
            if {$gate && [$inst isDoNotTouch]} {
                lappend failures "$name: dont_touch but [lindex $changes 0]"
            }
            dict set used $name 1
        } elseif {$gate && ![$inst isDoNotTouch]} {
            lappend failures "$name: free but not dont_touch"
        }
    }
}

# ----------------------------------------------------------------------------
# Reach from every register
# ----------------------------------------------------------------------------

set spots [dict create]
dict for {cluster members} $clusters {
    dict for {type inst} $members {
        if {![dict exists $used [$inst getName]]} {
            dict lappend spots $type [centre $inst]
        }
    }
}

set worst [dict create]
foreach {type master tie} $spare_cells {
    dict set worst $type [list 0 ""]
    if {![dict exists $spots $type]} {
        lappend failures "$type: no free spare"
    }
}
foreach register $registers {
    lassign [centre $register] x y
    dict for {type places} $spots {
        set nearest 1e30
        foreach place $places {
            lassign $place px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > [lindex [dict get $worst $type] 0]} {
            dict set worst $type [list $nearest [$register getName]]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set share [expr {100.0 * $spare_area / $cell_area}]
puts "Spare cells of [$block getName] ($odb)"
puts ""
puts [format "%-34s %10d" clusters [dict size $clusters]]
puts [format "%-34s %10.2f" "spare area (um2)" $spare_area]
puts [format "%-34s %10.2f" "other standard-cell area (um2)" $cell_area]
puts [format "%-34s %10.2f  (%.1f to %.1f)" "spare share (%)" $share $share_low $share_high]
puts [format "%-34s %10d" "spares used by an ECO" [dict size $used]]
dict for {kind count} $clock_counts {
    puts [format "%-34s %10d" "flop clocks on a $kind" $count]
}
puts ""
puts "Worst distance from a register to the nearest free spare of each type,"
puts "Manhattan, cell centre to cell centre, over [llength $registers] registers:"
puts ""
puts [format "%-8s %-10s %10s  %s" type master "um" register]
foreach {type master tie} $spare_cells {
    lassign [dict get $worst $type] distance register
    set distance_um [expr {double($distance) / $dbu}]
    puts [format "%-8s %-10s %10.2f  %s" $type $master $distance_um $register]
    if {$reach_judged && $distance_um > $reach_limit_um} {
        lappend failures "$type: register $register is [format %.2f $distance_um] um from the nearest spare"
    }
}
if {$share < $share_low || $share > $share_high} {
    lappend failures "spare share [format %.2f $share] % outside $share_low to $share_high %"
}

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------

if {[info exists ::env(LIST)]} {
    set stream [open $::env(LIST) w]
    puts $stream "# Spare cells of [$block getName]: instance, master, lower-left corner in um, cluster"
    puts $stream "# Generated by scripts/spare_report.tcl from [file rootname [file tail $odb]]"
    puts $stream [format "%-24s %-22s %9s %9s  %-7s %s" "# instance" master x y cluster state]
    dict for {cluster members} $clusters {
        foreach {type master tie} $spare_cells {
            if {![dict exists $members $type]} {
                continue
            }
            set inst [dict get $members $type]
            lassign [$inst getLocation] x y
            puts $stream [format "%-24s %-22s %9.3f %9.3f  %-7s %s" [$inst getName] [[$inst getMaster] getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster \
                [expr {[dict exists $used [$inst getName]] ? "used" : "free"}]]
        }
    }
    close $stream
}

puts ""
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL: $failure"
    }
    if {[llength $failures] > 20} {
        puts "FAIL: [expr {[llength $failures] - 20}] more"
    }
    exit 1
}
if {$reach_judged} {
    puts "PASS: [dict size $clusters] clusters, every type within $reach_limit_um um of every register"
} else {
    puts "PASS: [dict size $clusters] clusters, [dict size $used] spares used, reach reported and not judged (REACH=report)"
}
