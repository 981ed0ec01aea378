# Sign-off parasitics for the ECO

# Read the wires that sign-off extracted from the routed database, at its slow and fast corners.
# The ECO then sees sign-off's own slack and slew, because the flow's extraction leaves out the via resistance.
foreach corner $::env(CORNERS) {
    set spef $::env(ECO_PARASITICS)/[dict get {slow SS.spef fast FF.spef} $corner]
    if {![file exists $spef]} {
        utl::error FLW 930 "no sign-off parasitics at $spef"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}
