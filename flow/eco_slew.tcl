# ----------------------------------------------------------------------------
# eco_slew.tcl : slew repair of the ECO round by threshold swap
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/eco_route.tcl

# A session of its own on the written database, because extraction drops the
# router's patches and a database written after it loses them (86,843
# patches fell to 632 in the first release run of 1.2).
load_design $build_dir/11_eco.odb {slow fast}
set ::clock_tree_built 1
read_constraints
sta::set_gated_clk_checks_enabled 1
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/11_eco.spef
}

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[is_physical_only $master]} {
            lappend physical_only [$master getName]
        }
    }
}

# Drivers swapped for slew keep their layout and wires, so the parasitics
# stand and only the database, the DEF and the netlist are written again.
if {[llength [swap_slew_drivers]]} {
    write_stage 11_eco
    write_def     $build_dir/11_eco.def
    write_verilog -remove_cells $physical_only $build_dir/11_eco.v
}
