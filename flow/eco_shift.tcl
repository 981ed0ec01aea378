# Shift hold ends on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_2_route_drt.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

# Read the shift constraints with the tree built
# Run in a session of its own, because the port budgets of one mode cannot be replaced by another's in the same session.
set ::clock_tree_built 1
source [file dirname $::env(ASCELLA_FLOW)]/constraints/shift.sdc

# Extract the routed wires once for both ECO sessions
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_2_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_2_eco.spef

# List the scan inputs within 10 ps of a hold miss at either corner
# Sign-off reads the paths from the scan ports about 9 ps shorter than this session, so the margin covers them.
set ends {}
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 10 -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] eq "SI" && [get_full_name $pin] ni $ends} {
            lappend ends [get_full_name $pin]
            puts "eco shift: [get_full_name $pin] hold slack [get_property $path slack] ps at $corner"
        }
    }
}
set file [open $::env(RESULTS_DIR)/5_2_eco_shift_ends.txt w]
puts $file [join $ends \n]
close $file
puts "eco shift: [llength $ends] scan inputs to delay"
