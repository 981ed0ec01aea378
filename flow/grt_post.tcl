# After global routing: balance the core_clk tree

# Timing is repaired on the balanced tree in sessions of their own (flow/grt_repair.tcl, flow/grt_shift_hold.tcl):
# in this session repair_timing stopped on EST-0104 (inconsistent parasitics state) after the pads were added.
source $::env(ASCELLA_FLOW)/core_clock_balance.tcl
core_clock_balance

# Legalize the pads, which stand on the buffers that they drive, and route the nets that moved
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
