# core_clk tree

# The tree has six buffer levels below the clock mux: a root at the middle of the spine, three binary spine levels
# along the block to eight sector taps, and in each sector a middle level and leaves from recursive bisection of the
# registers. The spine levels are placed symmetrically, so each tap sees the same wire from the root. The lane and
# bus clocks are left to the tree builder, which gets only their nets.

set block [ord::get_db_block]
set core_tree_leaf_size 24
# A leaf's registers span at most this half-perimeter (um). Without it, clean-8 clustered two register groups 25 um
# apart on one leaf (clkbuf_core_leaf_122), and its far clock pins saw 91 to 97 ps of slew at TT against 60.
set core_tree_leaf_span 20
set core_tree_middle_size 8
set core_tree_sectors 8
# Build the tree in SLVT, because six LVT levels across the 420 um block give about 365 ps of insertion against 350.
set ::core_tree_flavor SL

# Find the clock net with the most register clock pins
set root_net ""
set root_sinks {}
foreach net [$block getNets] {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] > [llength $root_sinks]} {
        set root_net $net
        set root_sinks $sinks
    }
}
puts "core clock tree: [$root_net getName] has [llength $root_sinks] register clock pins"

# Move the clock mux that drives the net to the tree's flavor
set root_driver [[$root_net getFirstOutput] getInst]
set mux_master [regsub {_ASAP7_75t_[A-Z]+$} [[$root_driver getMaster] getName] _ASAP7_75t_$::core_tree_flavor]
$root_driver swapMaster [[ord::get_db] findMaster $mux_master]
puts "core clock tree: [$root_driver getName] is $mux_master"

# Split points {x y item} into groups of at most limit points, by cuts across the longer side
# Each cut divides the group count in two and the points in proportion, so the groups come out nearly equal.
proc bisect {points limit {groups 0}} {
    if {$groups == 0} {
        set groups [expr {([llength $points] + $limit - 1) / $limit}]
    }
    if {$groups <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $index $points]
    set first_groups [expr {$groups / 2}]
    set cut [expr {int(round([llength $sorted] * $first_groups / double($groups)))}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit $first_groups] \
                   [bisect [lrange $sorted $cut end] $limit [expr {$groups - $first_groups}]]]
}

# Halve each cluster whose registers span more than span (half-perimeter, database units) until none does
proc split_wide {clusters span} {
    set result {}
    foreach cluster $clusters {
        set xs [lmap point $cluster {lindex $point 0}]
        set ys [lmap point $cluster {lindex $point 1}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$extent > $span && [llength $cluster] > 1} {
            set result [concat $result [split_wide [bisect $cluster [llength $cluster] 2] $span]]
        } else {
            lappend result $cluster
        }
    }
    return $result
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Place a buffer at x y driven by input_net and return its output net
proc add_clock_buffer {name size x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$::core_tree_flavor]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {max(0, $x - [$master getWidth] / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    incr ::core_tree_buffers
    return $net
}

# Locate the sinks
set positions {}
foreach iterm $root_sinks {
    set box [[$iterm getInst] getBBox]
    lappend positions [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set xs [lmap point $positions {lindex $point 0}]
set ys [lmap point $positions {lindex $point 1}]
set left [tcl::mathfunc::min {*}$xs]
set right [tcl::mathfunc::max {*}$xs]
set spine_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set sector_width [expr {($right - $left) / double($core_tree_sectors)}]

# Take the sinks off the root net
foreach iterm $root_sinks {
    $iterm disconnect
}

# Build the spine from the root to the sector taps
set ::core_tree_buffers 0
set center [expr {int(($left + $right) / 2)}]
set level_nets [list [add_clock_buffer clkbuf_core_root BUFx16f $center $spine_y $root_net]]
set level_x [list $center]
set span [expr {($right - $left) / 2.0}]
for {set level 1} {$level <= 3} {incr level} {
    set span [expr {$span / 2.0}]
    set next_nets {}
    set next_x {}
    foreach net $level_nets x $level_x {
        foreach side {-1 1} {
            set child_x [expr {int($x + $side * $span)}]
            set name clkbuf_core_spine${level}_[llength $next_nets]
            lappend next_nets [add_clock_buffer $name BUFx12f $child_x $spine_y $net]
            lappend next_x $child_x
        }
    }
    set level_nets $next_nets
    set level_x $next_x
}

# Cluster each sector into leaves and the leaves into middle buffers
set sector_points [lrepeat $core_tree_sectors {}]
foreach point $positions {
    set sector [expr {min($core_tree_sectors - 1, int(([lindex $point 0] - $left) / $sector_width))}]
    lset sector_points $sector [concat [lindex $sector_points $sector] [list $point]]
}
set leaves 0
set middles 0
for {set sector 0} {$sector < $core_tree_sectors} {incr sector} {
    set points [lindex $sector_points $sector]
    if {[llength $points] == 0} {
        continue
    }
    set tap_net [lindex $level_nets $sector]
    set clusters [split_wide [bisect $points $core_tree_leaf_size] \
                      [expr {int($core_tree_leaf_span * [$block getDbUnitsPerMicron])}]]
    set leaf_points {}
    foreach cluster $clusters {
        lappend leaf_points [concat [centroid $cluster] [list $cluster]]
    }
    foreach group [bisect $leaf_points $core_tree_middle_size] {
        lassign [centroid $group] x y
        set middle_net [add_clock_buffer clkbuf_core_middle_$middles BUFx12f $x $y $tap_net]
        incr middles
        foreach leaf $group {
            lassign $leaf x y cluster
            set leaf_net [add_clock_buffer clkbuf_core_leaf_$leaves BUFx12f $x $y $middle_net]
            incr leaves
            foreach point $cluster {
                [lindex $point 2] connect $leaf_net
            }
        }
    }
    puts "core clock tree: sector $sector has [llength $points] sinks in [llength $clusters] leaves"
}
puts "core clock tree: $::core_tree_buffers buffers, $middles middle, $leaves leaves"
global_connect

# Leave the other clocks to the tree builder
set other_nets {}
foreach net [$block getNets] {
    if {$net eq $root_net || [string match clknet_* [$net getName]]} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr registers
        }
    }
    if {$registers > 1} {
        lappend other_nets [$net getName]
    }
}
puts "core clock tree: the tree builder gets [join $other_nets {, }]"
# Keep the builder from adding dummy loads, because it picks inverters that have a Liberty model but no LEF cell (CTS-0118).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -buf_list $::env(CTS_BUF_LIST) \
                         -clk_nets $other_nets]
