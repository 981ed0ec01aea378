# Functional constraints with one name that matches nothing

source $::env(ASCELLA_FLOW)/../constraints/func.sdc

# Bound a register that the design does not have
set_max_delay 500 -to [get_cells u_no_such_unit.state_reg*]
