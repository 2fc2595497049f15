# ----------------------------------------------------------------------------
# view_check.tcl : hand-off LEF and Liberty against sign-off timing
# ----------------------------------------------------------------------------

source flow/settings.tcl

set view_dir   [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set timing_dir [expr {[info exists ::env(TIMING_DIR)] ? $::env(TIMING_DIR) : "build/signoff/shp/timing"}]
set work_dir   [file dirname $view_dir]/view_check
set lef        $view_dir/$design_top.lef
set top_file   $work_dir/view_top.v

# One input and one output of each edge. The sign-off report keeps the worst
# path of each endpoint only, so each port is one whose worst setup and hold
# paths are also those of their endpoints. For hready a flat session on the
# r2 database showed this, and the others go straight to one port register.
# edge    input         output
set probes {
    west  wr_data[0]    usr_data[0]
    east  cor_data[0]   shp_data[0]
    north hready        hrdata[0]
    south scan_in[0]    scan_out[0]
}

# The model carries no on-chip variation, so its slack at a port is better
# than sign-off's by the derates on the clock and data paths there. A view
# may be more optimistic by at most the derate spread of the clock period,
# and never more pessimistic than sign-off beyond rounding.
set tolerance_ps 5.0

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Outline, pins and obstructions as written in the LEF
proc read_abstract {file} {
    set size {}
    set pins [dict create]
    set obstructions [dict create]
    set pin ""
    set section ""
    set layer ""
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
            set section pin
            dict set pins $pin [dict create direction "" use "" shapes {}]
        } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
            set section ""
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {$section eq "pin" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
            dict set pins $pin use $use
        } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            continue
        } elseif {$section ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            if {$section eq "pin"} {
                dict with pins $pin {
                    lappend shapes [list $layer $x1 $y1 $x2 $y2]
                }
            } else {
                dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
            }
        }
    }
    close $stream
    return [dict create size $size pins $pins obstructions $obstructions]
}

# ----------------------------------------------------------------------------
# Parent: abstract checks, then one session a corner
# ----------------------------------------------------------------------------

