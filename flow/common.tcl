# ----------------------------------------------------------------------------
# common.tcl : procedures shared by the OpenROAD stages
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

proc liberty_file {group flavour corner} {
    global lib_dir lib_groups flavour_names
    set date [dict get $lib_groups $group]
    set threshold [dict get $flavour_names $flavour]
    return $lib_dir/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_${date}.lib
}

# The kit's cells come first, because the first library sets the units (ps, fF)
# in which the constraints are written.
proc read_libraries {corner_names} {
    global corners flavours lib_groups macro_lib platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$corner_names
    foreach name $corner_names {
        set tag [dict get $corners $name]
        foreach flavour $flavours {
            foreach group [dict keys $lib_groups] {
                read_liberty -corner $name [liberty_file $group $flavour $tag]
            }
        }
        read_liberty -corner $name $macro_lib
    }
}

proc read_physical {} {
    global tech_lef platform_dir flavours macro_lef
    read_lef $tech_lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $macro_lef
}

proc set_layers_and_rc {} {
    global platform_dir pdn_layer_rc
    global min_routing_layer max_routing_layer min_clock_routing_layer routing_adjustment
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $pdn_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
}

proc set_dont_use_cells {patterns} {
    foreach pattern $patterns {
        set cells [get_lib_cells -quiet $pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Routing layers need the tracks of a floorplan.
proc load_design {odb corner_names} {
    global dont_use_place
    read_libraries $corner_names
    read_db $odb
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_layers_and_rc
    }
    set_dont_use_cells $dont_use_place
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow times func with the test ports free, so that shift paths get hold
# repair. A name that matches nothing stops the stage.
proc read_constraints {{sdc ""} {test_ports_free 1}} {
    global sdc_func
    if {$sdc eq ""} {
        set sdc $sdc_func
    }
    set ::test_ports_free $test_ports_free
    set result [with_output_to_variable messages [list read_sdc $sdc]]
    puts -nonewline $messages
    if {$result ne ""} {
        error $result
    }
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $messages]} {
        error "$sdc: constraints name objects that do not exist"
    }
}

proc check_constraints {} {
    with_output_to_variable findings {
        check_setup -verbose
    }
    puts -nonewline $findings
    if {[string trim $findings] ne ""} {
        error "check_setup reports unconstrained or unclocked points"
    }
}

# Registers that a functional port reaches or that reach an output, as
# sign-off's port skew counts them. Scan pins and the test ports are left out.
proc port_registers {} {
    set test_ports [get_ports {scan_en scan_mode}]
    set functional_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en scan_mode}} {
            lappend functional_inputs $port
        }
    }
    set_case_analysis 0 $test_ports
    set registers [dict create]
    foreach pin [concat \
            [get_fanout -from $functional_inputs -endpoints_only -flat -trace_arcs enabled] \
            [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]] {
        if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {SI SE}} {
            continue
        }
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    unset_case_analysis $test_ports
    return $registers
}

# Port-register arrivals at SS against the mean register of each clock, as
# sign-off measures port skew. Returns {clock {clock_pin arrival_ps} ...} and
# writes the registers furthest from the mean to the file.
proc port_skew_report {file registers} {
    set stream [open $file w]
    puts $stream [format "%-10s %8s %10s %10s %12s  %s" clock count "mean ps" "skew ps" "bound ps" "furthest register"]
    set arrivals [dict create]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        lassign [::clock_arrival::measure $clock_name] name pins means
        if {![dict exists $means slow]} {
            close $stream
            error "port_skew_report: $clock_name has no propagated arrival at SS"
        }
        set mean_ps  [expr {[dict get $means slow] * 1e12}]
        set worst    0.0
        set furthest ""
        set count    0
        dict for {pin corners} $pins {
            set inst [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $registers $inst]} {
                continue
            }
            set arrival_ps [expr {[dict get $corners slow] * 1e12}]
            dict set arrivals $clock_name $pin $arrival_ps
            incr count
            if {abs($arrival_ps - $mean_ps) > $worst} {
                set worst    [expr {abs($arrival_ps - $mean_ps)}]
                set furthest [format "%s at %.1f ps" $inst $arrival_ps]
            }
        }
        puts $stream [format "%-10s %8d %10.1f %10.1f %12.1f  %s" $clock_name $count $mean_ps $worst \
            [expr {0.05 * [get_property $clock period]}] $furthest]
    }
    close $stream
    return $arrivals
}

# Hold repair may use the kit's two smaller delay cells, which the xp pattern
# bars elsewhere. One replaces two or three buffers on a short path. The
# larger ones take over 110 ps each at SS and break setup on port inputs.
proc repair_hold {margin_ps} {
    global max_utilization
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin_ps -max_utilization $max_utilization
    set_dont_use $delay_cells
}

# ----------------------------------------------------------------------------
# Database queries
# ----------------------------------------------------------------------------

proc is_physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}}]
}

# Cell and macro area over the core, with taps and fill left out.
proc utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_physical_only $master]} {
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$cell_area / $core_area}]
}

