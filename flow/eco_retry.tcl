# ECO routing in a new session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ASCELLA_FLOW)/eco_route.tcl
load_design 5_2_eco_retry.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Drop the wires of the nets that the last session named
set file [open $::env(RESULTS_DIR)/5_2_eco_retry.txt]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 936 "eco retry: no net $name"
    }
    drop_wire $net
}
puts "eco retry: dropped the wires of [llength $names] nets"

route_eco $::env(ECO_RETRY_LOG)
