# Macro placement in columns

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set core_width [expr {$core_right - $core_left}]

# Keep-outs around each macro
set pin_halo 2.0
set side_halo 1.0

# Put the pins on M4 tracks and the left edges on the site grid
set track_pitch 0.048
set site_width 0.054

# Collect macros by master, each group in name order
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
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {[llength $receive_banks] != 4 || [llength $replay_buffers] != 2 || [llength $header_store] != 1 || [llength $tag_rams] != 2 || $macro_count != 9} {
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

# Stand a macro upright with its pins on the given side, and lock it at (x, y).
# The kit's pins are M4 squares on one long edge, reached only along M4 from outside, so the macros are never turned a quarter.
proc stand {inst facing x y} {
    upvar #0 ::macro_units units ::macro_track_pitch pitch ::macro_site_width site
    foreach orient {R0 MY} {
        $inst setOrient $orient
        if {[pin_side $inst] eq $facing} {
            break
        }
    }
    if {[pin_side $inst] ne $facing} {
        utl::error FLW 904 "no upright orientation puts the pins of [$inst getName] on its $facing side"
    }
    set x [expr {round($x / $site) * $site}]
    set y [expr {round($y / $pitch) * $pitch}]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus LOCKED
}
set ::macro_units $units
set ::macro_track_pitch $track_pitch
set ::macro_site_width $site_width

proc width_of {inst} {
    set box [$inst getBBox]
    return [expr {double([$box xMax] - [$box xMin]) / $::macro_units}]
}
proc height_of {inst} {
    set box [$inst getBBox]
    return [expr {double([$box yMax] - [$box yMin]) / $::macro_units}]
}

# Spread columns over a span of the core with equal channels between them.
# Each column is a list of macros stacked from south to north.
proc place_columns {columns facing span_left span_right} {
    upvar core_bottom bottom core_top top
    set used 0.0
    foreach column $columns {
        set used [expr {$used + [width_of [lindex $column 0]]}]
    }
    set channel [expr {($span_right - $span_left - $used) / ([llength $columns] - 1)}]
    if {$channel < 8.0} {
        utl::error FLW 905 "macro columns leave [format %.1f $channel] um channels between [format %.1f $span_left] and [format %.1f $span_right] um"
    }
    set x $span_left
    foreach column $columns {
        set stack 0.0
        foreach inst $column {
            set stack [expr {$stack + [height_of $inst]}]
        }
        set gap [expr {($top - $bottom - $stack) / ([llength $column] + 1)}]
        set y [expr {$bottom + $gap}]
        foreach inst $column {
            stand $inst $facing $x $y
            set y [expr {$y + [height_of $inst] + $gap}]
        }
        set x [expr {$x + [width_of [lindex $column 0]] + $channel}]
    }
}

# Place the transmit-side macros on the request half, pins east toward the middle
# The header store sits farthest west, beside the AHB end, because only reissues read it.
set transmit_columns [list $header_store [lindex $replay_buffers 0] [lindex $replay_buffers 1] $tag_rams]
place_columns $transmit_columns east [expr {$core_left + 0.10 * $core_width}] [expr {$core_left + 0.38 * $core_width}]

# Place the receive banks on the response half, pins west toward the middle
set receive_columns {}
foreach inst $receive_banks {
    lappend receive_columns [list $inst]
}
place_columns $receive_columns west [expr {$core_left + 0.60 * $core_width}] [expr {$core_left + 0.90 * $core_width}]

# Keep cells off the pin side of every macro and off its other edges
foreach inst [concat $header_store $replay_buffers $tag_rams $receive_banks] {
    set box [$inst getBBox]
    set side [pin_side $inst]
    set deep [expr {round($pin_halo * $units)}]
    set edge [expr {round($side_halo * $units)}]
    set x_min [expr {[$box xMin] - ($side eq "west" ? $deep : $edge)}]
    set x_max [expr {[$box xMax] + ($side eq "east" ? $deep : $edge)}]
    set y_min [expr {max([$box yMin] - $edge, [$core yMin])}]
    set y_max [expr {min([$box yMax] + $edge, [$core yMax])}]
    odb::dbBlockage_create $block $x_min $y_min $x_max $y_max
    puts "macro [$inst getName]: [$inst getOrient] at ([format %.3f [expr {double([$box xMin]) / $units}]], [format %.3f [expr {double([$box yMin]) / $units}]]), pins $side"
}
