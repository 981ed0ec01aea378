# RAM clocks and timing repair after the tree

set block [ord::get_db_block]

# Return the depth of every buffer of the tree below a net, keyed by instance.
proc tree_depths {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || ![regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        dict set found $inst $depth
        set below [$output getNet]
        if {$below ne "NULL"} {
            set found [dict merge $found [tree_depths $below [expr {$depth + 1}]]]
        }
    }
    return $found
}

# Hang each RAM clock pin on the nearest buffer one level above the leaves
# The RAMs then clock one buffer level before the flops, which covers their 50 ps hold with few buffers.
set hung 0
foreach entry $::ram_clock_pins {
    lassign $entry iterm net_name
    set root [$block findNet $net_name]
    set depths [tree_depths $root 1]
    if {[dict size $depths] == 0} {
        $iterm connect $root
        puts "post cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] back on $net_name, which has no tree"
        continue
    }
    set deepest [tcl::mathfunc::max {*}[dict values $depths]]
    set level [expr {max(1, $deepest - 1)}]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {inst depth} $depths {
        if {$depth != $level} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set net [[$best findITerm Y] getNet]
    $iterm connect $net
    incr hung
    puts "post cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName], level $level of $deepest"
}
puts "post cts: $hung RAM clock pins hung on the register tree"

# Read the constraints again so that port budgets count from the built tree.
set ::clock_tree_built 1
source $::env(ASCELLA_SDC)
source $::env(ASCELLA_FLOW)/scan_enable.tcl
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
