# Abstract and netlist views

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(VIEWS_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set places [expr {int(ceil(log10($units)))}]

proc microns {value} {
    global units places
    set text [format "%.*f" $places [expr {double($value) / $units}]]
    return [regsub {\.?0+$} $text ""]
}

proc rectangle {box} {
    return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# Sort the routing layers by use
# A layer that carries signal wires or cell shapes is obstructed over the whole die. A layer that carries only
# supply straps is obstructed strap by strap, so that the chip can route in the gaps and reach the pins there.
set signal_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            dict set signal_layers [[$decoder getLayer] getName] 1
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
    foreach obstruction [$master getObstructions] {
        dict set signal_layers [[$obstruction getTechLayer] getName] 1
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    dict set signal_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
}

# Collect the pin shapes, then the strap shapes that are no pin
set pin_shapes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_shapes [[$box getTechLayer] getName] [rectangle $box]
        }
    }
}
set strap_shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set shape [rectangle $box]
            if {[dict exists $signal_layers $layer] || ([dict exists $pin_shapes $layer] && $shape in [dict get $pin_shapes $layer])} {
                continue
            }
            dict set strap_shapes $layer $shape 1
        }
    }
}

# Write the abstract
# Symmetry Y allows R0 and MY only, which keep the PHY pins on the south edge.
set lef_path $::env(VIEWS_DIR)/ascella_ll.lef
puts "views: writing $lef_path"
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $lef "MACRO ascella_ll"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN ascella_ll 0 0 ;"
puts $lef "  ORIGIN [microns [expr {-[$die xMin]}]] [microns [expr {-[$die yMin]}]] ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef "  SYMMETRY Y ;"

set uses {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND ANALOG ANALOG RESET SIGNAL SCAN SIGNAL TIEOFF SIGNAL}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set use [dict get $uses [$bterm getSigType]]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $lef "    PORT"
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        [rectangle $box] ;"
            puts $lef "    END"
        }
    }
    puts $lef "  END $name"
}

puts $lef "  OBS"
foreach layer [[[ord::get_db] getTech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[dict exists $signal_layers $name]} {
        puts $lef "    LAYER $name ;"
        puts $lef "      [rectangle $die] ;"
    } elseif {[dict exists $strap_shapes $name]} {
        puts $lef "    LAYER $name ;"
        foreach shape [dict keys [dict get $strap_shapes $name]] {
            puts $lef "      $shape ;"
        }
    }
}
puts $lef "  END"
puts $lef "END ascella_ll\n\nEND LIBRARY"
close $lef
set routing [lmap layer [[[ord::get_db] getTech] getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
puts "views: obstructed over the die: [lmap layer $routing {expr {[dict exists $signal_layers $layer] ? $layer : [continue]}}]"
puts "views: obstructed by strap: [lsort -dictionary [dict keys $strap_shapes]]"

# Write the netlist without fill, taps and other physical-only cells
puts "views: writing $::env(VIEWS_DIR)/ascella_ll.v"
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_DIR)/ascella_ll.v
