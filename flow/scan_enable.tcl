# Scan enable buffer tree

# Release the case analysis on scan_en and test_mode for one repair pass, because repair_design skips a constant net and scan_en reaches every scan flop.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
foreach port {scan_en test_mode} {
    puts "scan enable: $port drives [llength [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]] pins before repair"
}
repair_design -verbose
foreach port {scan_en test_mode} {
    puts "scan enable: $port drives [llength [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]] pins after repair"
}

# Restore the mode's case analysis
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
