# ----------------------------------------------------------------------------
# breakdown_cells.tcl : instances, masters and nets of the checkpoints
# ----------------------------------------------------------------------------

foreach name {BUILD OUT} {
    if {![info exists ::env($name)]} {
        puts "usage: BUILD=<build folder> OUT=<folder> openroad -no_init -no_splash -exit scripts/breakdown_cells.tcl"
        exit 2
    }
}
set build_dir $::env(BUILD)
set out_dir   $::env(OUT)
file mkdir $out_dir

set checkpoints {2_scan 3_floorplan 4_pdn 5_gpl 6_place 7_cts 8_grt 9_route 10_final 11_eco}
foreach checkpoint $checkpoints {
    if {![file isfile $build_dir/$checkpoint.odb]} {
        puts "Error: $build_dir/$checkpoint.odb is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Instances of every checkpoint
# ----------------------------------------------------------------------------

foreach checkpoint $checkpoints {
    set db [odb::dbDatabase_create]
    odb::read_db $db $build_dir/$checkpoint.odb
    set block [[$db getChip] getBlock]
    set stream [open $out_dir/$checkpoint.insts w]
    foreach inst [$block getInsts] {
        puts $stream "[$inst getName]\t[[$inst getMaster] getName]"
    }
    close $stream
    if {$checkpoint ne [lindex $checkpoints end]} {
        odb::dbDatabase_destroy $db
    }
}

# ----------------------------------------------------------------------------
# Masters of the signed-off database
# ----------------------------------------------------------------------------

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $out_dir/masters.tsv w]
puts $stream "master\ttype\twidth_um\theight_um\tarea_um2"
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set width  [expr {[$master getWidth] / $dbu}]
        set height [expr {[$master getHeight] / $dbu}]
        puts $stream [format "%s\t%s\t%.4f\t%.4f\t%.6f" [$master getName] [$master getType] $width $height [expr {$width * $height}]]
    }
}
close $stream

# ----------------------------------------------------------------------------
# Signal connections of the signed-off database
# ----------------------------------------------------------------------------

# One line a connection: net, instance (or PORT), pin, direction.
set stream [open $out_dir/connections.tsv w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set net_name [$net getName]
    foreach term [$net getITerms] {
        puts $stream "$net_name\t[[$term getInst] getName]\t[[$term getMTerm] getName]\t[$term getIoType]"
    }
    foreach term [$net getBTerms] {
        puts $stream "$net_name\tPORT\t[$term getName]\t[$term getIoType]"
    }
}
close $stream
puts "BREAKDOWN CELLS DONE"
