# Timing and electrical ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Read the functional constraints with the tree built
set ::clock_tree_built 1
source $::env(ASCELLA_SDC)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(ASCELLA_FLOW)/eco_parasitics.tcl

# Note slack and slew before the ECO
proc eco_figures {when} {
    foreach corner {slow fast} {
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner] 0] slack]
        puts "eco $when: $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    }
    puts "eco $when: slew and capacitance violators"
    report_check_types -max_slew -max_capacitance -violators
}
eco_figures before

# Note each cell's master, to find what the ECO adds or resizes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Delay the scan inputs that the shift session found short
set file [open $::env(RESULTS_DIR)/5_2_eco_shift_ends.txt]
set pin_names [split [string trim [read $file]] \n]
close $file
foreach pin_name $pin_names {
    set pin [get_pins [string map {[ \[ ] \]} $pin_name]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_shift_hold
    puts "eco: delayed $pin_name"
}

# Repair slew, then setup and hold on sign-off's wires
# The small margins cover only the new wires of the ECO's own cells, which this session estimates from global routes.
set margin $::env(ECO_HOLD_MARGIN)
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $margin -verbose
eco_figures after

# Legalize the new and resized cells around the locked rest
set changed_cells {}
set locked_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_cells $inst
    }
}
detailed_placement
foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# List every change for the run record
set changes [open $::env(REPORTS_DIR)/5_2_eco_changes.txt w]
foreach inst $changed_cells {
    set name [$inst getName]
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}]
    puts $changes "$name $was [[$inst getMaster] getName]"
}
close $changes
puts "eco: [llength $changed_cells] cells added or resized"

# Keep the routed database as it is when nothing changed
if {[llength $changed_cells] == 0} {
    global_route -end_incremental
    write_db $::env(RESULTS_DIR)/5_2_route.odb
    return
}

# Drop the wires of every net on a changed cell
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