if {![info exists ::env(VIEW_CHECK_CORNER)]} {
    set failures {}
    if {![file isfile $lef]} {
        puts "FAIL: no abstract $lef"
        exit 1
    }
    set abstract [read_abstract $lef]
    lassign [dict get $abstract size] width height
    if {$width eq ""} {
        puts "FAIL: $lef gives no SIZE"
        exit 1
    }
    puts "Hand-off views of $design_top ($view_dir) against sign-off timing ($timing_dir)"
    puts ""
    puts "outline $width x $height um"

    # Every signal pin on its edge and layer, supplies on the pin layer
    set edge_layers [dict create west $pin_hor_layer east $pin_hor_layer north $pin_ver_layer south $pin_ver_layer]
    set signal_pins 0
    dict for {name pin} [dict get $abstract pins] {
        set use [dict get $pin use]
        set shapes [dict get $pin shapes]
        if {![llength $shapes]} {
            lappend failures "pin $name has no shape"
            continue
        }
        if {$use in {POWER GROUND}} {
            foreach shape $shapes {
                if {[lindex $shape 0] ne $pdn_pin_layer} {
                    lappend failures "supply pin $name has a shape on [lindex $shape 0]"
                }
            }
            continue
        }
        incr signal_pins
        set edge ""
        foreach {pattern side span} $pin_sides {
            if {[string match $pattern $name]} {
                set edge $side
                break
            }
        }
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            set touches [dict create west [expr {$x1 == 0}] east [expr {$x2 == $width}] \
                south [expr {$y1 == 0}] north [expr {$y2 == $height}]]
            if {$edge eq "" || ![dict get $touches $edge]} {
                lappend failures "pin $name is not on the [expr {$edge eq "" ? "expected" : $edge}] edge"
            }
            if {$edge ne "" && $layer ne [dict get $edge_layers $edge]} {
                lappend failures "pin $name is on $layer, not [dict get $edge_layers $edge]"
            }
        }
    }
    puts "signal pins $signal_pins, each checked against its edge and layer"

    # Signal layers obstructed over the outline, the supply pin layer free
    set obstructions [dict get $abstract obstructions]
    set last [string range $max_routing_layer 1 end]
    for {set level 1} {$level <= $last} {incr level} {
        set covered 0
        if {[dict exists $obstructions M$level]} {
            foreach rect [dict get $obstructions M$level] {
                lassign $rect x1 y1 x2 y2
                if {$x1 <= 0 && $y1 <= 0 && $x2 >= $width && $y2 >= $height} {
                    set covered 1
                }
            }
        }
        if {!$covered} {
            lappend failures "M$level is not obstructed over the outline"
        }
    }
    if {[dict exists $obstructions $pdn_pin_layer]} {
        lappend failures "$pdn_pin_layer is obstructed and covers the supply pins"
    }
    puts "obstructed layers [lsort [dict keys $obstructions]]"
    puts ""

    # Top netlist: every pin of the block on a top port of the same name
    set buses [dict create]
    dict for {name pin} [dict get $abstract pins] {
        if {[dict get $pin use] in {POWER GROUND}} {
            continue
        }
        set direction [string tolower [dict get $pin direction]]
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend buses $base [list $index $direction]
        } else {
            dict set buses $name [list [list "" $direction]]
        }
    }
    file mkdir $work_dir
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
                lappend failures "bus $base has gaps in its bits"
            }
            lappend declarations "    $direction \[[lindex $indices end]:0\] $base;"
        }
        lappend connections "        .$base\($base\)"
    }
    set stream [open $top_file w]
    puts $stream "module view_top ([join [lsort [dict keys $buses]] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream ""
    puts $stream "    $design_top u_block ("
    puts $stream [join $connections ",\n"]
    puts $stream "    );"
    puts $stream "endmodule"
    close $stream

    set summary {}
    foreach corner {SS FF} {
        set ::env(VIEW_CHECK_CORNER) $corner
        set ::env(VIEW_CHECK_TOP) $top_file
        if {[catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
            regsub {\nchild process exited abnormally$} $output "" output
            lappend failures "the $corner session failed"
        }
        puts $output
        puts ""
        set lines [regexp -all -inline -line {^SUMMARY .*$} $output]
        if {![llength $lines]} {
            lappend failures "the $corner session gave no result"
        }
        foreach line $lines {
            lappend summary [concat [lrange $line 1 7] [list [join [lrange $line 8 end]]]]
        }
    }

    puts "Port paths in the top against the block's own sign-off paths, func mode, slack in ps"
    puts ""
    set columns "%-6s %-6s %-13s %-6s %10s %10s %8s  %s"
    puts [format $columns corner edge port check "view" "sign-off" "diff" verdict]
    foreach entry $summary {
        puts [format $columns {*}$entry]
        if {[lindex $entry end] ne "pass"} {
            lappend failures "[lrange $entry 0 3]: [lindex $entry end]"
        }
    }
    puts ""
    if {[llength $failures]} {
        foreach failure $failures {
            puts "FAIL: $failure"
        }
        exit 1
    }
    puts "PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Corner session: sign-off figures
# ----------------------------------------------------------------------------

set corner   $::env(VIEW_CHECK_CORNER)
set top_file $::env(VIEW_CHECK_TOP)
set lib      $view_dir/${design_top}_[string tolower $corner].lib
set report   $timing_dir/func/$corner/sta.tsv
set_thread_count 4

foreach file [list $lib $report $top_file] {
    if {![file isfile $file]} {
        error "no file $file"
    }
}

# Rows of the sign-off report, in ns: clocks, the register that each clock's
# port budgets count from, the constraints as read, and every endpoint's
# worst path.
set probe_ports [lmap {edge input output} $probes {list $input $output}]
set probe_ports [concat {*}$probe_ports]
set periods     [dict create]
set references  [dict create]
set settings    [dict create]
set slacks      [dict create]
set stream [open $report]
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        clock {
            dict set periods [lindex $fields 1] [lindex $fields 2]
        }
        reference {
            dict set references [lindex $fields 1] [list [lindex $fields 2] [lindex $fields 3]]
        }
        sdc {
            set command [lindex $fields 1]
            set object  [lindex $fields end]
            if {$command eq "set_timing_derate" && [llength $fields] == 4} {
                dict set settings derate [string trimleft [lindex $fields 2] -] [lindex $fields 3]
            } elseif {$command eq "set_clock_uncertainty"} {
                dict set settings uncertainty [lindex $fields 4] [string trimleft [lindex $fields 2] -] [lindex $fields 3]
            } elseif {[regexp {^ports:(.+)$} $object -> port]} {
                switch -- $command {
                    set_input_delay -
                    set_output_delay {
                        regexp {clocks:(\S+)} $line -> clock
                        regexp {pins:(\S+)} $line -> pin
                        set side [expr {"-min" in $fields ? "min" : "max"}]
                        dict set settings delay $port $side [list $clock [lindex $fields 2] $pin]
                    }
                    set_driving_cell {
                        dict set settings driver $port [list [lindex $fields 3] [lindex $fields 5]]
                    }
                    set_load {
                        dict set settings load $port [lindex $fields 3]
                    }
                }
            }
        }
        slack {
            lassign $fields - - check - value endpoint startpoint
            set port [expr {[string match "output *" $check] ? $endpoint : $startpoint}]
            if {$port ni $probe_ports} {
                continue
            }
            set check [lindex $check end]
            if {![dict exists $slacks $port $check] || $value < [dict get $slacks $port $check]} {
                dict set slacks $port $check $value
            }
        }
    }
}
close $stream

# ----------------------------------------------------------------------------
# Corner session: block in an empty top
# ----------------------------------------------------------------------------

