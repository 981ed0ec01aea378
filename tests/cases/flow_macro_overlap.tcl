# Macro moved onto its neighbour

set block [ord::get_db_block]
set moved [$block findInst u_replay_buffer0.u_sram.u_macro]
set fixed [$block findInst u_replay_buffer1.u_sram.u_macro]
set target [$fixed getBBox]

# Release the macro to move it, then fix it again so that only the overlap is wrong
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] - 1000}] [$target yMin]
$moved setPlacementStatus LOCKED
puts "fault: [$moved getName] moved onto [$fixed getName]"
