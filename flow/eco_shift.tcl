# Shift hold ends on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_2_route_drt.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

# Read the shift constraints with the tree built
# Run in a session of its own for each corner, as sign-off does. With both corners loaded, scan_clk behind its
# clock muxes took the slow latency at the fast corner too, and the session read hold misses that sign-off did not.
set ::clock_tree_built 1
source [file dirname $::env(ASCELLA_FLOW)]/constraints/shift.sdc
source $::env(ASCELLA_FLOW)/eco_parasitics.tcl
report_worst_slack -min

# List the scan inputs with less than the ECO's hold margin
set margin $::env(ECO_HOLD_MARGIN)
set ends {}
foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] eq "SI" && [get_full_name $pin] ni $ends} {
            lappend ends [get_full_name $pin]
            puts "eco shift: [get_full_name $pin] hold slack [get_property $path slack] ps at $corner"
        }
    }
}
set file [open $::env(RESULTS_DIR)/5_2_eco_shift_ends_$::env(CORNERS).txt w]
puts $file [join $ends \n]
close $file
puts "eco shift: [llength $ends] scan inputs to delay"
