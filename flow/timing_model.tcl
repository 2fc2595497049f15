# ----------------------------------------------------------------------------
# timing_model.tcl : Liberty model of the block with sign-off variation
# ----------------------------------------------------------------------------

# Sourced by flow/views.tcl in a session of one mode and corner, after the
# constraints, with the port delays left out. write_timing_model drops every
# derate while it runs, so its arcs miss the on-chip variation of sign-off.
# Its model gives the pins, the capacitances and the load tables; each arc is
# then given the derated figure of the worst path through it, and each output
# an early arc of its own.

# ----------------------------------------------------------------------------
# Arcs of the written model
# ----------------------------------------------------------------------------

# {pin {direction DIR arcs {{clock type} ...}}} from the model's text.
proc model_arcs {text} {
    set pins [dict create]
    set pin ""
    set clock ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            dict set pins $pin [dict create direction "" arcs {}]
        } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {$pin ne "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
        } elseif {$pin ne "" && [regexp {^\s*timing_type : (\w+);} $line -> type]} {
            if {$type ni {min_clock_tree_path max_clock_tree_path}} {
                dict with pins $pin {
                    lappend arcs [list $clock $type]
                }
            }
        } elseif {[regexp {^    \}$} $line]} {
            set pin ""
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Derated figures of the flat layout
# ----------------------------------------------------------------------------

# Worst path of a port with one transition against one clock, or "".
proc worst_port_path {port direction transition clock delay} {
    set side [expr {$direction eq "input" ? "-${transition}_from" : "-${transition}_to"}]
    set to [expr {$direction eq "input" ? [list -to [get_clocks $clock]] : {}}]
    return [lindex [find_timing_paths $side [get_ports $port] {*}$to -path_delay $delay] 0]
}

# Check margins of the inputs and arrivals of the outputs, each with every
# port launched or captured at the ideal edge of its clock:
# {port {clock {setup|hold|late|early {rise PS fall PS}}}}. A setup margin is
# the data's late arrival less the capture clock's early latency plus the
# register's setup time, and a hold margin the late latency less the data's
# early arrival plus the hold time; both count from the clock and data ports
# with the sign-off drivers in front.
proc derated_figures {arcs} {
    set clocks {}
    dict for {pin entry} $arcs {
        foreach arc [dict get $entry arcs] {
            if {[lindex $arc 0] ni $clocks} {
                lappend clocks [lindex $arc 0]
            }
        }
    }

    set figures [dict create]
    foreach clock $clocks {
        set ports {}
        dict for {pin entry} $arcs {
            set direction [dict get $entry direction]
            if {[lsearch -exact -index 0 [dict get $entry arcs] $clock] < 0} {
                continue
            }
            lappend ports [list $pin $direction]
            if {$direction eq "input"} {
                set_input_delay 0 -clock $clock [get_ports $pin]
            } else {
                set_output_delay 0 -clock $clock [get_ports $pin]
            }
        }

        foreach port $ports {
            lassign $port pin direction
            foreach transition {rise fall} {
                foreach delay {max min} {
                    set path [worst_port_path $pin $direction $transition $clock $delay]
                    if {$path eq ""} {
                        continue
                    }
                    set arrival [sta::time_sta_ui [$path data_arrival_time]]
                    if {$direction eq "input"} {
                        # Every set_max_delay of the constraints ignores clock
                        # latency, so an input that one bounds (core_rst_n)
                        # gets no credit for the capture clock's latency.
                        if {[$path is_path_delay]} {
                            set latency 0.0
                        } else {
                            set latency [sta::time_sta_ui [$path target_clk_delay]]
                        }
                        set margin  [sta::time_sta_ui [$path margin]]
                        if {$delay eq "max"} {
                            dict set figures $pin $clock setup $transition [expr {$arrival - $latency + $margin}]
                        } else {
                            dict set figures $pin $clock hold $transition [expr {$latency - $arrival + $margin}]
                        }
                    } else {
                        dict set figures $pin $clock [expr {$delay eq "max" ? "late" : "early"}] $transition $arrival
                    }
                }
            }
        }

        foreach port $ports {
            lassign $port pin direction
            if {$direction eq "input"} {
                unset_input_delay -clock $clock [get_ports $pin]
            } else {
                unset_output_delay -clock $clock [get_ports $pin]
            }
        }
    }
    return $figures
}

# Earliest and latest clock arrival at the registers and memories of each
# clock, for a rise and a fall at the source:
# {clock {rise {MIN MAX} fall {MIN MAX}}}, in ps from the edge.
proc register_insertion {} {
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                        continue
                    }
                    if {($mark eq "^") != ($transition eq "rise")} {
                        continue
                    }
                    set arrival [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $transition]}]]
                    set index [expr {$side eq "min" ? 0 : 1}]
                    if {![dict exists $found $clock $transition]} {
                        dict set found $clock $transition [list $arrival $arrival]
                    }
                    set bounds [dict get $found $clock $transition]
                    set bound [lindex $bounds $index]
                    if {$side eq "min" ? $arrival < $bound : $arrival > $bound} {
                        dict set found $clock $transition [lreplace $bounds $index $index $arrival]
                    }
                }
                $paths finish
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Boundary of a top
# ----------------------------------------------------------------------------

