# Shift hold ends from sign-off's reports

# Take the scan inputs whose hold slack in sign-off's own shift timing of the routed database is under the ECO's
# hold margin. A session of the flow read a 4.9 ps miss at tx_data[28]/SI where sign-off, one corner at a time,
# reads +7.3 ps.
source $::env(ASCELLA_FLOW)/eco_margins.tcl
set reports [file dirname $::env(ECO_PARASITICS)]/timing/shift
set ends {}
set last [dict create]
foreach corner {SS TT FF} {
    set file [open $reports/$corner/hold.rpt]
    set text [read $file]
    close $file
    set paths [regexp -all {Startpoint:} $text]
    if {$paths == 0} {
        utl::error FLW 931 "no paths in $reports/$corner/hold.rpt"
    }
    foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]} {
            utl::error FLW 932 "no slack line in a path of $reports/$corner/hold.rpt"
        }
        # The report is in ns. It holds the worst paths of each group, so a group whose last path lies under the
        # margin may have more such ends than it shows.
        if {![regexp {Path Group: (\S+)} $path -> group]} {
            utl::error FLW 934 "no path group in a path of $reports/$corner/hold.rpt"
        }
        dict set last $corner $group $slack
        if {$slack * 1000.0 >= $::eco_hold_margin} {
            continue
        }
        if {![regexp {(\S+/SI) \(} $path -> pin]} {
            continue
        }
        if {$pin ni $ends} {
            lappend ends $pin
            puts "eco shift: $pin has [format %.1f [expr {$slack * 1000.0}]] ps of hold at $corner"
        }
    }
    puts "eco shift: $paths worst paths read at $corner"
    dict for {group slack} [dict get $last $corner] {
        if {$slack * 1000.0 < $::eco_hold_margin} {
            utl::warn FLW 933 "$corner $group: every reported path lies under the hold margin, so more ends may need delay"
        }
    }
}
foreach corner {slow fast} {
    set file [open $::env(RESULTS_DIR)/5_2_eco_shift_ends_$corner.txt w]
    puts $file [join $ends \n]
    close $file
}
puts "eco shift: [llength $ends] scan inputs to delay"
