# Abstract and netlist views

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(VIEWS_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

# Write the abstract
# Bloat every occupied layer into one obstruction, so that the chip router keeps off the block's own wiring.
puts "views: writing $views/ascella_ll.lef"
write_abstract_lef -bloat_occupied_layers $views/ascella_ll.lef

# Write the netlist without fill, taps and other physical-only cells
puts "views: writing $views/ascella_ll.v"
write_verilog -remove_cells [find_physical_only_masters] $views/ascella_ll.v

# Record the die and block terminals for the view check
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set record [open $::env(VIEWS_DATABASE) w]
puts $record [format "die %.4f %.4f %.4f %.4f" \
    [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
foreach bterm [$block getBTerms] {
    puts $record "pin [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
}
close $record
puts "views: [llength [$block getBTerms]] block terminals recorded in $::env(VIEWS_DATABASE)"