# Arrivals and slews at the block's pins in a top around the written model,
# with the sign-off drivers and loads: {pin {direction DIR rise {min max}
# fall {min max} slew PS}}.
proc model_boundary {model arcs boundary work corner} {
    global design_top
    set top_file $work/model_top.v
    write_top_netlist $design_top [signal_ports] $top_file

    set delays {}
    dict for {pin entry} $arcs {
        set arc [lindex [dict get $entry arcs] 0]
        if {$arc eq ""} {
            continue
        }
        foreach side {min max} {
            lappend delays [join [list $pin [dict get $entry direction] [lindex $arc 0] $side 0] \t]
        }
    }
    set delay_file $work/model_delays.tsv
    set stream [open $delay_file w]
    puts $stream [join $delays \n]
    close $stream

    set out $work/model_boundary.tsv
    set ::env(CORNER) $corner
    set ::env(MODEL_LIB) $model
    set ::env(TOP_V) $top_file
    set ::env(BOUNDARY) $boundary
    set ::env(DELAYS) $delay_file
    set ::env(MEASURE) boundary
    set ::env(OUT) $out
    if {[catch {exec sta -no_init -no_splash -exit scripts/model_top.tcl 2>@1} output]} {
        puts $output
        error "the top session around the model failed"
    }

    set result [dict create]
    set stream [open $out]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            reader {
                if {[lindex $fields 2] != 0} {
                    error "the top session read the model with [lindex $fields 2] warnings"
                }
            }
            pin {
                lassign $fields - pin direction rise_min rise_max fall_min fall_max slew
                dict set result $pin [dict create direction $direction \
                    rise [list $rise_min $rise_max] fall [list $fall_min $fall_max] slew $slew]
            }
        }
    }
    close $stream
    return $result
}

# ----------------------------------------------------------------------------
# Model text
# ----------------------------------------------------------------------------

proc format_values {values} {
    return [join [lmap value $values {format %.5f $value}] ,]
}

# Arrival at a pin of the top, in ps, with a clear error where none was found.
proc boundary_arrival {boundary pin transition side} {
    set index [expr {$side eq "min" ? 0 : 1}]
    set value [lindex [dict get $boundary $pin $transition] $index]
    if {$value eq ""} {
        error "the top gave no $side $transition arrival at $pin"
    }
    return $value
}

# Rewrites the model with the derated figures. The arcs count from the clock
# pin, so the arrival that the sign-off driver gives there in a top is taken
# off each latency, and the data driver's arrival at an input is taken off
# its data arrival, as the top adds both again.
proc derated_model {text arcs figures insertion boundary derates max_load supplies} {
    lassign $derates early_factor late_factor
    set lines [split $text \n]
    set out {}
    set pin ""
    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> pin_indent pin]} {
            lappend out $line
            continue
        }
        if {$pin ne "" && [regexp {^(\s*)direction : (\w+);} $line -> indent direction]} {
            lappend out $line
            if {$direction eq "input" && $pin in $supplies} {
            } elseif {$direction eq "input"} {
                if {![dict exists $boundary $pin]} {
                    error "$pin: the top gave no slew"
                }
                set slew [expr {ceil([dict get $boundary $pin slew] * 10.0) / 10.0}]
                lappend out "${indent}max_transition : [format %.1f $slew];"
            } elseif {$direction eq "output" && [llength [dict get $arcs $pin arcs]]} {
                lappend out "${indent}max_capacitance : [format %.4f $max_load];"
            }
            continue
        }
        if {$pin ne "" && $line eq "${pin_indent}\}"} {
            set pin ""
            lappend out $line
            continue
        }
        if {$pin eq "" || ![regexp {^(\s*)timing\(\)\s*\{} $line -> group_indent]} {
            lappend out $line
            continue
        }

        # One timing group, up to its closing brace
        set group [list $line]
        while {[incr index] < $count} {
            set line [lindex $lines $index]
            lappend group $line
            if {$line eq "${group_indent}\}"} {
                break
            }
        }
        set clock ""
        set type ""
        foreach member $group {
            regexp {related_pin : "([^"]+)";} $member -> clock
            regexp {timing_type : (\w+);} $member -> type
        }
        switch -glob -- $type {
            setup_rising -
            hold_rising {
                set check [lindex [split $type _] 0]
                lappend out {*}[check_group $group $pin $clock $check $figures $boundary]
            }
            rising_edge {
                lappend out {*}[output_groups $group $pin $clock $figures $boundary $early_factor $late_factor]
            }
            min_clock_tree_path -
            max_clock_tree_path {
                lappend out {*}[tree_group $group $pin $type $insertion $boundary]
            }
            default {
                error "$pin: no derated form for a $type arc"
            }
        }
    }
    return [join $out \n]
}

