# Clock root net without wires

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Remove the routed wire of the core_clk root net, so that extraction finds no wire on it
set net [$block findNet clknet_clkbuf_core_root]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "clknet_clkbuf_core_root has no routed wire in $::env(CASE_ODB)"
}
odb::dbWire_destroy [$net getWire]
write_db $::env(CASE_OUT)
