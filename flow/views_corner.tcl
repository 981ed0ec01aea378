# Parasitics and timing model of one corner

# Load a single corner, because with several loaded the fast model gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(VIEWS_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set corner $::env(CORNERS)
set spef $::env(VIEWS_DIR)/ascella_ll_$corner.spef

# Count routed signal nets
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "views: $routed signal nets routed"

# Take the flow's extraction where it wrote one, else extract here
if {$::env(VIEWS_FLOW_SPEF) ne "" && [file exists $::env(VIEWS_FLOW_SPEF)]} {
    puts "views: copying $::env(VIEWS_FLOW_SPEF) to $spef"
    file copy -force $::env(VIEWS_FLOW_SPEF) $spef
} elseif {$routed > 0} {
    puts "views: extracting $spef"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
} elseif {$::env(VIEWS_ESTIMATE) eq "1"} {
    # Estimate from placement only for a trial on an unrouted database.
    puts "views: the database is not routed, so $spef holds placement estimates"
    estimate_parasitics -placement -spef_file $spef
} else {
    error "views: [file tail $::env(VIEWS_ODB)] is not routed and no SPEF was given"
}
read_spef $spef

# Read the functional constraints as they stand after the tree
# Drop the port drivers, because write_timing_model counts a driving cell into every arc of its port.
rename set_driving_cell ""
proc set_driving_cell {args} {
    puts "views: left out the driving cell of [llength [lindex $args end]] ports"
}
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# Write the timing model
set model $::env(VIEWS_DIR)/ascella_ll_$corner.lib
puts "views: writing $model"
write_timing_model -library_name ascella_ll_$corner -cell_name ascella_ll $model
