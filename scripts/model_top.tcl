# ----------------------------------------------------------------------------
# model_top.tcl : the block's timing model in an empty top
# ----------------------------------------------------------------------------

# Run in sta with CORNER (SS or FF), MODEL_LIB, TOP_V, BOUNDARY (clocks,
# drivers, loads and derates as scripts/port_timing.tcl writes them), DELAYS
# (port delays at the clock edge, a line each: port direction clock side ps),
# MEASURE and OUT. MEASURE=boundary writes the arrival and slew at each pin of
# the block, and MEASURE=slack the worst setup and hold slack at each port.

foreach name {CORNER MODEL_LIB TOP_V BOUNDARY DELAYS MEASURE OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set corner  $::env(CORNER)
set measure $::env(MEASURE)
foreach file [list $::env(MODEL_LIB) $::env(TOP_V) $::env(BOUNDARY) $::env(DELAYS)] {
    if {![file isfile $file]} {
        error "no file $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries and top
# ----------------------------------------------------------------------------

# The kit's buffers come first, for the drivers and the units (ps, fF).
set nldm_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set buffer_lib [glob -nocomplain $nldm_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib*]
if {[llength $buffer_lib] != 1} {
    error "expected one INVBUF LVT library at $corner, found [llength $buffer_lib]"
}
read_liberty [lindex $buffer_lib 0]

# Every message of the reader is kept and counted.
sta::redirect_string_begin
set read_failed [catch {read_liberty $::env(MODEL_LIB)} reason]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$read_failed} {
    error "the model was not read: $reason"
}
set reader_warnings [llength [regexp -all -inline -line {^(?:Warning|Error)} $messages]]

read_verilog $::env(TOP_V)
link_design model_top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

source $::env(BOUNDARY)
set_propagated_clock [all_clocks]

# The model carries the block's on-chip variation in its arcs already.
set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate -cell_delay -late 1.0 [get_cells u_block]

set stream [open $::env(DELAYS)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] port direction clock side delay
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    $command -clock $clock -$side -add_delay $delay [get_ports $port]
}
close $stream

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

# Earliest or latest arrival of a rise or fall at a pin, in ps from the
# launching clock edge, over every clock that reaches it; empty where none
# does.
proc pin_arrival {pin transition side} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
            continue
        }
        set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
        if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
            set found $arrival
        }
    }
    $paths finish
    return $found
}

# Arrivals are searched once for both delays.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set stream [open $::env(OUT) w]
puts $stream "reader\twarnings\t$reader_warnings"
if {$measure eq "boundary"} {
    foreach pin [get_pins u_block/*] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
            continue
        }
        set name [get_property $pin lib_pin_name]
        set fields [list pin $name [get_property $pin direction]]
        foreach transition {rise fall} {
            foreach side {min max} {
                lappend fields [pin_arrival $pin $transition $side]
            }
        }
        lappend fields [get_property $pin slew_max]
        puts $stream [join $fields \t]
    }
} elseif {$measure eq "slack"} {
    foreach port [get_ports *] {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths $side $port -path_delay $delay] 0]
            if {$path ne ""} {
                puts $stream [join [list slack [get_full_name $port] $check [sta::time_sta_ui [$path slack]]] \t]
            }
        }
    }
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -violators
        set report [sta::redirect_string_end]
        puts $stream [join [list limit $check [llength [regexp -all -inline -line {VIOLATED} $report]]] \t]
    }
} else {
    error "MEASURE is $measure, not boundary or slack"
}
close $stream
