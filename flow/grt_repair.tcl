# Functional timing repair on the balanced core_clk tree

# The pads of flow/core_clock_balance.tcl move the early registers' clocks, so setup and hold are repaired again on
# the global-route parasitics, as the global-route stage did before the balance, slew and capacitance are mended
# after them, and the new nets are routed incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
source $::env(ASCELLA_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_timing_helper
# Setup repair clones gates onto nets that the stage's repair_design had already mended, and nothing mends them again:
# on clean-15 the net of place11579 reached 36 loads and 356 ps of slew at SS on these parasitics (320 ps allowed),
# which the router's database kept at 333 ps and left to the ECO. repair_design on that stage's database mended it
# with two buffers and left setup and hold slack as they were.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
