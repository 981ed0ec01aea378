# Probe of runs/clean-15.rst: slew and repair_design on the global-route stage's final database
# Run through ORFS as the flow's own sessions are, with PROBE_ODB naming the database:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow ASCELLA_OUTLINE=$PWD/build/flow/outline.mk \
#       NUM_CORES=4 run RUN_SCRIPT=$PWD/runs/probes/grt_slew.tcl PROBE_ODB=$PWD/build/flow/results/asap7/ascella_ll/base/5_1_grt.odb \
#       RUN_LOG_NAME_STEM=probe_grt_slew "DONT_USE_CELLS=..." (as flow.mk passes it)
# It changes no database.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(PROBE_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(ASCELLA_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

foreach pin {clone16033/A clone16026/A place11574/A} {
  set p [get_pins -quiet $pin]
  if {$p == ""} {
    puts "probe: $pin missing"
    continue
  }
  foreach prop {slew_max_rise slew_max_fall} {
    puts "probe: $pin $prop [get_property $p $prop] (limit 320, with the 20% margin 256)"
  }
  set net [get_nets -of_objects $p]
  puts "probe: net [get_full_name $net] driver [get_full_name [get_pins -of_objects $net -filter direction==output]]\
    loads [llength [get_pins -of_objects $net -filter direction==input]]"
}
report_check_types -max_slew -max_capacitance -violators

proc probe_report {tag} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "probe $tag: slew violators [sta::max_slew_violation_count] capacitance violators [sta::max_capacitance_violation_count]"
}
probe_report before
repair_design_helper
estimate_parasitics -global_routing
probe_report after
