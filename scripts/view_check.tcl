# ----------------------------------------------------------------------------
# view_check.tcl : hand-off LEF and Liberty against flat timing, every port
# ----------------------------------------------------------------------------

source flow/settings.tcl
source scripts/port_timing.tcl

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set odb      [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/11_eco.odb"}]
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/11_eco.spef"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "[file dirname $view_dir]/view_check"}]
set lef      $view_dir/$design_top.lef

# A model may read worse than the flat layout, never better by more than this.
set tolerance_ps 1.0

# Model of each mode, by corner
set model_files {
    func  {SS shp_top_ss.lib FF shp_top_ff.lib}
    shift {SS shp_top_shift_ss.lib FF shp_top_shift_ff.lib}
}

# Shift times scan_en released, as the models of shift are written.
set mode_extras {func {} shift constraints/scan_enable.tcl}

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
# Flat session: sign-off timing of one mode and corner
# ----------------------------------------------------------------------------

# The signed-off layout with its parasitics and the mode's constraints, as
# sign-off reads them. It writes the worst slack of every port, the
# constraints that a top takes over, and each port delay counted from its
# clock's ideal edge.
if {[info exists ::env(VIEW_CHECK_FLAT)]} {
    lassign $::env(VIEW_CHECK_FLAT) mode corner
    set ::env(SPEF_$corner) $spef
    set extra [dict get $mode_extras $mode]
    if {$extra ne ""} {
        set ::env(SDC_EXTRA) $extra
    }
    source scripts/timing_session.tcl

    # The constraints set port loads after the parasitics were read, and
    # those loads are timed only once the parasitics are read again.
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /

    set prefix $work_dir/${mode}_$corner
    boundary_constraints $prefix.boundary.tcl
    set stream [open $prefix.delays.tsv w]
    foreach entry [delays_at_edge [port_delays]] {
        lassign $entry port direction clock side delay reference arrival
        puts $stream [join [list $port $direction $clock $side [format %.4f $delay] $reference [format %.4f $arrival]] \t]
    }
    close $stream
    set stream [open $prefix.flat.tsv w]
    dict for {port checks} [port_slacks [lmap port [signal_ports] {lindex $port 0}]] {
        dict for {check path} $checks {
            puts $stream [join [concat [list slack $port $check] $path] \t]
        }
    }
    close $stream
    exit
}

# ----------------------------------------------------------------------------
# Parent: abstract
# ----------------------------------------------------------------------------

set failures {}
file mkdir $work_dir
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
puts "Hand-off views of $design_top ($view_dir) against flat timing of $odb"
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

# The LEF is read once by the tool, and any warning fails it.
read_lef $tech_lef
with_output_to_variable messages {
    read_lef $lef
}
set lef_warnings [llength [regexp -all -inline {\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]]
puts "reader warnings on the LEF $lef_warnings"
if {$lef_warnings} {
    puts -nonewline $messages
    lappend failures "the LEF gave $lef_warnings reader warnings"
}

# Top netlist: every signal pin of the block on a top port of the same name
set pins {}
dict for {name pin} [dict get $abstract pins] {
    if {[dict get $pin use] ni {POWER GROUND}} {
        lappend pins [list $name [string tolower [dict get $pin direction]]]
    }
}
set top_file $work_dir/view_top.v
write_top_netlist $design_top $pins $top_file
puts ""

# ----------------------------------------------------------------------------
# Parent: flat sessions, side by side
# ----------------------------------------------------------------------------

set jobs {}
dict for {mode files} $model_files {
    foreach corner [dict keys $files] {
        file delete {*}[glob -nocomplain $work_dir/${mode}_$corner.*]
        set log $work_dir/${mode}_$corner.flat.log
        lappend jobs "VIEW_CHECK_FLAT='$mode $corner' openroad -no_init -no_splash -exit [info script] > $log 2>&1 || echo $mode $corner"
    }
}
catch {exec bash -c "[join [lmap job $jobs {string cat "( $job ) &"}] " "] wait"} failed_flat
foreach line [split $failed_flat \n] {
    if {[regexp {^(func|shift) (SS|FF)$} $line -> mode corner]} {
        lappend failures "the flat session of $mode at $corner failed ($work_dir/${mode}_$corner.flat.log)"
    }
}

# ----------------------------------------------------------------------------
# Parent: each model in a top, against its flat session
# ----------------------------------------------------------------------------

proc edge_of {port} {
    global pin_sides
    foreach {pattern side span} $pin_sides {
        if {[string match $pattern $port]} {
            return $side
        }
    }
    return none
}

proc read_slacks {file} {
    set slacks [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack"} {
            dict set slacks [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
        }
    }
    close $stream
    return $slacks
}

proc read_points {file} {
    set points [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack"} {
            dict set points [lindex $fields 1] [lindex $fields 2] [lrange $fields 4 5]
        }
    }
    close $stream
    return $points
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} {
        return [lindex $values [expr {$count / 2}]]
    }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# Clock pins are held to their slew limit in the top, not compared here.
set clock_ports {}
foreach file [glob -nocomplain $work_dir/*.boundary.tcl] {
    set stream [open $file]
    foreach port [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} [read $stream]] {
        if {![string match create_clock* $port] && $port ni $clock_ports} {
            lappend clock_ports $port
        }
    }
    close $stream
}
set port_names {}
foreach pin $pins {
    if {[lindex $pin 0] ni $clock_ports} {
        lappend port_names [lindex $pin 0]
    }
}
puts "clock pins [lsort $clock_ports], held to the slew limits of the models"
set rows {}
set untimed [dict create]
set through_macro [dict create]
set macro_names {}
foreach {instance column edge face} $macro_places {
    lappend macro_names [string map {. \\.} $instance]
}
set macro_pattern "(^| )([join $macro_names |])/"
dict for {mode files} $model_files {
    dict for {corner file} $files {
        set prefix $work_dir/${mode}_$corner
        set lib $view_dir/$file
        if {![file isfile $lib]} {
            lappend failures "$mode $corner: no model $lib"
            continue
        }
        if {![file isfile $prefix.flat.tsv]} {
            lappend failures "$mode $corner: no flat timing"
            continue
        }

        # Delays of the flat session, at the clock edge
        set stream [open $prefix.delays.tsv]
        set delays {}
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] port direction clock side delay
            lappend delays [join [list $port $direction $clock $side $delay] \t]
        }
        close $stream
        set delay_file $prefix.top_delays.tsv
        set stream [open $delay_file w]
        puts $stream [join $delays \n]
        close $stream

        set ::env(CORNER) $corner
        set ::env(MODEL_LIB) $lib
        set ::env(TOP_V) $top_file
        set ::env(BOUNDARY) $prefix.boundary.tcl
        set ::env(DELAYS) $delay_file
        set ::env(MEASURE) slack
        set ::env(OUT) $prefix.top.tsv
        if {[catch {exec sta -no_init -no_splash -exit scripts/model_top.tcl > $prefix.top.log 2>@1}]} {
            lappend failures "$mode $corner: the top session failed ($prefix.top.log)"
            continue
        }

        set top [read_slacks $prefix.top.tsv]
        set flat [read_slacks $prefix.flat.tsv]
        set flat_points [read_points $prefix.flat.tsv]
        set stream [open $prefix.top.tsv]
        while {[gets $stream line] >= 0} {
            set fields [split $line \t]
            if {[lindex $fields 0] eq "reader" && [lindex $fields 2] != 0} {
                lappend failures "$mode $corner: [lindex $fields 2] reader warnings on $file"
            }
            if {[lindex $fields 0] eq "limit" && [lindex $fields 2] != 0} {
                lappend failures "$mode $corner: [lindex $fields 2] [lindex $fields 1] violations with the sign-off drivers and loads"
            }
        }
        close $stream

        foreach port $port_names {
            foreach check {setup hold} {
                set has_flat [dict exists $flat $port $check]
                set has_top [dict exists $top $port $check]
                if {!$has_flat && !$has_top} {
                    dict lappend untimed "$mode $corner" "$port $check"
                    continue
                }
                set edge [edge_of $port]
                if {!$has_top} {
                    lappend failures "$mode $corner $port $check: no arc in the model, flat slack [dict get $flat $port $check] ps"
                    continue
                }
                if {!$has_flat} {
                    lappend failures "$mode $corner $port $check: an arc in the model but no path in the flat layout"
                    continue
                }
                set model_slack [dict get $top $port $check]
                set flat_slack [dict get $flat $port $check]
                if {[dict exists $flat_points $port $check] &&
                    [regexp $macro_pattern [join [dict get $flat_points $port $check] " "]]} {
                    dict lappend through_macro "$mode $corner" "$port $check"
                }
                set pessimism [expr {$flat_slack - $model_slack}]
                lappend rows [list $mode $corner $edge $check $port $model_slack $flat_slack $pessimism]
                if {$pessimism < -$tolerance_ps} {
                    lappend failures [format "%s %s %s %s: model %.1f ps, flat %.1f ps, better by %.1f ps" \
                        $mode $corner $port $check $model_slack $flat_slack [expr {-$pessimism}]]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Parent: report
# ----------------------------------------------------------------------------

puts "Port slack of each model in a top against the flat layout, ps (pessimism = flat - model)"
puts ""
set columns "%-6s %-6s %-6s %-6s %6s %8s %8s %8s  %-16s %-16s"
puts [format $columns mode corner edge check ports "worst" "median" "least" "port of worst" "port of least"]
set groups [dict create]
foreach row $rows {
    lassign $row mode corner edge check port model_slack flat_slack pessimism
    dict lappend groups [list $mode $corner $edge $check] [list $pessimism $port]
}
foreach key [lsort [dict keys $groups]] {
    set entries [lsort -real -index 0 [dict get $groups $key]]
    set values [lmap entry $entries {lindex $entry 0}]
    puts [format $columns {*}$key [llength $values] [format %.1f [lindex $values end]] \
        [format %.1f [median $values]] [format %.1f [lindex $values 0]] [lindex $entries end 1] [lindex $entries 0 1]]
}
puts ""

set stream [open $work_dir/ports.tsv w]
puts $stream [join {mode corner edge check port model_ps flat_ps pessimism_ps} \t]
foreach row $rows {
    puts $stream [join [lmap value $row {expr {[string is double -strict $value] ? [format %.2f $value] : $value}}] \t]
}
close $stream
puts "compared [llength $rows] port checks, a check passing where the model is worse or within $tolerance_ps ps; every row in $work_dir/ports.tsv"
puts ""
puts "Worst port paths that start or end at an SRAM, timed by its typical view: [expr {[dict size $through_macro] ? $through_macro : "none"}]"
puts ""
puts "Port checks with no path in the flat layout and none in the model"
dict for {key entries} $untimed {
    puts "$key: [join $entries {, }]"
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