# Insertion delay of the clock tree, counted from the clock pin as the
# other arcs are: the earliest early arrival for the minimum and the latest
# late arrival for the maximum.
proc tree_group {group pin type insertion boundary} {
    set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
    set index [expr {$side eq "min" ? 0 : 1}]
    set out {}
    set transition ""
    foreach line $group {
        if {[regexp {cell_(rise|fall)\(scalar\)} $line -> transition]} {
        } elseif {$transition ne "" && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
            if {![dict exists $insertion $pin $transition]} {
                error "$pin: no $transition arrival at a register"
            }
            set value [expr {[lindex [dict get $insertion $pin $transition] $index] - [boundary_arrival $boundary $pin $transition $side]}]
            set line "${indent}values(\"[format_values [list $value]]\");"
            set transition ""
        }
        lappend out $line
    }
    return $out
}

# Setup or hold constraint of an input against a rising clock edge
proc check_group {group pin clock check figures boundary} {
    set out {}
    set transition ""
    foreach line $group {
        if {[regexp {(rise|fall)_constraint\(scalar\)} $line -> transition]} {
        } elseif {$transition ne "" && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
            if {![dict exists $figures $pin $clock $check $transition]} {
                error "$pin: no $check path of a $transition against $clock in the flat layout"
            }
            set margin [dict get $figures $pin $clock $check $transition]
            set clock_max [boundary_arrival $boundary $clock rise max]
            set clock_min [boundary_arrival $boundary $clock rise min]
            if {$check eq "setup"} {
                set value [expr {$margin - [boundary_arrival $boundary $pin $transition max] + $clock_min}]
            } else {
                set value [expr {$margin - $clock_max + [boundary_arrival $boundary $pin $transition min]}]
            }
            set line "${indent}values(\"[format_values [list $value]]\");"
            set transition ""
        }
        lappend out $line
    }
    return $out
}

# Clock-to-output arc with the late figures, then the early figures as
# combinational arcs from the clock pin, one for a rise and one for a fall
# of the output. Two rising_edge groups between the same pins share one
# table in OpenSTA, so the early arc takes another timing type. The load
# tables keep the model's slope, derated, about the load of the top.
proc output_groups {group pin clock figures boundary early_factor late_factor} {
    set late {}
    set early [dict create rise {} fall {}]
    set table ""
    set clock_max [boundary_arrival $boundary $clock rise max]
    set clock_min [boundary_arrival $boundary $clock rise min]
    set indent ""
    foreach line $group {
        if {[regexp {^(\s*)(cell|rise|fall)_(rise|fall|transition)\((\w+)\)\s*\{} $line -> indent kind which template]} {
            set table [expr {$kind eq "cell" ? "cell_$which" : "${kind}_transition"}]
            set transition [expr {$kind eq "cell" ? $which : $kind}]
            set block [list $line]
        } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> value_indent values]} {
            set values [split $values ,]
            if {[string match cell_* $table]} {
                foreach side {late early} {
                    if {![dict exists $figures $pin $clock $side $transition]} {
                        error "$pin: no $side path of a $transition from $clock in the flat layout"
                    }
                }
                set top_max [expr {[boundary_arrival $boundary $pin $transition max] - $clock_max}]
                set top_min [expr {[boundary_arrival $boundary $pin $transition min] - $clock_min}]
                set late_at  [expr {[dict get $figures $pin $clock late $transition] - $clock_max}]
                set early_at [expr {[dict get $figures $pin $clock early $transition] - $clock_min}]
                set late_values  [lmap value $values {expr {$late_at + $late_factor * ($value - $top_max)}}]
                set early_values [lmap value $values {expr {$early_at + $early_factor * ($value - $top_min)}}]
                set line "${value_indent}values(\"[format_values $late_values]\");"
                lappend block "${value_indent}values(\"[format_values $early_values]\");"
            } else {
                lappend block $line
            }
        } elseif {$table ne "" && $line eq "${indent}\}"} {
            lappend block $line
            dict lappend early $transition {*}$block
            set table ""
        } elseif {$table ne ""} {
            lappend block $line
        }
        lappend late $line
    }

    set out $late
    set group_indent [string range [lindex $group 0] 0 [expr {[string first timing [lindex $group 0]] - 1}]]
    set inner "$group_indent  "
    foreach {transition type sense} {rise combinational_rise positive_unate fall combinational_fall negative_unate} {
        lappend out "${group_indent}timing() \{"
        lappend out "${inner}related_pin : \"$clock\";"
        lappend out "${inner}timing_type : $type;"
        lappend out "${inner}timing_sense : $sense;"
        lappend out {*}[dict get $early $transition]
        lappend out "${group_indent}\}"
    }
    return $out
}
