# ----------------------------------------------------------------------------
# port_timing.tcl : port constraints and slack of a flat session
# ----------------------------------------------------------------------------

# Sourced after scripts/timing_session.tcl. Times are in ps.

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

# The session's constraints as write_sdc gives them, one command a line.
proc sdc_commands {} {
    set file [file join [pwd] build/scripts/session_[pid].sdc]
    file mkdir [file dirname $file]
    write_sdc -no_timestamp -digits 6 $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    file delete $file
    regsub -all {\\\n\s*} $text " " text
    return [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]
}

# Clocks, uncertainty, exceptions between clocks, case values, drivers and
# loads at the ports, and the derates, as a top around the block reads them.
# Port delays are left out, because each user of the file sets its own. An
# instance's or a library cell's own derate stays inside the block.
proc boundary_constraints {file} {
    set kept {}
    set derates [dict create]
    foreach line [sdc_commands] {
        regexp {^(\S+)} $line -> command
        switch -- $command {
            create_clock -
            set_clock_uncertainty -
            set_propagated_clock -
            set_case_analysis -
            set_driving_cell -
            set_load {
                lappend kept $line
            }
            set_max_delay -
            set_min_delay -
            set_false_path -
            set_multicycle_path {
                if {[regexp {get_(pins|cells|nets)} $line]} {
                    error "exception on an inner object cannot be carried to a top: $line"
                }
                lappend kept $line
            }
            set_timing_derate {
                if {[regexp {get_(lib_cells|cells|nets)} $line]} {
                    continue
                }
                if {![regexp {^set_timing_derate((?: -\S+)*) (-early|-late)((?: -\S+)*) ([0-9.]+)$} $line -> before side after value]} {
                    error "derate not understood: $line"
                }
                set types [regexp -all -inline -- {-(?:cell_delay|net_delay|cell_check)} "$before $after"]
                if {![llength $types]} {
                    set types {-cell_delay -net_delay}
                }
                foreach type $types {
                    dict set derates $type $side $value
                }
            }
            current_design -
            set_input_delay -
            set_output_delay -
            set_max_transition -
            set_max_capacitance -
            set_max_fanout {
            }
            default {
                error "constraint not carried to a top: $line"
            }
        }
    }
    dict for {type sides} $derates {
        dict for {side value} $sides {
            lappend kept "set_timing_derate $type $side $value"
        }
    }
    set stream [open $file w]
    puts $stream [join $kept \n]
    close $stream
}

# Port delays as read: {port direction clock side delay reference}, with the
# reference pin's name or an empty one.
proc port_delays {} {
    set delays {}
    foreach line [sdc_commands] {
        regexp {^(\S+) (\S+)} $line -> command value
        if {$command ni {set_input_delay set_output_delay}} {
            continue
        }
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock]} {
            error "port delay without a clock: $line"
        }
        set reference ""
        regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> reference
        if {![regexp {\[get_ports \{(\S+)\}\]$} $line -> port]} {
            error "port delay on no port: $line"
        }
        set side [expr {[regexp { -min } $line] ? "min" : "max"}]
        set both [expr {![regexp { -(min|max) } $line]}]
        set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
        foreach one [expr {$both ? {min max} : [list $side]}] {
            lappend delays [list $port $direction $clock $one $value $reference]
        }
    }
    return $delays
}

# The delays counted from the clock's ideal edge. A maximum delay counts from
# the reference pin's late arrival and a minimum one from its early arrival,
# as the timer counts them, for outputs as for inputs.
proc delays_at_edge {delays} {
    sta::worst_slack_cmd max
    set resolved {}
    foreach entry $delays {
        lassign $entry port direction clock side delay reference
        set arrival 0.0
        if {$reference ne ""} {
            set arrival [clock_arrival_ps [get_pins $reference] $side $clock]
        }
        set at_edge [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        lappend resolved [list $port $direction $clock $side $at_edge $reference $arrival]
    }
    return $resolved
}

# ----------------------------------------------------------------------------
# Slack by port
# ----------------------------------------------------------------------------

# Worst setup and hold path of each port, {port {setup {SLACK START END}
# hold {...}}}, with no entry where no path is timed.
proc port_slacks {ports} {
    set result [dict create]
    foreach port $ports {
        set object [get_ports $port]
        set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths $side $object -path_delay $delay] 0]
            if {$path ne ""} {
                dict set result $port $check [list [sta::time_sta_ui [$path slack]] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    return $result
}

# Signal ports of the block, bit by bit, with their directions.
proc signal_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
    return [lsort -index 0 -dictionary $ports]
}

# A top that holds the block as one instance, with a port for each of its
# pins under the same name.
proc write_top_netlist {cell pins file} {
    set buses [dict create]
    foreach pin $pins {
        lassign $pin name direction
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend buses $base [list $index $direction]
        } else {
            dict set buses $name [list [list "" $direction]]
        }
    }
    set declarations {}
    set connections {}
    foreach base [lsort [dict keys $buses]] {
        set bits [dict get $buses $base]
        set direction [lindex $bits 0 1]
        if {[lindex $bits 0 0] eq ""} {
            lappend declarations "    $direction $base;"
        } else {
            set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
            if {[lindex $indices 0] != 0 || [lindex $indices end] != [llength $indices] - 1} {
                error "bus $base has gaps in its bits"
            }
            lappend declarations "    $direction \[[lindex $indices end]:0\] $base;"
        }
        lappend connections "        .$base\($base\)"
    }
    set stream [open $file w]
    puts $stream "module model_top ([join [lsort [dict keys $buses]] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream ""
    puts $stream "    $cell u_block ("
    puts $stream [join $connections ",\n"]
    puts $stream "    );"
    puts $stream "endmodule"
    close $stream
}
