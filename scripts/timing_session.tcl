# ----------------------------------------------------------------------------
# timing_session.tcl : one corner and mode of a layout in OpenSTA
# ----------------------------------------------------------------------------

# Sourced with odb, corner (SS, FF or TT) and mode (func or shift) set, and
# SDC_EXTRA naming files that follow the mode's constraints where needed. Sets
# parasitics_note and clock_note to what the parasitics and clocks are, and
# gives clock_arrival_ps.

source flow/settings.tcl
set_thread_count 4
suppress_message STA 1212
suppress_message ORD 2056

if {![file isfile $odb]} {
    error "no database $odb"
}
if {$corner ni {SS FF TT}} {
    error "corner $corner is none of SS, FF and TT"
}
set sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
if {![file isfile $sdc]} {
    error "no constraints $sdc"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# An ICG cell whose SE is held at 1 (shift) passes no rising edge in OpenSTA,
# because the condition on its falling arc disables the default arc. The copy
# of each SEQ library that is read here drops that condition.
set lib_copy_dir build/scripts/lib
file mkdir $lib_copy_dir
set nldm_dir $platform_dir/lib/NLDM
dict for {group date} $lib_groups {
    foreach flavour $flavours {
        set threshold [dict get $flavour_names $flavour]
        set found [glob -nocomplain $nldm_dir/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            error "expected one Liberty file for $group $threshold $corner, found [llength $found]"
        }
        set lib [lindex $found 0]
        if {$group eq "SEQ"} {
            set stream [open $lib]
            set text [read $stream]
            close $stream
            set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            if {$count == 0} {
                error "$lib: the ICG falling-arc condition was not found"
            }
            # Written aside and renamed, since sessions run side by side.
            set lib $lib_copy_dir/[file tail $lib]
            set stream [open $lib.[pid] w]
            puts -nonewline $stream $text
            close $stream
            file rename -force $lib.[pid] $lib
        }
        read_liberty $lib
    }
}
read_liberty $macro_lib

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

read_db $odb

set spef_variable SPEF_$corner
if {[info exists ::env($spef_variable)]} {
    set spef $::env($spef_variable)
    if {![file isfile $spef]} {
        error "no parasitics $spef"
    }
    # A flat layout keeps slashes in its names, so the SPEF may use another
    # divider; the reader is told which.
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set parasitics_note "extracted, $spef"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "estimate"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics_note "ESTIMATED from placement, not extracted: no sign-off figure"
} else {
    error "set $spef_variable to the corner's SPEF, or PARASITICS=estimate for placement estimates"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A clock whose network still has a net of more than 64 pins (the registers
# behind a port buffer or a gate) has no tree yet, and stays ideal.
set ::clock_tree_built 1
foreach port {core_clk fab_clk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port"
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] &&
                [[$iterm getMTerm] getName] in {A CLK}} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$loads > 64} {
            set ::clock_tree_built 0
        }
    }
}

source $sdc
if {[info exists ::env(SDC_EXTRA)]} {
    foreach extra $::env(SDC_EXTRA) {
        if {![file isfile $extra]} {
            error "no constraints $extra"
        }
        source $extra
    }
}
if {$::clock_tree_built} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set clock_note "propagated through the built tree"
} else {
    set clock_note "IDEAL, the database has no clock tree yet"
}
sta::set_analysis_type_cmd on_chip_variation

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Earliest (min) or latest (max) arrival at a pin of the rising edge of a
# clock, in ps; 0 for an ideal clock. Only clock paths count, since a pin's
# arrival property would also take the clock net as data.
proc clock_arrival_ps {pin side clock} {
    if {!$::clock_tree_built} {
        return 0.0
    }
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
            continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
            set found $arrival
        }
    }
    $paths finish
    if {$found eq ""} {
        error "[get_full_name $pin] has no arrival of $clock"
    }
    return $found
}
