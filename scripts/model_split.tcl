# ----------------------------------------------------------------------------
# model_split.tcl : release 1.0 model slack against sign-off, by cause
# ----------------------------------------------------------------------------

set repository [file dirname [file dirname [file normalize [info script]]]]
set release    75a94f4
set work_dir   [file normalize $repository/build/split]
set report     [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT)
                      : "build/signoff/shp/timing/func/SS/sta.tsv"}]
set model_lib  $work_dir/shp_top_ss_1.0.lib
set model_lef  $work_dir/shp_top_1.0.lef
set top_file   $work_dir/split_top.v

# port          check
set rows {
    cor_data[0] hold
    hready      setup
    wr_data[0]  hold
    cor_data[0] setup
}

# Slack states in order, each one factor away from the one before
# state       factor
set states {
    signoff   ""
    data_ocv  "data OCV"
    clock_ocv "clock OCV"
    crpr      CRPR
    reference "clock reference"
    boundary  boundary
    top_ideal remainder
    model     boundary
}

# Report lines that show each factor, and the states that they are read in
# factor            pattern                                states
set evidence {
    "data OCV"        {data arrival time}                    {signoff data_ocv}
    "clock OCV"       {/CLK \(}                              {data_ocv clock_ocv}
    CRPR              {clock reconvergence pessimism}        {signoff clock_ocv crpr}
    "clock reference" {input external delay}                 {crpr reference}
    boundary          {\(in\)|u_block/}                      {reference boundary top_ideal model}
    remainder         {library (setup|hold) time|slack \(}   {boundary top_ideal}
}

# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

# Clocks, uncertainties, drivers, port budgets and reference latencies, in ps
proc read_report {file} {
    if {![file isfile $file]} {
        error "no sign-off report $file"
    }
    set found [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0]/[lindex $fields 1] {
            clock/core_clk -
            clock/fab_clk {
                dict set found period [lindex $fields 1] [expr {[lindex $fields 2] * 1000}]
            }
            reference/core_clk -
            reference/fab_clk {
                dict set found latency [lindex $fields 1] [expr {[lindex $fields 3] * 1000}]
            }
            sdc/set_clock_uncertainty {
                dict set found uncertainty [lindex $fields 4] [string trimleft [lindex $fields 2] -] \
                    [expr {[lindex $fields 3] * 1000}]
            }
            sdc/set_driving_cell {
                regexp {ports:(\S+)} $line -> port
                dict set found driver $port [list [lindex $fields 3] [lindex $fields 5]]
            }
            sdc/set_input_delay {
                regexp {ports:(\S+)} $line -> port
                regexp {clocks:(\S+)} $line -> clock
                set side [expr {"-min" in $fields ? "min" : "max"}]
                dict set found delay $port $side [list $clock [expr {[lindex $fields 2] * 1000}]]
            }
        }
    }
    close $stream
    foreach key {period latency uncertainty driver delay} {
        if {![dict exists $found $key]} {
            error "$file gives no $key"
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Worst slack of each row, with the report lines of its worst path
proc measure {state} {
    set reports {}
    foreach {port check} $::rows {
        set side [dict get {setup max hold min} $check]
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
        if {![llength $ends]} {
            error "$state: no $check path from $port"
        }
        set worst [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0]
        lassign $worst slack end
        puts "SLACK $state $port $check $slack"

        sta::redirect_string_begin
        report_checks -from [get_ports $port] -to [get_property $end endpoint] -path_delay $side \
            -format full_clock_expanded -fields {slew cap input_pin} -digits 2
        set text [sta::redirect_string_end]
        lappend reports $text
        set body 1
        foreach line [split $text \n] {
            if {$body || [string match "*slack (*" $line]} {
                if {[regexp {data arrival time|/CLK \(|reconvergence|external delay|\(in\)|u_block/|library|slack \(} $line]} {
                    puts "LINE $state $port $check $line"
                }
            }
            if {[string match "*data required time*" $line]} {
                set body 0
            }
        }
    }
    set stream [open $::work_dir/$state.rpt w]
    puts $stream [join $reports \n]
    close $stream
}

# ----------------------------------------------------------------------------
# Flat sessions
# ----------------------------------------------------------------------------

# The signed-off database and SPEF with the functional constraints, read
# through timing_session.tcl from a scratch folder, so that the library
# copies that it writes stay out of the build.
set session [expr {[info exists ::env(SPLIT_SESSION)] ? $::env(SPLIT_SESSION) : ""}]
if {$session in {signoff reference boundary}} {
    set settings [read_report $report]
    set odb    build/shp/11_eco.odb
    set corner SS
    set mode   func
    set ::env(SPEF_SS) build/shp/11_eco.spef

    # The top counts input budgets from the reference register's mean
    # latency, so these sessions add it to the budget and drop the pin.
    if {$session ne "signoff"} {
        rename set_input_delay signoff_input_delay
        proc set_input_delay {args} {
            set at [lsearch -exact $args -reference_pin]
            if {$at >= 0} {
                set clock [lindex $args [lsearch -exact $args -clock]+1]
                set args [lreplace $args $at $at+1]
                lset args end-1 [expr {[lindex $args end-1] + [dict get $::settings latency $clock]}]
            }
            signoff_input_delay {*}$args
        }
    }

    # The model was written with every driving cell left out.
    if {$session eq "boundary"} {
        proc set_driving_cell {args} {}
    }

    source scripts/timing_session.tcl

    # The constraints set port loads after the parasitics were read, and
    # those loads are timed only once the parasitics are read again.
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF_SS)] 1]
    read_spef $::env(SPEF_SS)
    sta::set_path_divider /

    if {$session eq "signoff"} {
        measure signoff

        set_timing_derate -data -early 1.0
        set_timing_derate -data -late  1.0
        set_timing_derate -data -cell_delay -early 1.0 [get_lib_cells */fakeram_256x128]
        set_timing_derate -data -cell_delay -late  1.0 [get_lib_cells */fakeram_256x128]
        measure data_ocv

        unset_timing_derate
        measure clock_ocv

        sta::set_crpr_enabled 0
        measure crpr
    } else {
        unset_timing_derate
        sta::set_crpr_enabled 0
        measure $session
    }
    exit
}

# ----------------------------------------------------------------------------
# Top sessions
# ----------------------------------------------------------------------------

# The model in an empty top, constrained as the release's view check did
if {$session in {model top_ideal}} {
    source flow/settings.tcl
    set settings [read_report $report]
    set_thread_count 4

    set buffer_lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_[dict get $lib_groups INVBUF].lib*]
    if {[llength $buffer_lib] != 1} {
        error "expected one INVBUF LVT library at SS, found [llength $buffer_lib]"
    }
    read_liberty [lindex $buffer_lib 0]
    read_lef $tech_lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $model_lef
    read_liberty $model_lib
    read_verilog $top_file
    link_design split_top

    dict for {clock period} [dict get $settings period] {
        create_clock -name $clock -period $period [get_ports $clock]
        foreach check {setup hold} {
            set_clock_uncertainty -$check [dict get $settings uncertainty $clock $check] [get_clocks $clock]
        }
        if {$session eq "model"} {
            lassign [dict get $settings driver $clock] cell pin
            set_driving_cell -lib_cell $cell -pin $pin [get_ports $clock]
        }
    }
    set_propagated_clock [all_clocks]

    foreach port [lsort -unique [dict keys $rows]] {
        foreach side {max min} {
            lassign [dict get $settings delay $port $side] clock delay
            set latency [dict get $settings latency $clock]
            set_input_delay -$side -clock $clock [expr {$delay + $latency}] [get_ports $port]
        }
        if {$session eq "model"} {
            lassign [dict get $settings driver $port] cell pin
            set_driving_cell -lib_cell $cell -pin $pin [get_ports $port]
        }
    }

    measure $session
    exit
}

# ----------------------------------------------------------------------------
# Views of the release
# ----------------------------------------------------------------------------

file mkdir $work_dir
cd $repository
exec git show $release:views/shp_top_ss.lib > $model_lib
exec git show $release:views/shp_top.lef > $model_lef
set recorded [exec git show $release:runs/r4/view_check.txt]

# Top netlist, each signal pin of the abstract on a port of its name
set pins [dict create]
set stream [open $model_lef]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
        dict set pins $pin ""
    } elseif {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
        dict set pins $pin [string tolower $direction]
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
        dict unset pins $pin
    }
}
close $stream
set directions [dict create]
set widths     [dict create]
dict for {pin direction} $pins {
    if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> base index]} {
        dict set widths $base [expr {max($index + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
    } else {
        set base $pin
    }
    dict set directions $base $direction
}
set declarations {}
set connections {}
dict for {base direction} $directions {
    set range [expr {[dict exists $widths $base] ? "\[[expr {[dict get $widths $base] - 1}]:0\] " : ""}]
    lappend declarations "    $direction $range$base;"
    lappend connections "        .$base\($base\)"
}
set stream [open $top_file w]
puts $stream "module split_top ([join [dict keys $directions] {, }]);"
puts $stream [join $declarations \n]
puts $stream "    shp_top u_block ("
puts $stream [join $connections ",\n"]
puts $stream "    );"
puts $stream "endmodule"
close $stream

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Flat sessions run from a folder that links the flow, scripts and build.
set session_dir $work_dir/session
file mkdir $session_dir/build
foreach link {flow scripts constraints} {
    file delete $session_dir/$link
    file link -symbolic $session_dir/$link $repository/$link
}
file delete $session_dir/build/shp
file link -symbolic $session_dir/build/shp [file normalize $repository/build/shp]

set slacks [dict create]
set lines  [dict create]
set failures {}
cd $session_dir
foreach session {signoff reference boundary top_ideal model} {
    set ::env(SPLIT_SESSION) $session
    if {[catch {exec openroad -no_init -no_splash -exit [file join $repository scripts model_split.tcl] 2>@1} output]} {
        lappend failures "the $session session failed"
    }
    set stream [open $work_dir/$session.log w]
    puts $stream $output
    close $stream
    foreach line [split $output \n] {
        if {[regexp {^SLACK (\S+) (\S+) (\S+) (\S+)$} $line -> state port check slack]} {
            dict set slacks $port,$check $state $slack
        } elseif {[regexp {^LINE (\S+) (\S+) (\S+) (.*)$} $line -> state port check text]} {
            dict lappend lines $port,$check,$state $text
        }
    }
}
unset ::env(SPLIT_SESSION)
cd $repository

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

# Each part is a difference of two measured slacks, and a missing slack fails.
set factors {"data OCV" "clock OCV" CRPR "clock reference" boundary remainder}
set table {}
foreach {port check} $rows {
    set measured 1
    foreach {state -} $states {
        if {![dict exists $slacks $port,$check $state]} {
            lappend failures "no $state slack of $port $check"
            set measured 0
        }
    }
    if {!$measured} {
        continue
    }
    set parts [dict create]
    set previous ""
    foreach {state factor} $states {
        set slack [dict get $slacks $port,$check $state]
        if {$factor ne ""} {
            set sum [expr {[dict exists $parts $factor] ? [dict get $parts $factor] : 0.0}]
            dict set parts $factor [expr {$sum + $slack - $previous}]
        }
        set previous $slack
    }
    set signoff [dict get $slacks $port,$check signoff]
    set model   [dict get $slacks $port,$check model]

    # The release's view check gave these two figures.
    if {![regexp -line "^SUMMARY SS \\S+ [string map {[ \\[ ] \\]} $port] $check (\\S+) (\\S+) " $recorded -> view_figure signoff_figure]} {
        lappend failures "the release's view check gives no $port $check"
    } else {
        foreach {name figure value} [list model $view_figure $model sign-off $signoff_figure $signoff] {
            if {abs($figure - $value) > 0.1} {
                lappend failures [format "%s %s: %s %.2f ps, recorded %.1f ps" $port $check $name $value $figure]
            }
        }
    }
    lappend table [list $port $check $signoff $model $parts]
}

puts "Release $release model ($model_lib) in an empty top against flat sign-off timing of"
puts "[file normalize $repository/build/shp/11_eco.odb] at SS in func, slack in ps"
puts ""
set columns "%-12s %-6s %9s %9s %9s %9s %9s %9s %10s %9s %9s"
puts [format $columns port check sign-off model total "data OCV" "clock OCV" CRPR "reference" boundary remainder]
foreach entry $table {
    lassign $entry port check signoff model parts
    set figures {}
    foreach factor $factors {
        set figure [format %+.1f [dict get $parts $factor]]
        if {$figure == 0} {
            set figure 0.0
        }
        lappend figures $figure
    }
    puts [format $columns $port $check [format %.1f $signoff] [format %.1f $model] \
        [format %+.1f [expr {$model - $signoff}]] {*}$figures]
}
puts ""

puts "Slack after each change, in ps"
puts ""
set columns "%-12s %-6s[string repeat { %9s} [expr {[llength $states] / 2}]]"
puts [format $columns port check {*}[dict keys $states]]
foreach entry $table {
    lassign $entry port check
    puts [format $columns $port $check {*}[lmap state [dict keys $states] {format %.2f [dict get $slacks $port,$check $state]}]]
}
puts ""

puts "Report lines of each part, with cap (fF), slew, delay and time (ps) where the report gives them"
puts ""
foreach {port check} $rows {
    puts "$port $check"
    foreach {factor pattern used} $evidence {
        puts "  $factor"
        foreach state $used {
            if {![dict exists $lines $port,$check,$state]} {
                continue
            }
            foreach text [dict get $lines $port,$check,$state] {
                if {[regexp $pattern $text]} {
                    puts [format "    %-10s %s" $state [string trim $text]]
                }
            }
        }
    }
    puts ""
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "PASS: every part measured, and the sign-off and model slacks match the release's view check"
