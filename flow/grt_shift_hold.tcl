# Hold repair in scan shift after global routing

# The core_clk tree balance after global routing moves the register clocks that the clock tree stage's shift hold
# repair saw. This session repairs shift hold again on the global-route parasitics and routes the new nets
# incrementally. It runs in a session of its own, because the port budgets of one mode cannot be replaced by
# another's in the same session.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
source [file dirname $::env(ASCELLA_FLOW)]/constraints/shift.sdc
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/5_1_grt_shift.odb
