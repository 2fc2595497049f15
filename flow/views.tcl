# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the signed-off block
# ----------------------------------------------------------------------------

source flow/common.tcl

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top level. VIEW_MODE selects a
# session that writes that mode's constraints, VIEW_MODEL one that writes
# that mode's timing model, and neither one that writes the abstract.
set stage    $::env(VIEW_STAGE)
set corner   $::env(VIEW_CORNER)
set mode     [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set model    [expr {[info exists ::env(VIEW_MODEL)] ? $::env(VIEW_MODEL) : ""}]
set tag      [string tolower [dict get $corners $corner]]
set view_dir $build_dir/views
file mkdir $view_dir

# The headers name the last commit of the design's inputs, so that the same
# inputs give the same files byte for byte.
proc design_commit {} {
    if {[auto_execok git] eq ""} {
        return "design commit unknown, git is not installed"
    }
    if {[catch {exec git log -1 --format=%h -- rtl flow constraints} hash] || $hash eq ""} {
        return "design commit unknown, git found no commit of rtl, flow or constraints"
    }
    if {![catch {exec git status --porcelain -- rtl flow constraints} changes] && $changes ne ""} {
        return "design commit $hash with uncommitted changes"
    }
    return "design commit $hash"
}
set generator "flow/views.tcl, OpenROAD [ord::openroad_version], $stage of [design_commit]"

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Read as sign-off reads them, with the stage's parasitics, so that each port
# budget is resolved against the same register. In shift the clock gates'
# test enable is held at 1, and the kit's Liberty then stops the clock at
# every gate. The timing session reads the kit with that condition removed,
# or the gated registers would drop out of the mean arrival.
if {$mode ne ""} {
    set odb $build_dir/$stage.odb
    set corner [dict get $corners $corner]
    set ::env(SPEF_$corner) $build_dir/$stage.spef
    # The 1.0 GHz grade's constraints carry its period in the name. The grade
    # is read before the session, whose constraints set core_period_ps from
    # CORE_PERIOD_PS.
    set grade [expr {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) != $core_period_ps ? "_$::env(CORE_PERIOD_PS)" : ""}]
    source scripts/timing_session.tcl
    write_sdc -no_timestamp $view_dir/${design_top}_${mode}${grade}_$tag.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one mode
# ----------------------------------------------------------------------------

# Read as sign-off reads the mode, with the drivers and loads of the ports
# but without their budgets, since each port of the model is launched or
# captured at its clock's edge instead. In shift the scan enable is timed
# against both clocks, so its case value is taken off.
if {$model ne ""} {
    set odb $build_dir/$stage.odb
    set corner [dict get $corners $corner]
    set mode $model
    set spef $build_dir/$stage.spef
    set ::env(SPEF_$corner) $spef
    if {$model eq "shift"} {
        set ::env(SDC_EXTRA) constraints/scan_enable.tcl
    }
    rename set_input_delay budget_input_delay
    rename set_output_delay budget_output_delay
    proc set_input_delay {args} {}
    proc set_output_delay {args} {}
    source scripts/timing_session.tcl
    rename set_input_delay ""
    rename set_output_delay ""
    rename budget_input_delay set_input_delay
    rename budget_output_delay set_output_delay

    # The constraints set port loads after the parasitics were read, and
    # those loads are timed only once the parasitics are read again.
    proc read_parasitics {spef} {
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef $spef
        sta::set_path_divider /
    }
    read_parasitics $spef

    source scripts/port_timing.tcl
    source flow/timing_model.tcl
    set name [expr {$model eq "func" ? "${design_top}_$tag" : "${design_top}_${model}_$tag"}]
    set work $view_dir/work_$name
    file mkdir $work

    boundary_constraints $work/boundary.tcl
    set stream [open $work/boundary.tcl]
    set boundary_text [read $stream]
    close $stream
    set derates {}
    foreach side {early late} {
        if {![regexp -line "^set_timing_derate -cell_delay -$side (\\S+)\$" $boundary_text -> value]} {
            error "the constraints give no $side cell derate"
        }
        lappend derates $value
    }
    set loads [regexp -all -inline -line {^set_load -pin_load (\S+) } $boundary_text]
    if {![llength $loads]} {
        error "the constraints give no output load"
    }
    set max_load [tcl::mathfunc::max {*}[lmap {- value} $loads {set value}]]

    write_timing_model -library_name $name -cell_name $design_top $work/raw.lib
    set stream [open $work/raw.lib]
    set raw [read $stream]
    close $stream

    # write_timing_model takes the port loads off while it runs, and the
    # timer keeps the reduced nets of that time until the parasitics are
    # read once more.
    read_parasitics $spef

    set arcs [model_arcs $raw]
    set boundary [model_boundary $work/raw.lib $arcs $work/boundary.tcl $work $corner]
    set figures [derated_figures $arcs]
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supplies [$bterm getName]
        }
    }
    set text [derated_model $raw $arcs $figures [register_insertion] $boundary $derates $max_load $supplies]

    set stream [open $view_dir/$name.lib w]
    puts $stream "/* $name.lib : timing model of $design_top at $corner in $model, $generator */"
    puts -nonewline $stream $text
    close $stream
    exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The tool obstructs every occupied layer, M9 too, which would cover the
# supply pins and keep the chip's straps off them. Only the layers below the
# pin layer stay obstructed: M1 to M7 for signals and M8 for the block's own
# straps.
load_design $build_dir/$stage.odb [list $corner]
set pin_level [[[ord::get_db_tech] findLayer $pdn_pin_layer] getRoutingLevel]
set obstructed {}
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level > 0 && $level < $pin_level} {
        lappend obstructed [$layer getName]
    }
}

set abstract $view_dir/$design_top.lef
write_abstract_lef -bloat_occupied_layers $abstract.tool
set stream [open $abstract.tool]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
file delete $abstract.tool

set stream [open $abstract w]
puts $stream "# $design_top.lef : abstract of $design_top, $generator"
set in_obstruction 0
set keep 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $obstructed}]
    }
    if {$keep} {
        puts $stream $line
    }
}
close $stream
