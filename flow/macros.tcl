# Macro placement in two rows

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# Heights of the lane band below row B and of the halos
set lane_band 13.0
set pin_halo 2.0
set side_halo 1.0

# Put the turned macros' signal pins on M5 tracks, because V4 from M5 is the only way into them.
set track_offset 0.012
set track_pitch 0.048

# Collect macros by master, each row in name order
proc macros_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set receive_banks [macros_of fakeram_256x128 *u_rx_buffer*]
set replay_buffers [macros_of fakeram_256x128 *u_replay_buffer*]
set header_store [macros_of fakeram_256x128 *u_tag_table*]
set tag_rams [macros_of fakeregfile_128x64 *]
set expected [expr {[llength $receive_banks] + [llength $replay_buffers] + [llength $header_store] + [llength $tag_rams]}]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {[llength $receive_banks] != 4 || [llength $replay_buffers] != 2 || [llength $header_store] != 1 || [llength $tag_rams] != 2 || $expected != $macro_count} {
    utl::error FLW 903 "expected 4 receive banks, 2 replay buffers, 1 header store and 2 tag RAMs among $macro_count macros"
}

# Return the side of the inst's bounding box nearest its signal pins.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sums {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        dict incr sums west [expr {$x - [$box xMin]}]
        dict incr sums east [expr {[$box xMax] - $x}]
        dict incr sums south [expr {$y - [$box yMin]}]
        dict incr sums north [expr {[$box yMax] - $y}]
    }
    set best ""
    dict for {side sum} $sums {
        if {$best eq "" || $sum < [dict get $sums $best]} {
            set best $side
        }
    }
    return $best
}

# Turn a macro a quarter so that its pins face the given side.
proc turn {inst facing} {
    foreach orient {R90 R270 MXR90 MYR90} {
        $inst setOrient $orient
        if {[pin_side $inst] eq $facing} {
            return
        }
    }
    utl::error FLW 904 "no quarter turn puts the pins of [$inst getName] on its $facing side"
}

proc place {inst x y} {
    upvar #0 ::macro_units units ::macro_track_offset offset ::macro_track_pitch pitch
    set pin_offset 0.0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin [$iterm getBBox]
            set pin_offset [expr {double(([$pin xMin] + [$pin xMax]) / 2 - [[$inst getBBox] xMin]) / $units}]
            break
        }
    }
    set x [expr {$offset - $pin_offset + round(($x - $offset + $pin_offset) / $pitch) * $pitch}]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus LOCKED
}
set ::macro_units $units
set ::macro_track_offset $track_offset
set ::macro_track_pitch $track_pitch

proc width_of {inst} {
    set box [$inst getBBox]
    return [expr {double([$box xMax] - [$box xMin]) / $::macro_units}]
}
proc height_of {inst} {
    set box [$inst getBBox]
    return [expr {double([$box yMax] - [$box yMin]) / $::macro_units}]
}

# Spread a row across the core with equal gaps, the ends included.
proc place_row {insts y_of} {
    upvar core_left left core_right right
    set used 0.0
    foreach inst $insts {
        set used [expr {$used + [width_of $inst]}]
    }
    set gap [expr {($right - $left - $used) / ([llength $insts] + 1)}]
    if {$gap < 3.0} {
        utl::error FLW 905 "macro row needs [format %.1f $used] um of a [format %.1f [expr {$right - $left}]] um core"
    }
    set x [expr {$left + $gap}]
    foreach inst $insts {
        place $inst $x [apply $y_of $inst]
        set x [expr {$x + [width_of $inst] + $gap}]
    }
}

# Place row A, receive banks flush with the north edge, pins facing south
foreach inst $receive_banks {
    turn $inst south
}
place_row $receive_banks [list {inst} "expr {$core_top - \[height_of \$inst\]}"]

# Place row B, replay buffers in the middle, header store west and tag RAMs east, pins facing north
set row_b [concat $header_store $replay_buffers $tag_rams]
foreach inst $row_b {
    turn $inst north
}
set row_b_bottom [expr {$core_bottom + $lane_band}]
place_row $row_b [list {inst} "expr {$row_b_bottom}"]

# Keep cells off the pin side of every macro and off its ends
foreach inst [concat $receive_banks $row_b] {
    set box [$inst getBBox]
    set side [pin_side $inst]
    set deep [expr {round($pin_halo * $units)}]
    set edge [expr {round($side_halo * $units)}]
    set x_min [expr {[$box xMin] - $edge}]
    set x_max [expr {[$box xMax] + $edge}]
    set y_min [expr {[$box yMin] - ($side eq "south" ? $deep : $edge)}]
    set y_max [expr {min([$box yMax] + ($side eq "north" ? $deep : $edge), [$core yMax])}]
    set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
    puts "macro [$inst getName]: [$inst getOrient] at ([format %.3f [expr {double([$box xMin]) / $units}]], [format %.3f [expr {double([$box yMin]) / $units}]]), pins $side"
}
