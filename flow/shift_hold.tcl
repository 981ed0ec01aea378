# Hold repair in scan shift

# Run in a session of its own, because the port budgets of one mode cannot be replaced by another's in the same session.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

# Repair the shift paths
# The functional constraints hold scan_en low, so QN to SI and scan_in to the first SI get hold repair only here.
set ::clock_tree_built 1
source [file dirname $::env(ASCELLA_FLOW)]/constraints/shift.sdc
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_2_cts_shift.odb
