# Pin placement by interface

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

# Vertical pins on M5 (north and south), horizontal pins on M4 (west and east)
set track_offset 0.012
set track_pitch 0.048

proc ports {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

proc on_track {value} {
    upvar #0 ::pin_track_offset offset ::pin_track_pitch pitch
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
set ::pin_track_offset $track_offset
set ::pin_track_pitch $track_pitch

# Spread names evenly from start to end along one edge.
proc spread {names edge start end} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($end - $start) / $count}]
    set position [expr {$start + $step / 2.0}]
    foreach name $names {
        set along [on_track $position]
        switch $edge {
            south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.240} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $along $::pin_die_height] -pin_size {0.024 0.240} -force_to_die_boundary }
            west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.240 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $::pin_die_width $along] -pin_size {0.240 0.024} -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}
set ::pin_die_width $die_width
set ::pin_die_height $die_height

# Place PHY lanes on the south edge
# Lane 0 is at the west end. Each lane keeps its transmit word west of its receive word, with rx_clk and rx_locked in the middle of the receive word.
set lane_width [expr {$die_width / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
    set receive [ports "rx_data$lane\\\[*"]
    set half [expr {[llength $receive] / 2}]
    set names [concat [ports "tx_data$lane\\\[*"] \
        [lrange $receive 0 [expr {$half - 1}]] \
        [list "rx_clk\[$lane\]" "rx_locked\[$lane\]"] \
        [lrange $receive $half end]]
    set start [expr {$lane * $lane_width + 0.1 * $lane_width}]
    spread $names south $start [expr {$start + 0.8 * $lane_width}]
}

# Place the transaction layer on the north edge
# Requests take the west half and responses the east half, with core_clk and core_rst_n between them.
set middle [expr {$die_width / 2.0}]
set request [concat [ports req_valid] [ports req_ready] [ports "req_sideband*"] [ports "req_data*"]]
set response [concat [ports rsp_valid] [ports rsp_ready] [ports "rsp_sideband*"] [ports "rsp_data*"]]
spread $request north [expr {0.05 * $die_width}] [expr {$middle - 3.0}]
spread {core_clk core_rst_n} north [expr {$middle - 2.0}] [expr {$middle + 2.0}]
spread $response north [expr {$middle + 3.0}] [expr {0.95 * $die_width}]

# Place AHB-Lite on the west edge, hclk in the middle
set ahb_inputs [concat [ports hresetn] [ports hsel] [ports "haddr*"] [ports "htrans*"] [ports hwrite] [ports "hsize*"] [ports "hwdata*"] [ports hready]]
set ahb_outputs [concat [ports hreadyout] [ports hresp] [ports "hrdata*"]]
set ahb [concat [lrange $ahb_inputs 0 50] hclk [lrange $ahb_inputs 51 end] $ahb_outputs]
spread $ahb west [expr {0.05 * $die_height}] [expr {0.95 * $die_height}]

# Place test ports on the east edge
set test [concat [ports scan_clk] [ports scan_en] [ports test_mode] [ports "scan_in*"] [ports "scan_out*"]]
spread $test east [expr {0.1 * $die_height}] [expr {0.9 * $die_height}]

# Check that every port has a place
foreach term [$block getBTerms] {
    if {[llength [$term getBPins]] == 0} {
        utl::error FLW 902 "port [$term getName] has no place on the outline"
    }
}
