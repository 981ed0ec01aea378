# core_clk tree balance

# The tree of flow/core_clock_tree.tcl gives every register the same number of buffers, but not the same wire: on
# clean-13 the routed register arrivals at SS spread over 71 ps, of which the root net's detours gave 13, the sector
# nets 24 and the middle nets up to 33. This step runs in the global-route stage's session after its repair
# (POST_GLOBAL_ROUTE_TCL, flow/grt_post.tcl) and times the tree on the stage's parasitics: on clean-13 those follow
# the routed arrivals within 3 ps (standard deviation), while a global route run before the clock tree stage's timing
# repair differs from the final one by 8.6 ps, and by up to 63 ps on one leaf. It delays each early branch with pad
# buffers in front of its sector tap, middle or leaf buffer, top down, and routes the new nets incrementally, so that
# the other nets keep their routes.


set ::balance_pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
# Each leaf is brought within the tolerance below the latest leaf at the start, which stays the target. Sector taps
# and middle buffers get only as many pads as keep their latest leaf at or before the target; the leaves then get the
# count that puts them nearest to the middle of the tolerance band. A leaf within half a pad of the band gets none.
set ::balance_tolerance 20.0
# Pad delay (ps) that the tap and middle levels assume, on the high side of the 12 to 15 ps that pads showed on
# clean-13's tree, so that those levels do not overshoot.
set ::balance_upper_pad 15.0
set ::balance_rounds 2
# Delay (ps) that the first pad in front of a RAM clock pin assumes, on the high side, and the RAM rounds
set ::balance_ram_pad 25.0
set ::balance_ram_rounds 4
set ::balance_pads 0

# Return the tree buffers at one level by their name pattern
proc balance_level {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Return the leaf buffers below a tree buffer, through pads and middle buffers
proc balance_leaves {inst} {
    if {[string match clkbuf_core_leaf_* [$inst getName]]} {
        return [list $inst]
    }
    set leaves {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set below [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_core_* [$below getName]]} {
            set leaves [concat $leaves [balance_leaves $below]]
        }
    }
    return $leaves
}

# Return the latest register clock arrival (ps) below each leaf buffer
proc balance_arrivals {} {
    set arrivals {}
    foreach leaf [balance_level clkbuf_core_leaf_*] {
        set latest ""
        foreach pin [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] -filter "direction==input"] {
            set arrival [get_property $pin arrival_max_rise]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        dict set arrivals [$leaf getName] $latest
    }
    return $arrivals
}

# Put count pad buffers in front of a tree buffer's input, at the tree buffer
proc balance_pad {inst count} {
    set block [ord::get_db_block]
    set input [$inst findITerm A]
    set location [$inst getLocation]
    for {set i 0} {$i < $count} {incr i} {
        set name clkbuf_core_pad_$::balance_pads
        incr ::balance_pads
        set pad [odb::dbInst_create $block $::balance_pad_master $name]
        $pad setLocation {*}$location
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_$name]
        $net setSigType CLOCK
        set upstream [$input getNet]
        $input disconnect
        [$pad findITerm A] connect $upstream
        [$pad findITerm Y] connect $net
        $input connect $net
    }
}

# Time the tree on global-route parasitics
proc balance_time {} {
    estimate_parasitics -global_routing
    return [balance_arrivals]
}

proc balance_report {label arrivals} {
    set values [lsort -real [dict values $arrivals]]
    puts [format "core clock balance: %s leaves %d latest %.1f to %.1f ps, spread %.1f ps, %d pads" $label \
              [llength $values] [lindex $values 0] [lindex $values end] \
              [expr {[lindex $values end] - [lindex $values 0]}] $::balance_pads]
}

proc balance_latest {inst arrivals} {
    set latest ""
    foreach leaf [balance_leaves $inst] {
        set arrival [dict get $arrivals [$leaf getName]]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

# Return the core_clk clock pins of the RAMs
proc balance_ram_pins {} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Return the earliest late clock arrival (ps) over the registers
proc balance_flop_low {} {
    set earliest ""
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}

# Put count pad buffers in front of a RAM clock pin, just outside the macro's pin edge
proc balance_ram_pad {pin count} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    set macro [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {3 * [$block getDbUnitsPerMicron]}]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
        set x [expr {[$macro xMin] - $offset}]
    } else {
        set x [expr {[$macro xMax] + $offset}]
    }
    for {set i 0} {$i < $count} {incr i} {
        set name clkbuf_core_pad_$::balance_pads
        incr ::balance_pads
        set pad [odb::dbInst_create $block $::balance_pad_master $name]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_$name]
        $net setSigType CLOCK
        set upstream [$iterm getNet]
        $iterm disconnect
        [$pad findITerm A] connect $upstream
        [$pad findITerm Y] connect $net
        $iterm connect $net
    }
}

