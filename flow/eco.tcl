# Timing and electrical ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ASCELLA_FLOW)/eco_route.tcl
file delete $::env(RESULTS_DIR)/5_2_eco_retry.txt
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Read sign-off's wires before the constraints
# The port budgets take their reference register from the clock arrivals when the SDC is read (at_mean_arrival).
# With the SDC read ahead of the wires, they chose a register 13 ps later than sign-off's, and setup read
# +0.7 ps where sign-off read +13.8 ps.
source $::env(ASCELLA_FLOW)/eco_parasitics.tcl
source $::env(ASCELLA_FLOW)/eco_margins.tcl

# Read the functional constraints with the tree built
set ::clock_tree_built 1
source $::env(ASCELLA_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Note slack and slew before the ECO
proc eco_figures {when} {
    foreach corner {slow fast} {
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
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

# Delay the scan inputs that the shift sessions found short
set pin_names {}
foreach corner {slow fast} {
    set file [open $::env(RESULTS_DIR)/5_2_eco_shift_ends_$corner.txt]
    foreach pin_name [split [string trim [read $file]] \n] {
        if {$pin_name ne "" && $pin_name ni $pin_names} {
            lappend pin_names $pin_name
        }
    }
    close $file
}
foreach pin_name $pin_names {
    set pin [get_pins [string map {[ \[ ] \]} $pin_name]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_shift_hold
    puts "eco: delayed $pin_name"
}

# Take out the core_clk pads that flow/eco_clock.tcl listed in front of late branches
# The pad's load goes onto the pad's input net, where the pad stood, and that net is routed again.
set unpadded {}
set file [open $::env(RESULTS_DIR)/5_2_eco_clock_unpads.txt]
foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} {
        continue
    }
    set pad [$block findInst $name]
    if {$pad eq "NULL" || ![string match clkbuf_core_pad_* $name]} {
        utl::error FLW 935 "eco: no core_clk pad $name to take out"
    }
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    foreach iterm $loads {
        $iterm connect $input
    }
    lappend unpadded $input
    puts "eco: took out $name"
}
close $file

# Delay the early core_clk leaves and RAM clock pins that flow/eco_clock.tcl listed, with pads in front of each
set file [open $::env(RESULTS_DIR)/5_2_eco_clock_pads.txt]
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line pin_name count
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins $pin_name] -buffer_name clkbuf_core_eco_pad
    }
    puts "eco: $count pads in front of $pin_name"
}
close $file

# Repair slew, then setup and hold on sign-off's wires, with the margins of flow/eco_margins.tcl
repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin -verbose
repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::eco_hold_margin -verbose
eco_figures after

# Legalize the new and resized cells around the locked rest
set changed_cells {}
set removed_cells {}
dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed_cells $name
    }
}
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
foreach name $removed_cells {
    puts $changes "$name [dict get $before $name] removed"
}
close $changes
puts "eco: [llength $changed_cells] cells added or resized, [llength $removed_cells] taken out"

# Keep the routed wires when every change is a threshold-voltage swap
# The flavors of one cell share their layout apart from the implant, so a swap needs no new routing.
proc base_name {master} {
    return [regsub {_ASAP7_75t_(SL|L|R)$} $master {}]
}
set rerouted {}
foreach inst $changed_cells {
    set name [$inst getName]
    if {![dict exists $before $name] || [base_name [dict get $before $name]] ne [base_name [[$inst getMaster] getName]]} {
        lappend rerouted $inst
    }
}
puts "eco: [llength $rerouted] cells and [llength $unpadded] nets of removed pads need new wires"

# Drop the wires of every net on a changed cell
foreach inst $rerouted {
    foreach iterm [$inst getITerms] {
        drop_wire [$iterm getNet]
    }
}
foreach net $unpadded {
    drop_wire $net
}

# Hand swaps alone to a session of their own, which makes them on the router's database
# Any repair here leaves the detailed wires of the nets that it touched open, swaps included, and a swap needs none.
set swaps_file $::env(RESULTS_DIR)/5_2_eco_swaps.txt
if {[llength $rerouted] == 0 && [llength $unpadded] == 0} {
    set swaps [open $swaps_file w]
    foreach inst $changed_cells {
        puts $swaps "[$inst getName] [[$inst getMaster] getName]"
    }
    close $swaps
} else {
    file delete $swaps_file
    global_route -end_incremental
    route_eco 5_2_eco
}
