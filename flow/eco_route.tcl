# ----------------------------------------------------------------------------
# eco_route.tcl : detailed routing of an ECO on a routed block
# ----------------------------------------------------------------------------

# Cells placed by an ECO can land under the wires of nets that it did not
# touch, and the router then keeps the same violations in every iteration
# (222 in 64 iterations on the first 1.2 candidate, most of them tree nets
# against the rails). It can also stop on a pin of such a net that has lost
# its access point (DRT-1231). Each net named in a violation or in that error
# loses its wires, gets new guides, and the router runs again, for at most
# four rounds of 20 iterations.
proc eco_detailed_route {drc_report} {
    set block [ord::get_db_block]
    for {set round 1} {1} {incr round} {
        file delete -force $drc_report
        set result [with_output_to_variable log \
            [list detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1]]
        puts -nonewline $log

        set nets {}
        if {$result ne ""} {
            set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log]
            if {![llength $pins]} {
                error "detailed routing failed: $result"
            }
            foreach {line pin} $pins {
                if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
                    error "unread pin $pin"
                }
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    error "no instance $inst_name"
                }
                lappend nets [[$inst findITerm $pin_name] getNet]
            }
        } else {
            if {![file exists $drc_report]} {
                error "the router wrote no report $drc_report"
            }
            set stream [open $drc_report]
            set text [read $stream]
            close $stream
            set count [regexp -all -line {^\s*violation type:} $text]
            puts "ECO: round $round of detailed routing left $count violations"
            if {$count == 0} {
                return
            }
            foreach {token name} [regexp -all -inline {net:(\S+)} $text] {
                if {$name in {VDD VSS}} {
                    continue
                }
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "$drc_report names no net $name"
                }
                lappend nets $net
            }
        }
        set nets [lsort -unique $nets]
        if {$round == 4 || ![llength $nets]} {
            error "detailed routing did not converge in $round rounds: [string trim $result]"
        }

        global_route -start_incremental
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "ECO: wires of [llength $nets] nets removed before round [expr {$round + 1}]"
        global_route -end_incremental
    }
}