# Standard cells and their area, taps and fill apart
proc cell_summary {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_physical_only $master] || [$master isBlock]} {
            continue
        }
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return [format "standard cells %d, area %.1f um2" $count $area]
}

proc threshold_counts {} {
    set counts [dict create L 0 SL 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical_only $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc supply_problems {} {
    set problems {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $problems
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

# Worst setup path into the registers of each pipeline stage, as a table and
# in full.
proc report_stage_paths {file} {
    global report_stages
    set data_pins [all_registers -data_pins]
    set table [open $file w]
    puts $table [format "%-14s %10s  %-60s %s" stage "slack(ps)" startpoint endpoint]
    file delete $file.paths
    foreach {stage patterns} $report_stages {
        set endpoints {}
        foreach pin $data_pins {
            set name [get_full_name $pin]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend endpoints $pin
                    break
                }
            }
        }
        set path ""
        if {[llength $endpoints]} {
            set path [lindex [find_timing_paths -path_delay max -to $endpoints -group_path_count 1] 0]
        }
        if {$path eq ""} {
            puts $table [format "%-14s %10s" $stage "none"]
            continue
        }
        puts $table [format "%-14s %10.1f  %-60s %s" $stage [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        set stream [open $file.paths a]
        puts $stream "\nStage $stage"
        close $stream
        report_checks -path_delay max -to $endpoints -fields {slew cap fanout} -digits 1 >> $file.paths
    }
    close $table
}

proc report_timing_summary {tag} {
    global report_dir
    set file $report_dir/$tag.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
}

# ----------------------------------------------------------------------------
# Floorplan geometry
# ----------------------------------------------------------------------------

# Lower-left x of each macro column, in um from the core's west edge.
proc macro_columns {core_width macro_width} {
    global band_west band_channel band_east
    set data_east [expr {$band_west + $macro_width + $band_channel}]
    set survivor  [expr {$core_width - $band_east - $macro_width}]
    return [dict create data_west $band_west data_east $data_east survivor $survivor]
}

# ----------------------------------------------------------------------------
# East port registers
# ----------------------------------------------------------------------------

# Cells between each east pin and its port register, the register included:
# port buffers, hold buffers (up to eight from the ECO round) and the reset
# gate of a valid bit. Returns a dict of pin name to instances, nearest the
# pin first.
proc east_port_cells {} {
    global east_port_patterns
    set block [ord::get_db_block]
    set cells [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $east_port_patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set found {}
        set nets [list [$bterm getNet]]
        set register ""
        for {set depth 0} {$depth < 16 && $register eq "" && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set output [$iterm isOutputSignal]
                    if {[$bterm getIoType] eq "INPUT" ? $output : !$output} {
                        continue
                    }
                    if {[lsearch -exact $found $inst] >= 0} {
                        continue
                    }
                    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    lappend found $inst
                    if {[[$inst getMaster] isSequential]} {
                        set register $inst
                        continue
                    }
                    foreach term [$inst getITerms] {
                        if {[$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} {
                            continue
                        }
                        if {[$bterm getIoType] eq "INPUT" ? [$term isOutputSignal] : [$term isInputSignal]} {
                            lappend next [$term getNet]
                        }
                    }
                }
            }
            set nets $next
        }
        if {$register eq ""} {
            error "east port $name reaches no register within 16 cells"
        }
        dict set cells $name $found
    }
    if {![dict size $cells]} {
        error "no east port matches $east_port_patterns"
    }
    return $cells
}

# The east port cells join a fence along the east edge of the core, which
# keeps every other cell out. Cells added by repair join it before each
# legalization. With places, each cell first moves to the row of its pin.
proc fence_east_ports {{move 0}} {
    global east_port_strip
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set core   [$block getCoreArea]
    set region [$block findRegion east_ports]
    if {$region eq "NULL"} {
        set region [odb::dbRegion_create $block east_ports]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {[$core xMax] - round($east_port_strip * $dbu)}] [$core yMin] \
            [$core xMax] [$core yMax]
        odb::dbGroup_create $region east_port_cells
    }
    set group [$block findGroup east_port_cells]
    set added 0
    dict for {name insts} [east_port_cells] {
        set pin_box [[$block findBTerm $name] getBBox]
        set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach inst $insts {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr added
            }
            if {$move} {
                set width [[$inst getMaster] getWidth]
                $inst setLocation [expr {[$core xMax] - $width}] $pin_y
            }
        }
    }
    puts "east port fence: $added cells added, [llength [$group getInsts]] in all"
}

# Nets from each east input pin to its port register
proc east_input_nets {} {
    set block [ord::get_db_block]
    set nets {}
    dict for {name insts} [east_port_cells] {
        set bterm [$block findBTerm $name]
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set db_nets [list [$bterm getNet]]
        foreach inst $insts {
            if {[[$inst getMaster] isSequential]} {
                continue
            }
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend db_nets [$term getNet]
                }
            }
        }
        foreach net $db_nets {
            set found [get_nets -quiet [$net getName]]
            if {[llength $found] != 1} {
                error "east input net [$net getName] is not found in the timing graph"
            }
            lappend nets $found
        }
    }
    return $nets
}
