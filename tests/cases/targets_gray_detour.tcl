# Gray pointer bit moved away

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Move bit 0 of lane 3's read pointer to the west end of the die, away from its synchronizer in the east
set moved 0
foreach inst [$block getInsts] {
    # The database keeps the escaped bracket of the netlist name.
    if {[string first {u_lane_rx3.u_elastic_buffer.read_gray\[0\]} [$inst getName]] == 0} {
        $inst setLocation [[$block getDieArea] xMin] [[$block getDieArea] yMin]
        incr moved
    }
}
if {$moved != 1} {
    error "found $moved launch flops for lane 3 read Gray bit 0"
}
write_db $::env(CASE_OUT)
