# Macro moved onto its neighbour

set block [ord::get_db_block]
set moved [$block findInst u_replay_buffer0.u_sram.u_macro]
set fixed [$block findInst u_replay_buffer1.u_sram.u_macro]
set target [$fixed getBBox]
$moved setLocation [expr {[$target xMin] - 1000}] [$target yMin]
