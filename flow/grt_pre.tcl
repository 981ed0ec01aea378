# Global-route settings

# Route the clock nets on M6 and M7 only. With M4 and M5 open to them, the rip-up passes that clear signal overflow
# moved the root net of core_clk into a 60 um detour on M4 and M5 (clean-20), which made half of the tree 26 ps late
# and the balance padded the other half up to an insertion of 402 ps. Routed alone on M6 and M7 the clock nets met no
# overflow, and the tree read 265 to 342 ps before the balance. The block keeps the range for the later sessions.
set_routing_layers -clock M6-M7

# Keep 10% of M6 in reserve instead of the platform's 25%. The macros block M1 to M4, so over each macro column M6 is
# the only horizontal layer, and the nets that cross a column must take it there. Over u_bank_vc0_odd 1,044 nets cross
# (clean-23's clock-tree database); at 25% M6 offers 6 tracks a global-route cell there, the column's guides used about
# 80% of them in every 6 um band, and global routing ended with overflow over the column's east edge (GRT-0116). Over
# a macro M6 carries straight through-routes only, with no pins to reach and no cells below, so the router needs less
# reserve there than among the cells. The setting is kept in the database, so the later incremental routes use it too.
set_global_routing_layer_adjustment M6 0.10
