# ----------------------------------------------------------------------------
# eco_route.tcl : detailed routing of an ECO on a routed block
# ----------------------------------------------------------------------------

proc count_violations {drc_report} {
    if {![file exists $drc_report]} {
        error "the router wrote no report $drc_report"
    }
    set stream [open $drc_report]
    set text [read $stream]
    close $stream
    return [regexp -all -line {^\s*violation type:} $text]
}

# The router first works on the touched nets among the old wires, unless the
# caller asks for a full route. Among the old wires a pin of an untouched net
# can lose its last access point (DRT-1231, a scan-enable pin on the release
# 1.2 layout). That net is then routed again with the touched ones, up to
# pin_reroutes times. On the first 1.2 candidate the touched-net route left
# 222 violations, most of them tree nets against the rails, for 64
# iterations, and ripping up the nets named in the violations did not clear
# them. Where violations remain, every signal net loses its wires, the global
# router gives new guides, and the whole block is routed again.
set pin_reroutes 4
set pin_rerouted {}

proc eco_detailed_route {drc_report {touched_first 1}} {
    global pin_reroutes
    set block [ord::get_db_block]
    if {!$touched_first} {
        eco_full_route $drc_report
        return
    }

    for {set attempt 0} {1} {incr attempt} {
        file delete -force $drc_report
        set result [with_output_to_variable log \
            [list detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1]]
        puts -nonewline $log
        if {$result eq ""} {
            set count [count_violations $drc_report]
            puts "ECO: detailed routing of the touched nets left $count violations"
            if {$count == 0} {
                return
            }
            break
        }
        if {![string match *DRT-1231* $result]} {
            error "detailed routing failed: $result"
        }
        puts "ECO: detailed routing of the touched nets stopped: $result"
        if {$attempt >= $pin_reroutes} {
            break
        }
        reroute_pin_net $log
    }
    eco_full_route $drc_report
}

# The net of the pin that DRT-1231 names loses its wires and gets a new guide,
# as a touched net does. Its pin is taken off and put back, so that the
# incremental global router sees the net as changed.
proc reroute_pin_net {log} {
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name]} {
        error "DRT-1231 names no pin in the router's log"
    }
    set block [ord::get_db_block]
    set inst  [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "DRT-1231 names $inst_name, which is no instance"
    }
    set term [$inst findITerm $pin_name]
    set net  [$term getNet]
    if {$term eq "NULL" || $net eq "NULL"} {
        error "DRT-1231 names $inst_name/$pin_name, which is on no net"
    }
    global_route -start_incremental
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term disconnect
    $term connect $net
    $net setDoNotTouch $held
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    global_route -end_incremental
    puts "ECO: [$net getName] routed again for its pin $inst_name/$pin_name (DRT-1231)"
    lappend ::pin_rerouted "[$net getName] ($inst_name/$pin_name)"
    return [$net getName]
}

proc eco_full_route {drc_report} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "ECO: wires of all $count signal nets removed, the block is routed again"
    global_route -verbose
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    set count [count_violations $drc_report]
    if {$count} {
        error "detailed routing left $count violations"
    }
}

# The full route can lengthen a net that the repair ahead of it left just
# under Liberty's slew limit (an SRAM address net read 323.6 ps against
# 320 ps at SS in run r9). The driver of each such net takes the SLVT twin of
# its cell, which has the same layout and pins, so no wire changes. Returns
# the swapped instances.
proc swap_slew_drivers {} {
    set swapped {}
    set report [with_output_to_variable text {report_check_types -max_slew -violators}]
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "slew violation on $name, which is no cell pin"
        }
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
            error "net of $name has no cell driver"
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst in $swapped} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
            error "slew violation on $name: driver [$inst getName] ($master) has no faster twin"
        }
        set twin_master [[ord::get_db] findMaster $twin]
        if {$twin_master eq "NULL"} {
            error "no master $twin"
        }
        $inst swapMaster $twin_master
        lappend swapped $inst
        puts "ECO: [$inst getName] $master -> $twin for slew at $name"
    }
    set text [with_output_to_variable text {report_check_types -max_slew -violators}]
    if {[regexp -line {\(VIOLATED\)$} $text]} {
        puts $text
        error "slew violations remain after the swaps"
    }
    return $swapped
}

