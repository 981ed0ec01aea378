# Detailed routing of the ECO

proc drop_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Name the signal nets of every cell within 2 um of a cell that the ECO changed
proc near_changed_nets {} {
    set block [ord::get_db_block]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    set file [open $::env(REPORTS_DIR)/5_2_eco_changes.txt]
    foreach line [split [string trim [read $file]] \n] {
        set inst [$block findInst [lindex $line 0]]
        if {$inst eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    close $file
    set names {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach near $boxes {
            lassign $near x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                        lappend names [$net getName]
                    }
                }
                break
            }
        }
    }
    return [lsort -unique $names]
}

# Route the open nets, or hand the database to a new session with the nets to route again
# The router keeps its own copy of the design between calls in one session. On clean-21 a second call after a
# pin without access (DRT-1231) left 63 violations that stayed through two more calls, and a new session on the
# saved database cleared them. So a run that stops on a pin, or leaves violations, writes 5_2_eco_retry.odb and
# the nets whose wires the next session drops (flow/eco_retry.tcl); only a clean run writes 5_2_route.odb.
proc route_eco {log_name} {
    set block [ord::get_db_block]
    set retry_list $::env(RESULTS_DIR)/5_2_eco_retry.txt
    set drc_report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
    file delete $retry_list $drc_report
    set names {}
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
        if {$message ne "DRT-1231" && ![string match "*does not have access point*" $message]} {
            error $message
        }

        # Find the pin in the message or, since the error can carry its code alone, in this session's log
        set pin_name ""
        regexp {Pin (\S+) does not have access point} $message -> pin_name
        if {$pin_name eq "" && [file exists $::env(LOG_DIR)/$log_name.log]} {
            set log [open $::env(LOG_DIR)/$log_name.log]
            set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
            close $log
            if {[llength $pins] != 0} {
                set pin_name [lindex $pins end]
            }
        }
        set net "NULL"
        if {$pin_name ne ""} {
            set separator [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$net ne "NULL"} {
            lappend names [$net getName]
            puts "eco route: stopped at $pin_name, net [$net getName] goes to a new session"
        } else {
            set names [near_changed_nets]
            puts "eco route: stopped at a pin without access, [llength $names] nets near changed cells go to a new session"
        }
    } elseif {[file exists $drc_report]} {
        set report [open $drc_report]
        foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
            lappend names $name
        }
        close $report
        set names [lsort -unique $names]
        if {[llength $names] != 0} {
            puts "eco route: violations left on [llength $names] nets, which go to a new session"
        }
    }

    if {[llength $names] == 0} {
        write_db $::env(RESULTS_DIR)/5_2_route.odb
        return
    }
    write_db $::env(RESULTS_DIR)/5_2_eco_retry.odb
    set file [open $retry_list w]
    puts $file [join $names \n]
    close $file
}
