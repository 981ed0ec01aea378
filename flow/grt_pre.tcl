# Global-route settings

# Route the clock nets on M6 and M7 only. With M4 and M5 open to them, the rip-up passes that clear signal overflow
# can move a core_clk net into a detour on M4 and M5, which makes its branch of the tree late, and the balance then
# pads every other branch up to it (runs/clean-20.rst). The block keeps the range for the later sessions.
set_routing_layers -clock M6-M7

# Keep 10% of M6 in reserve instead of the platform's 25%. The macros block M1 to M4, so over each macro column M6 is
# the only horizontal layer, and every net that crosses a column takes it there: about 1,040 nets cross the receive
# bank u_bank_vc0_odd, and at 25% they need more M6 than the column offers (runs/clean-23.rst). Over a macro, M6
# carries straight through-routes only, with no pins to reach and no cells below, so it needs less reserve than
# among the cells. The database keeps the setting, so the later incremental routes use it too.
set_global_routing_layer_adjustment M6 0.10
