# Shift hold ends from sign-off's reports

# Take the scan inputs that miss hold in sign-off's own shift timing of the routed database.
# A session of the flow read a 4.9 ps miss at tx_data[28]/SI where sign-off, one corner at a time, reads +7.3 ps.
set reports [file dirname $::env(ECO_PARASITICS)]/timing/shift
set ends {}
foreach corner {SS TT FF} {
    set file [open $reports/$corner/hold.rpt]
    set text [read $file]
    close $file
    set paths [regexp -all {Startpoint:} $text]
    if {$paths == 0} {
        utl::error FLW 931 "no paths in $reports/$corner/hold.rpt"
    }
    foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        if {![regexp {slack \(VIOLATED\)} $path]} {
            continue
        }
        if {![regexp {(\S+/SI) \(} $path -> pin]} {
            continue
        }
        if {$pin ni $ends} {
            lappend ends $pin
            puts "eco shift: $pin misses hold at $corner"
        }
    }
    puts "eco shift: $paths worst paths read at $corner"
}
foreach corner {slow fast} {
    set file [open $::env(RESULTS_DIR)/5_2_eco_shift_ends_$corner.txt w]
    puts $file [join $ends \n]
    close $file
}
puts "eco shift: [llength $ends] scan inputs to delay"
