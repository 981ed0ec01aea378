# Block outline from the synthesized netlist
# Run through ORFS (make run RUN_SCRIPT=flow/outline.tcl) with OUTLINE naming the file to write.

set utilization 0.53
set aspect 4.5
set row_height 0.270
set site_width 0.054
set margin_y 1.080
set tap_width 0.108
set tap_distance 20.0

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Sum cell and macro area
# Count each plain flop at the size of its scan twin, since the floorplan swaps them, and leave out ABC's buffers, which it removes.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[string match BUF* $name]} {
        continue
    }
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive flavor]} {
        set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavor"]
        if {$twin ne "NULL"} {
            set area [expr {double([$twin getWidth]) * [$twin getHeight] / $units / $units}]
            incr flops
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# Size the core
# Taps add about two per row for each tap distance of width, plus the row ends.
proc core_height {total} {
    upvar aspect aspect margin_y margin_y
    # Solve (aspect * (h + 2 * margin_y) - 2 * margin_x) * h = total with margin_x close to margin_y.
    set a $aspect
    set b [expr {2.0 * $aspect * $margin_y - 2.0 * $margin_y}]
    return [expr {(-$b + sqrt($b * $b + 4.0 * $a * $total)) / (2.0 * $a)}]
}
set total [expr {($cell_area + $macro_area) / $utilization}]
set height [core_height $total]
set rows [expr {round($height / $row_height)}]
set taps_per_row [expr {2.0 * $aspect * $height / $tap_distance / 2.0 + 6}]
set tap_area [expr {$rows * $taps_per_row * $tap_width * $row_height}]
set total [expr {($cell_area + $macro_area + $tap_area) / $utilization}]

# Snap the core to rows and sites
set rows [expr {round([core_height $total] / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$aspect * $die_height}]
set sites [expr {int(($total / $core_height) / $site_width + 0.5)}]
set core_width [expr {$sites * $site_width}]
set margin_x [expr {floor(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
if {$margin_x < 0.5} {
    utl::error FLW 901 "core of $core_width um leaves no margin in a die of $die_width um"
}

# Snap to the database grid
proc snap {value} {
    upvar units units
    return [format %.4f [expr {round($value * $units) / double($units)}]]
}
set die [list 0 0 [snap $die_width] [snap $die_height]]
set core [list [snap $margin_x] [snap $margin_y] [snap [expr {$margin_x + $core_width}]] [snap [expr {$margin_y + $core_height}]]]
set core_area [expr {$core_width * $core_height}]

puts [format "outline: cells %.0f um2 (%d flops at scan size), macros %.0f um2, taps about %.0f um2" $cell_area $flops $macro_area $tap_area]
puts [format "outline: die %s x %s um, core %.3f x %.3f um, expected utilization %.1f%%" \
    [lindex $die 2] [lindex $die 3] $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

set file [open $::env(OUTLINE) w]
puts $file "# Written by flow/outline.tcl from the synthesized netlist"
puts $file "export DIE_AREA = $die"
puts $file "export CORE_AREA = $core"
close $file