# Delay the RAM clock pins that come before the earliest register, one pad a round
# The RAMs hang one buffer level above the leaves, which keeps their input hold short, but the skew target counts
# their pins too. A pad in front of a RAM clock pin drives the pin's large capacitance and also unloads the middle
# net, whose registers then come earlier, so each round adds one pad to every RAM pin that is still before the
# earliest register and times the tree again. A pad that would bring a RAM pin past the latest leaf is not added.
# Late arrivals are compared because this session loads both corners and its early arrivals come from FF.
proc balance_rams {target} {
    set pad_delay $::balance_ram_pad
    set padded_total 0
    for {set round 1} {$round <= $::balance_ram_rounds} {incr round} {
        set earliest [balance_flop_low]
        set padded {}
        global_route -start_incremental
        foreach pin [balance_ram_pins] {
            set late [get_property $pin arrival_max_rise]
            if {$late >= $earliest || $late + $pad_delay > $target} {
                continue
            }
            balance_ram_pad $pin 1
            lappend padded [list $pin $late]
        }
        global_route -end_incremental
        estimate_parasitics -global_routing
        if {[llength $padded] == 0} {
            break
        }
        set added 0.0
        foreach entry $padded {
            lassign $entry pin before
            set added [expr {max($added, [get_property $pin arrival_max_rise] - $before)}]
        }
        set pad_delay $added
        incr padded_total [llength $padded]
        set low ""
        set high ""
        foreach pin [balance_ram_pins] {
            set late [get_property $pin arrival_max_rise]
            if {$low eq "" || $late < $low} {
                set low $late
            }
            if {$high eq "" || $late > $high} {
                set high $late
            }
        }
        puts [format "core clock balance: RAM round %d, %d pads, up to %.1f ps each, RAM pins %.1f to %.1f ps, registers from %.1f ps" \
                  $round [llength $padded] $pad_delay $low $high [balance_flop_low]]
    }
    puts "core clock balance: $padded_total RAM pads"
}

proc core_clock_balance {} {
    if {[llength [balance_level clkbuf_core_leaf_*]] == 0} {
        error "core clock balance: no core_clk leaf buffer (clkbuf_core_leaf_*) in the database"
    }
    set arrivals [balance_time]
    balance_report "before" $arrivals
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    # The leaf pad delay is measured on each round's padded leaves, from 13 ps at the start.
    set leaf_pad 13.0
    for {set round 1} {$round <= $::balance_rounds} {incr round} {
        foreach pattern {clkbuf_core_spine3_* clkbuf_core_middle_* clkbuf_core_leaf_*} {
            set padded {}
            global_route -start_incremental
            foreach inst [balance_level $pattern] {
                set latest [balance_latest $inst $arrivals]
                set gap [expr {$target - $latest}]
                if {$pattern eq "clkbuf_core_leaf_*"} {
                    set count [expr {int(round(($gap - $::balance_tolerance / 2.0) / $leaf_pad))}]
                } else {
                    set count [expr {int(floor($gap / $::balance_upper_pad))}]
                }
                if {$count > 0} {
                    balance_pad $inst $count
                    lappend padded [list $inst $count $latest]
                }
            }
            global_route -end_incremental
            set arrivals [balance_time]
            set added 0.0
            set pads 0
            foreach entry $padded {
                lassign $entry inst count before
                set added [expr {$added + [balance_latest $inst $arrivals] - $before}]
                incr pads $count
            }
            set delay [expr {$pads > 0 ? $added / $pads : 0.0}]
            if {$pattern eq "clkbuf_core_leaf_*" && $pads > 0 && $delay > 0} {
                set leaf_pad $delay
            }
            balance_report [format "round %d %s, %d branches with %d pads, %.1f ps per pad" $round \
                                [string trimright $pattern *] [llength $padded] $pads $delay] $arrivals
        }
    }
    balance_rams $target
    puts [format "core clock balance: target %.1f ps, tolerance %.1f ps" $target $::balance_tolerance]
}
