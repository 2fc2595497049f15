# ----------------------------------------------------------------------------
# eco_route.tcl : detailed routing of an ECO on a routed block
# ----------------------------------------------------------------------------

# The router can stop on a pin of a net that the ECO did not touch when that
# pin has lost its access point (DRT-1231). Such a net loses its wires as
# well, gets new guides, and the router runs again, up to three times.
proc eco_detailed_route {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set result [with_output_to_variable log \
            [list detailed_route -output_drc $drc_report -verbose 1]]
        puts -nonewline $log
        if {$result eq ""} {
            return
        }
        set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log]
        if {![llength $pins] || $attempt == 3} {
            error "detailed routing failed: $result"
        }
        global_route -start_incremental
        foreach {line pin} $pins {
            if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
                error "unread pin $pin"
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "no instance $inst_name"
            }
            set net [[$inst findITerm $pin_name] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "ECO: wires of [$net getName] removed for $pin (DRT-1231)"
        }
        global_route -end_incremental
    }
}
