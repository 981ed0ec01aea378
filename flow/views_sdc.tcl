# Block constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(VIEWS_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

# Read each corner's parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VIEWS_DIR)/ascella_ll_$corner.spef
}

# Read the constraints as they stand after the tree
# The port budgets then name the register nearest the mean clock arrival at every corner.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# Write them out resolved
set mode [file rootname [file tail $::env(VIEWS_SDC)]]
set sdc $::env(VIEWS_DIR)/ascella_ll_$mode.sdc
puts "views: writing $sdc"
write_sdc -no_timestamp $sdc

# Collect each exception of the source with the sentences above it
# write_sdc drops the comments that give each exception its reason, so they are carried into the header. Bare
# labels above a group are no reason and are passed over.
set file [open $::env(VIEWS_SDC) r]
set reasons {}
set comment {}
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {[string index $line 0] eq "#"} {
        set sentence [string trim [string range $line 1 end]]
        if {[string index $sentence end] eq "."} {
            lappend comment $sentence
        }
        continue
    }
    if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|create_generated_clock|set_clock_groups|set_disable_timing)\M} $line]} {
        if {![llength $comment]} {
            error "views: [file tail $::env(VIEWS_SDC)] gives no reason for: $line"
        }
        lappend reasons $line [join $comment " "]
    }
    set comment {}
}
close $file

# Name the source and the reasons
set file [open $sdc r]
set text [read $file]
close $file
set file [open $sdc w]
puts $file "# Ascella-LL $mode mode, written by flow/views_sdc.tcl from constraints/$mode.sdc after the clock tree was built."
puts $file "# Times in ps, loads in fF."
puts $file "#"
puts $file "# Exceptions as constraints/$mode.sdc writes them, each with its reason:"
foreach {command reason} $reasons {
    puts $file "#   $command"
    puts $file "#       $reason"
}
puts -nonewline $file $text
close $file
puts "views: [expr {[llength $reasons] / 2}] exceptions with their reasons in the header"
