# Pin band obstructions

# Remove the M5 obstructions that kept the macro straps off the pin edges, so that the router can reach the pins.
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "pdn cleanup: removed $removed M5 obstructions"
