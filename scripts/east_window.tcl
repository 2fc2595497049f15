# ----------------------------------------------------------------------------
# east_window.tcl : setup and hold window of the east port registers
# ----------------------------------------------------------------------------

foreach name {ODB OUT} {
    if {![info exists ::env($name)]} {
        puts "usage: ODB=<database> \[SPEF=<spef>\] OUT=<file> \[COUNT=<ports>\] openroad -no_splash -exit scripts/east_window.tcl"
        puts "       (without SPEF the parasitics are estimated from placement)"
        exit 1
    }
}
set odb   $::env(ODB)
set out   $::env(OUT)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 8}]

source flow/common.tcl
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111

if {![file isfile $odb]} {
    error "no database $odb"
}
load_design $odb {slow fast}
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
read_constraints $sdc_func 0
if {[info exists ::env(SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)
    }
    set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Mean arrival
# ----------------------------------------------------------------------------

lassign [::clock_arrival::measure core_clk] name pins means
if {![dict exists $means slow] || ![dict exists $means fast]} {
    error "core_clk has no mean arrival at both corners"
}
set mean_ps [dict create slow [expr {[dict get $means slow] * 1e12}] fast [expr {[dict get $means fast] * 1e12}]]

proc clock_pin_ps {register corner} {
    global pins
    set pin [get_pins $register/CLK]
    set key [lindex [dict keys $pins] [lsearch -exact [lmap item [dict keys $pins] {get_full_name $item}] [get_full_name $pin]]]
    if {$key eq ""} {
        error "$register has no measured clock arrival"
    }
    return [expr {[dict get $pins $key $corner] * 1e12}]
}

# ----------------------------------------------------------------------------
# Paths of the east inputs
# ----------------------------------------------------------------------------

# Delay of the cells between pin and register other than the port buffer:
# the hold delay, whatever repair inserted.
proc path_figures {path_end} {
    set points [get_property $path_end points]
    set hold_ps 0.0
    set data_ps [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set previous [get_property [lindex $points 0] arrival]
    set cells {}
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            set inst [get_cells -of_objects $pin]
            set master [get_property [get_property $inst liberty_cell] name]
            if {![string match input* [get_full_name $inst]]} {
                set hold_ps [expr {$hold_ps + $arrival - $previous}]
                lappend cells $master
            }
        }
        set previous $arrival
    }
    return [list $data_ps $hold_ps $cells]
}

# A search frees the paths of the one before, so each path is read at once.
set inputs {}
foreach port [get_ports cor_*] {
    set path_end [lindex [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 1] 0]
    if {$path_end eq ""} {
        error "[get_full_name $port] has no setup path"
    }
    lappend inputs [list [get_full_name $port] [get_property $path_end slack]]
}
set inputs [lsort -real -index 1 $inputs]

set rows {}
foreach entry [lrange $inputs 0 [expr {$count - 1}]] {
    lassign $entry port setup_slack
    set setup_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max -scenes slow -group_path_count 1] 0]
    set register [get_full_name [get_cells -of_objects [get_property $setup_end endpoint]]]
    set setup_time [expr {[$setup_end margin] * 1e12}]
    lassign [path_figures $setup_end] data_ss hold_ss cells

    set hold_end [lindex [find_timing_paths -from [get_ports $port] -path_delay min -scenes fast -group_path_count 1] 0]
    if {$hold_end eq ""} {
        error "$port has no hold path"
    }
    set hold_slack [get_property $hold_end slack]
    set hold_time [expr {[$hold_end margin] * 1e12}]
    lassign [path_figures $hold_end] data_ff hold_ff cells_ff

    set hold_ss_end [lindex [find_timing_paths -from [get_ports $port] -path_delay min -scenes slow -group_path_count 1] 0]
    set hold_slack_ss [get_property $hold_ss_end slack]

    set offset_ss [expr {[clock_pin_ps $register slow] - [dict get $mean_ps slow]}]
    set offset_ff [expr {[clock_pin_ps $register fast] - [dict get $mean_ps fast]}]
    lappend rows [list $port $register $setup_slack $hold_slack $hold_slack_ss $setup_time $hold_time \
        $hold_ff $hold_ss $data_ss $offset_ss $offset_ff [llength $cells]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set period_ps [get_property [get_clocks core_clk] period]
set budget_ps [expr {$period_ps - 650 - 30}]
set stream [open $out w]
puts $stream "East input window of [$block getName], from [file tail $odb], parasitics $parasitics."
puts $stream [format "core_clk at %.0f ps: %.0f ps inside the block after the 650 ps input delay and 30 ps setup uncertainty." $period_ps $budget_ps]
puts $stream [format "Mean register clock arrival %.1f ps at SS, %.1f ps at FF. Offsets are register minus mean." \
    [dict get $mean_ps slow] [dict get $mean_ps fast]]
puts $stream "Hold delay is the delay of the cells between pin and register other than the port buffer."
puts $stream "Used is data delay plus setup time minus the offset at SS, which with the setup slack makes up the window."
puts $stream ""
set row_format "%-16s %9s %9s %9s %8s %8s %9s %9s %9s %9s %9s %6s %8s"
puts $stream [format $row_format port "setup SS" "hold FF" "hold SS" "tsu SS" "th FF" "delay FF" "delay SS" "data SS" "offs SS" "offs FF" cells "used"]
foreach row $rows {
    lassign $row port register setup_slack hold_slack hold_slack_ss setup_time hold_time hold_ff hold_ss data_ss offset_ss offset_ff cells
    set used [expr {$data_ss + $setup_time - $offset_ss}]
    puts $stream [format "%-16s %9.1f %9.1f %9.1f %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f %9.1f %6d %8.1f" \
        $port $setup_slack $hold_slack $hold_slack_ss $setup_time $hold_time $hold_ff $hold_ss $data_ss $offset_ss $offset_ff $cells $used]
}
close $stream
puts "written to $out"
