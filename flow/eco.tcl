# Timing and electrical ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Read the functional constraints with the tree built
set ::clock_tree_built 1
source $::env(ASCELLA_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Read the wires that the shift session extracted, at both corners
read_spef -corner slow $::env(RESULTS_DIR)/5_2_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_2_eco.spef
report_worst_slack -max
report_worst_slack -min

# Note each cell's master, to find what the ECO adds or resizes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Buffer every scan port that meets logic directly
proc is_buffer {iterm} {
    return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        if {![is_buffer $iterm]} {
            set logic 1
        }
    }
    if {$logic} {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [string map {[ \[ ] \]} [$net getName]]] -location [list $x $y] \
            -buffer_name eco_port_[regsub -all {[^a-z0-9]} [$bterm getName] _]
        puts "eco: buffered [$bterm getName]"
    }
}

# Delay the scan inputs that the shift session found short
set file [open $::env(RESULTS_DIR)/5_2_eco_shift_ends.txt]
set pin_names [split [string trim [read $file]] \n]
close $file
foreach pin_name $pin_names {
    set pin [get_pins [string map {[ \[ ] \]} $pin_name]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_shift_hold
    puts "eco: delayed $pin_name"
}

# Repair slew, then setup and hold with the extracted wires
repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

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
puts "eco: [llength $changed_cells] cells added or resized"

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