# The kit's buffer library comes first, for the drivers and the units (ps).
set nldm_dir $platform_dir/lib/NLDM
set buffer_lib [glob -nocomplain $nldm_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_[dict get $lib_groups INVBUF].lib*]
if {[llength $buffer_lib] != 1} {
    error "expected one INVBUF LVT library at $corner, found [llength $buffer_lib]"
}
read_liberty [lindex $buffer_lib 0]
read_lef $tech_lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Every message of the reader is kept, and any warning fails the view.
set read_results {}
foreach command [list [list read_lef $lef] [list read_liberty $lib]] {
    with_output_to_variable messages $command
    puts -nonewline $messages
    set count [llength [regexp -all -inline {\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]]
    lappend read_results [file tail [lindex $command 1]] $count
}

read_verilog $top_file
link_design view_top

# ----------------------------------------------------------------------------
# Corner session: constraints of the top
# ----------------------------------------------------------------------------

# Clocks, drivers, loads and port delays as sign-off read them, in ps. The
# budgets count from the reference register's clock arrival, which the model
# carries inside its arcs, so that arrival moves into each port delay.
dict for {clock period} $periods {
    create_clock -name $clock -period [expr {$period * 1000}] [get_ports $clock]
    foreach check {setup hold} {
        set_clock_uncertainty -$check [expr {[dict get $settings uncertainty $clock $check] * 1000}] [get_clocks $clock]
    }
    lassign [dict get $settings driver $clock] cell pin
    set_driving_cell -lib_cell $cell -pin $pin [get_ports $clock]
}
set_propagated_clock [all_clocks]

foreach port $probe_ports {
    if {![dict exists $settings delay $port max] || ![dict exists $settings delay $port min]} {
        error "the sign-off report gives no port delay of $port"
    }
    set direction [get_property [get_ports $port] direction]
    foreach side {max min} {
        lassign [dict get $settings delay $port $side] clock delay pin
        lassign [dict get $references $clock] reference latency
        if {$pin ne $reference} {
            error "$port counts from $pin, not from the reference $reference"
        }
        if {$direction eq "input"} {
            set_input_delay -$side -clock $clock [expr {($delay + $latency) * 1000}] [get_ports $port]
        } else {
            set_output_delay -$side -clock $clock [expr {($delay - $latency) * 1000}] [get_ports $port]
        }
    }
    if {$direction eq "input"} {
        lassign [dict get $settings driver $port] cell pin
        set_driving_cell -lib_cell $cell -pin $pin [get_ports $port]
    } else {
        set_load [dict get $settings load $port] [get_ports $port]
    }
}

# ----------------------------------------------------------------------------
# Corner session: comparison
# ----------------------------------------------------------------------------

foreach side {early late} {
    if {![dict exists $settings derate $side]} {
        error "the sign-off report gives no $side derate"
    }
}
set spread [expr {[dict get $settings derate late] - [dict get $settings derate early]}]
dict for {clock entry} $references {
    lassign $entry reference latency
    puts [format "%-9s reference %s at %.1f ps, view within -%.1f to +%.1f ps" $clock $reference \
        [expr {$latency * 1000}] $tolerance_ps [expr {$spread * [dict get $periods $clock] * 1000}]]
}
foreach {edge input output} $probes {
    foreach port [list $input $output] {
        set side [expr {$port eq $input ? "-from" : "-to"}]
        foreach {check path_delay} {setup max hold min} {
            if {![dict exists $slacks $port $check]} {
                error "the sign-off report has no $check path of $port"
            }
            set reference [expr {[dict get $slacks $port $check] * 1000}]
            set path [find_timing_paths $side [get_ports $port] -path_delay $path_delay]
            if {![llength $path]} {
                puts "SUMMARY $corner $edge $port $check - [format %.1f $reference] - no path in the top"
                continue
            }
            set slack [get_property [lindex $path 0] slack]
            set difference [expr {$slack - $reference}]
            set clock [get_name [get_property [lindex $path 0] endpoint_clock]]
            set limit [expr {$spread * [dict get $periods $clock] * 1000}]
            if {$difference < -$tolerance_ps} {
                set verdict "more pessimistic than sign-off"
            } elseif {$difference > $limit} {
                set verdict "more optimistic than [format %.1f $limit] ps"
            } else {
                set verdict pass
            }
            puts "SUMMARY $corner $edge $port $check [format %.1f $slack] [format %.1f $reference] [format %+.1f $difference] $verdict"
        }
    }
}

# Clock pins as the chip sees them, with the sign-off driver in front
foreach clock [dict keys $periods] {
    set pin [get_pins u_block/$clock]
    puts [format "%-9s pin slew %.1f ps, capacitance %.2f fF" $clock [get_property $pin slew_max] \
        [get_property [get_lib_pins */$design_top/$clock] capacitance]]
}

foreach {file count} $read_results {
    puts "SUMMARY $corner read $file warnings - - $count [expr {$count ? "warnings in the reader" : "pass"}]"
}
