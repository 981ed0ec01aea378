# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, sparse straps on M5 to M7, and M8 and M9 straps whose M9 straps are the block supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 0.34 by 0.08 um, since pdngen's default arrays put them 34 nm apart and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts at 114 nm, since the default arrays break the kit's V8 rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Turned a quarter, the macros' M4 supply stripes run north to south like M5, so no core strap crosses them.
# Put an M5 strap on every stripe and join it to the M6 straps. The first VSS stripe lies 0.048 um inside a macro turned R270 and 0.240 um inside one turned R90.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set band [expr {round(1.0 * $units)}]
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }

    # Keep the straps 1 um off the pin edge, because the turned signal pins can only be reached from M5. flow/pdn_cleanup.tcl removes these obstructions once pdngen has run.
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R90"} {
        odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $band}]
    } else {
        odb::dbObstruction_create $block $m5 [$box xMin] [expr {[$box yMax] - $band}] [$box xMax] [$box yMax]
    }
}

foreach {orient offset} {R90 0.240 R270 0.048} {
    define_pdn_grid -name macros_$orient -macro -cells $macro_masters -orient $orient \
        -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE -grid_over_pg_pins
    add_pdn_stripe -grid macros_$orient -layer M5 -width 0.12 -pitch 0.768 -offset $offset -starts_with GROUND
    add_pdn_connect -grid macros_$orient -layers {M4 M5}
    add_pdn_connect -grid macros_$orient -layers {M5 M6}
}
