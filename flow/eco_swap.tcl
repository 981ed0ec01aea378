# Threshold-voltage swaps on the routed block

# Swap the masters on the router's database itself, so that every wire stays as routed.
set swaps_file $::env(RESULTS_DIR)/5_2_eco_swaps.txt
if {[file exists $swaps_file]} {
    read_db $::env(RESULTS_DIR)/5_2_route_drt.odb
    set block [ord::get_db_block]
    set file [open $swaps_file]
    set lines [split [string trim [read $file]] \n]
    close $file
    set swapped 0
    foreach line $lines {
        if {$line eq ""} {
            continue
        }
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            utl::error FLW 933 "cannot swap $name to $master_name"
        }
        $inst swapMaster $master
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
                utl::error FLW 932 "net [$net getName] of swapped cell $name has no wires"
            }
        }
        puts "eco swap: $name to $master_name"
        incr swapped
    }
    puts "eco swap: $swapped cells swapped with their wires kept"
    write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
    puts "eco swap: none, the ECO routed its changes"
}
