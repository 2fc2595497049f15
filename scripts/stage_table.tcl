# ----------------------------------------------------------------------------
# stage_table.tcl : worst register-to-register path of each pipeline stage
# ----------------------------------------------------------------------------

if {![info exists ::env(ODB)]} {
    puts "usage: ODB=<database> SPEF_SS=<spef> \[OUT=<rst file>\] openroad -no_splash -exit scripts/stage_table.tcl"
    puts "       (PARASITICS=estimate in place of the SPEF file for a layout that is not routed)"
    exit 2
}
set odb    $::env(ODB)
set stages [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : "scripts/stages.txt"}]
set out    [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/scripts/stage_table.rst"}]
set corner SS
set mode   func

# Paths are ranked by slack, so the greatest delay is taken from this many of
# the worst endpoints of each stage.
set path_count 200

# ----------------------------------------------------------------------------
# Stage list
# ----------------------------------------------------------------------------

# One stage a line: name, start patterns, end patterns (Tcl lists of globs
# on instance names).
set rows {}
set stream [open $stages]
set line_number 0
while {[gets $stream line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[catch {llength $line} count] || $count != 3} {
        error "$stages:$line_number: expected a stage name, start patterns and end patterns"
    }
    lappend rows $line
}
close $stream
if {![llength $rows]} {
    error "$stages lists no stage"
}

source scripts/timing_session.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

set instances {}
foreach cell [get_cells *] {
    lappend instances [list [get_full_name $cell] $cell]
}

proc matching {patterns} {
    global instances
    set found {}
    foreach entry $instances {
        foreach pattern $patterns {
            if {[string match $pattern [lindex $entry 0]]} {
                lappend found [lindex $entry 1]
                break
            }
        }
    }
    return $found
}

# Late arrival of the clock at the instance that launches the path.
proc launch_arrival {pin clock} {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $candidate direction] eq "input" && [get_property $candidate is_clock]} {
            return [clock_arrival_ps $candidate max $clock]
        }
    }
    error "[get_full_name $pin] has no clocked instance behind it"
}

proc plain_name {pin} {
    return [string map {\\ ""} [get_full_name $pin]]
}

set results  {}
set failures {}
foreach row $rows {
    lassign $row stage from_patterns to_patterns
    set starts [matching $from_patterns]
    set ends   [matching $to_patterns]
    foreach {side patterns cells} [list start $from_patterns $starts end $to_patterns $ends] {
        foreach pattern $patterns {
            if {![llength [matching [list $pattern]]]} {
                lappend failures "$stage: $side pattern $pattern matches no instance"
            }
        }
    }
    if {![llength $starts] || ![llength $ends]} {
        lappend results [list $stage - - 0 ""]
        continue
    }

    set paths [find_timing_paths -from $starts -to $ends -path_delay max \
        -group_path_count $path_count -endpoint_path_count 1]
    if {![llength $paths]} {
        lappend failures "$stage: no timed path from its starts to its ends"
        lappend results [list $stage - - 0 ""]
        continue
    }

    # Path ends last only until the next timing query, so their figures are
    # copied out before the launching clock arrivals are read.
    set figures {}
    foreach path $paths {
        set points [get_property $path points]
        lappend figures [list [get_property [lindex $points 0] pin] [get_property [lindex $points end] arrival] \
            [get_property $path slack] [plain_name [get_property $path endpoint]] \
            [get_name [get_property $path startpoint_clock]]]
    }

    # Delay runs from the launching clock pin to the data pin.
    set worst_delay -1
    set least_slack ""
    foreach entry $figures {
        lassign $entry start arrival slack endpoint clock
        set delay [expr {$arrival - [launch_arrival $start $clock]}]
        if {$delay > $worst_delay} {
            set worst_delay $delay
            set worst_path  "[plain_name $start] to $endpoint"
        }
        if {$least_slack eq "" || $slack < $least_slack} {
            set least_slack $slack
        }
    }
    lappend results [list $stage [format %.1f $worst_delay] [format %.1f $least_slack] [llength $paths] $worst_path]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set width_stage 8
set width_path  4
foreach result $results {
    set width_stage [expr {max($width_stage, [string length [lindex $result 0]])}]
    set width_path  [expr {max($width_path, [string length [lindex $result 4]] + 4)}]
}
set rule [format "%s  %s  %s  %s" [string repeat = $width_stage] [string repeat = 10] \
    [string repeat = 10] [string repeat = $width_path]]
set row_format "%-${width_stage}s  %10s  %10s  %s"

set lines {}
lappend lines "Worst register-to-register paths of the encode, search and read stages of"
lappend lines "[[ord::get_db_block] getName], corner $corner, mode $mode, ``core_clk`` at [format %.0f [get_property [get_clocks core_clk] period]] ps,"
lappend lines "from ``[file tail $odb]``."
lappend lines "Delay runs from the launching clock pin to the data pin; slack is the least"
lappend lines "over the stage's $path_count worst endpoints."
lappend lines ""
set caveats {}
if {!$::clock_tree_built} {
    lappend caveats "Clocks are ideal, as no tree is built yet."
}
if {[string match ESTIMATED* $parasitics_note]} {
    lappend caveats "Parasitics are estimated from placement, not extracted."
}
if {[llength $caveats]} {
    lappend lines ".. note:: [join $caveats " "] These are not sign-off figures."
    lappend lines ""
}
lappend lines $rule
lappend lines [format $row_format Stage "Delay (ps)" "Slack (ps)" "Path of greatest delay"]
lappend lines $rule
foreach result $results {
    lassign $result stage delay slack count path
    lappend lines [format $row_format $stage $delay $slack [expr {$path eq "" ? "none" : "``$path``"}]]
}
lappend lines $rule

file mkdir [file dirname $out]
set stream [open $out w]
puts $stream [join $lines \n]
close $stream

puts "parasitics: $parasitics_note"
puts "clocks: $clock_note"
puts ""
puts [join $lines \n]
puts ""
puts "written to $out"

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "PASS: every stage has a timed path"
