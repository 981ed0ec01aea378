# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, sparse straps on M5 to M7, and M8 and M9 straps whose M9 straps are the block supply pins.
# M8 and M9 carry no signals, so their straps pair up every 10 um. At 20 um the register files, 7.5 mW each, dropped 1.9%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 0.34 by 0.08 um, since pdngen's default arrays put them 34 nm apart and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts at 114 nm, since the default arrays break the kit's V8 rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Upright, the macros' M4 supply stripes run east to west on a 0.768 um pitch. Cross them with M5 straps and join those to M6.
# The straps start 1 um inside the macro, so they stay clear of the M4 pins on either long edge.
set ram_masters {fakeram_256x128}
set register_file_masters {fakeregfile_128x64}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni [concat $ram_masters $register_file_masters]} {
        utl::error FLW 906 "macro [$inst getName] of $master has no macro grid"
    }
}
define_pdn_grid -name rams -macro -cells $ram_masters -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# Strap the register files four times as densely, because each draws about as much as a RAM on a fifth of the area.
define_pdn_grid -name register_files -macro -cells $register_file_masters -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.24 -pitch 0.72 -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
