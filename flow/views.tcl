# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the signed-off block
# ----------------------------------------------------------------------------

source flow/common.tcl

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top level. With VIEW_MODE set
# the session writes that mode's constraints instead of the timing model.
set stage    $::env(VIEW_STAGE)
set corner   $::env(VIEW_CORNER)
set mode     [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set run      [expr {[info exists ::env(RUN)] && $::env(RUN) ne "" ? $::env(RUN) : "unrecorded"}]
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
    source scripts/timing_session.tcl
    write_sdc -no_timestamp $view_dir/${design_top}_${mode}_$tag.sdc
    exit
}

load_design $build_dir/$stage.odb [list $corner]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The tool obstructs every occupied layer, M9 too, which would cover the
# supply pins and keep the chip's straps off them. Only the layers below the
# pin layer stay obstructed: M1 to M7 for signals and M8 for the block's own
# straps.
if {$corner eq "slow"} {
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
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The functional constraints are read as sign-off reads them, after the
# parasitics and with the test ports held. The model would count the clock
# port's driving cell into every arc, so the drivers are left out.
read_spef -corner $corner $build_dir/$stage.spef
set ::clock_tree_built 1
proc set_driving_cell {args} {}
read_constraints $sdc_func 0

# The constraints set port loads after the parasitics were read, and those
# loads are timed only once the parasitics are read again.
read_spef -corner $corner $build_dir/$stage.spef

set model $view_dir/${design_top}_$tag.lib
write_timing_model -library_name ${design_top}_$tag -cell_name $design_top $model

set stream [open $model]
set text [read $stream]
close $stream
set stream [open $model w]
puts $stream "/* ${design_top}_$tag.lib : timing model of $design_top at [dict get $corners $corner], $generator, run $run */"
puts -nonewline $stream $text
close $stream