# The round sizes its hold delay ahead of the full route, on the old
# parasitics and with none on the nets that it adds, and the new route moves
# some paths by a few ps. In run r14 a cell driving a port register's loads in
# the lanes lost half its load when a sibling load took a hold buffer, and its
# path fell from +15.0 ps before the round to +4.3 ps at FF after it. Each
# path still below target_ps of hold slack after the route gets the cells on
# it, from its endpoint back, swapped to their twin of the next higher
# threshold (SLVT to LVT, LVT to RVT), which has the same layout and pins, so
# no wire changes. A cell is swapped only while the setup slack at each of its
# pins, a register's data input among them, with the test ports held at 0 as
# sign-off's func mode holds them, is at least setup_floor_ps. Returns the
# swapped instances.
proc swap_hold_cells {target_ps setup_floor_ps test_ports} {
    set swapped {}
    for {set round 0} {$round < 10} {incr round} {
        set candidates {}
        foreach path [find_timing_paths -path_delay min -slack_max $target_ps -group_path_count 500 -endpoint_path_count 1] {
            set path_cells {}
            foreach point [lreverse [get_property $path points]] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {$inst eq "NULL" || [$inst isDoNotTouch] || $inst in $swapped} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]
                    || [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
                    lappend path_cells [list $inst $twin [get_full_name $pin]]
                }
            }
            lappend candidates [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $path_cells]
        }
        if {![llength $candidates]} {
            break
        }

        # One cell a path a round, the first from the endpoint with setup to
        # spare
        set_case_analysis 0 $test_ports
        set chosen {}
        set short {}
        foreach candidate $candidates {
            lassign $candidate endpoint slack path_cells
            set found 0
            foreach entry $path_cells {
                lassign $entry inst twin pin
                if {[lsearch -exact -index 0 $chosen $inst] >= 0} {
                    set found 1
                    break
                }
                set through 1e30
                foreach cell_pin [get_pins -of_objects [get_cells -of_objects [get_pins $pin]]] {
                    set pin_slack [get_property $cell_pin slack_max]
                    if {[string is double -strict $pin_slack]} {
                        set through [expr {min($through, $pin_slack)}]
                    }
                }
                if {$through >= $setup_floor_ps} {
                    lappend chosen [list $inst $twin $endpoint $slack]
                    set found 1
                    break
                }
            }
            if {!$found} {
                lappend short [format "%s %.1f ps" $endpoint $slack]
            }
        }
        unset_case_analysis $test_ports
        if {![llength $chosen]} {
            foreach line $short {
                puts "ECO: hold below $target_ps ps and no cell to swap: $line"
            }
            break
        }
        foreach entry $chosen {
            lassign $entry inst twin endpoint slack
            set twin_master [[ord::get_db] findMaster $twin]
            if {$twin_master eq "NULL"} {
                error "no master $twin"
            }
            set master [[$inst getMaster] getName]
            $inst swapMaster $twin_master
            lappend swapped $inst
            puts [format "ECO: %s %s -> %s for hold at %s (%.1f ps)" [$inst getName] $master $twin $endpoint $slack]
        }
    }
    return $swapped
}

# Setup recovery on the routed database: a hold delay cell on a path under
# target_ps of setup takes the next faster threshold, with the same layout,
# where every pin of the cell keeps hold_floor_ps of hold. The hold repair
# ahead of the route sizes its cells on estimated wires and can leave a port
# input with far more hold than it needs.
proc swap_setup_cells {target_ps hold_floor_ps test_ports} {
    set swapped {}
    for {set round 0} {$round < 10} {incr round} {
        set_case_analysis 0 $test_ports
        set candidates {}
        foreach path [find_timing_paths -path_delay max -slack_max $target_ps -group_path_count 500 -endpoint_path_count 1] {
            set path_cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {![string match HB* $master]} {
                    continue
                }
                if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]
                    || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
                    lappend path_cells [list $inst $twin [get_full_name $pin]]
                }
            }
            lappend candidates [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $path_cells]
        }
        unset_case_analysis $test_ports
        if {![llength $candidates]} {
            break
        }

        # One cell a path a round, the first from the start with hold to spare
        set chosen {}
        foreach candidate $candidates {
            lassign $candidate endpoint slack path_cells
            foreach entry $path_cells {
                lassign $entry inst twin pin
                if {[lsearch -exact -index 0 $chosen $inst] >= 0} {
                    break
                }
                set through 1e30
                foreach cell_pin [get_pins -of_objects [get_cells -of_objects [get_pins $pin]]] {
                    set pin_slack [get_property $cell_pin slack_min]
                    if {[string is double -strict $pin_slack]} {
                        set through [expr {min($through, $pin_slack)}]
                    }
                }
                if {$through >= $hold_floor_ps} {
                    lappend chosen [list $inst $twin $endpoint $slack]
                    break
                }
            }
        }
        if {![llength $chosen]} {
            break
        }
        foreach entry $chosen {
            lassign $entry inst twin endpoint slack
            set twin_master [[ord::get_db] findMaster $twin]
            if {$twin_master eq "NULL"} {
                error "no master $twin"
            }
            set master [[$inst getMaster] getName]
            $inst swapMaster $twin_master
            lappend swapped $inst
            puts [format "ECO: %s %s -> %s for setup at %s (%.1f ps)" [$inst getName] $master $twin $endpoint $slack]
        }
    }
    return $swapped
}
