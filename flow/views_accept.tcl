# Acceptance of the hand-off views

set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set result_path $::env(VIEWS_CHECK_DIR)/${step}_${mode}_$corner.txt
file mkdir $::env(VIEWS_CHECK_DIR)
set result [open $result_path w]

proc record {args} {
    puts $::result [join $args \t]
}

proc verdict {passed text} {
    set line "[expr {$passed ? {PASS} : {FAIL}}] $::step $::mode $::corner: $text"
    puts $line
    record verdict [expr {$passed ? {pass} : {fail}}] $text
}

# Read the block constraints one command at a time
# Both sessions count every port budget from the clock edge at the block's pin: they drop -reference_pin and time a
# port given against a clock generated inside the block against the port clock it comes from. The latency inside
# the block then cancels out of the comparison, and the model session can read the same lines. The model session
# also leaves out commands that name objects inside the block and exceptions between generated clocks, and moves the
# generated clocks' other settings onto their port clocks.
proc read_block_sdc {path inside_allowed} {
    set file [open $path r]
    set text [read $file]
    close $file
    set commands {}
    set command ""
    foreach line [split $text \n] {
        if {[string index $line end] eq "\\"} {
            append command [string range $line 0 end-1] " "
            continue
        }
        append command $line
        if {![info complete $command]} {
            error "views: incomplete command in [file tail $path]: [string range $command 0 80]"
        }
        if {[string trim $command] ne "" && [string index [string trim $command] 0] ne "#"} {
            lappend commands [string trim $command]
        }
        set command ""
    }

    # Find the port clock of every clock
    set port_clock {}
    foreach command $commands {
        if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $command -> name port]} {
            dict set port_clock port:$port $name
            dict set port_clock $name $name
        }
    }
    foreach command $commands {
        if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]+)\}\]} $command -> name port]} {
            dict set port_clock $name [dict get $port_clock port:$port]
        }
    }

    set applied 0
    set left_out 0
    set references 0
    set constants {}
    foreach command $commands {
        incr references [regsub -all {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $command "" command]
        regexp {^(\S+)\s*(\S*)} $command -> kind first
        if {$kind eq "set_case_analysis" && [regexp {\[get_ports \{([^\}]+)\}\]} $command -> port]} {
            dict set constants $port $first
        }
        if {!$inside_allowed} {
            if {$kind eq "create_generated_clock" || [regexp {get_(pins|cells|nets|lib_cells)} $command]} {
                incr left_out
                continue
            }
            # Leave out exceptions between clocks generated inside the block, which would fall on one port clock here.
            set generated 0
            foreach name [dict keys $port_clock] {
                if {![string match port:* $name] && [dict get $port_clock $name] ne $name && [regexp "\\m${name}\\M" $command]} {
                    set generated 1
                }
            }
            if {$generated && $kind in {set_max_delay set_min_delay set_false_path}} {
                incr left_out
                continue
            }
        }
        if {!$inside_allowed || $kind in {set_input_delay set_output_delay}} {
            foreach name [dict keys $port_clock] {
                if {![string match port:* $name]} {
                    regsub -all "(^|\[ \{\])${name}(\[ \}\]|$)" $command "\\1[dict get $port_clock $name]\\2" command
                }
            }
        }
        if {$kind ni {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
                set_input_delay set_output_delay set_driving_cell set_load set_case_analysis set_timing_derate
                set_max_delay set_min_delay set_false_path set_max_transition set_max_capacitance set_max_fanout}} {
            error "views: [file tail $path] holds a command that the check does not know: [string range $command 0 80]"
        }
        uplevel #0 $command
        incr applied
    }
    puts "views: [file tail $path]: $applied commands applied, $left_out left out, $references reference pins dropped"
    record sdc $applied $left_out $references
    return $constants
}

# Tabulate every port with its worst setup and hold slack
proc port_table {constants flat} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] 1
        }
    }
    set block_pins {}
    if {!$flat} {
        foreach pin [get_pins -of_objects [get_cells u_block]] {
            dict set block_pins [get_full_name $pin] $pin
        }
    }
    set counts {}
    foreach port [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        set slacks {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : "-"}]
        }
        if {$flat} {
            set unread [expr {$direction eq "input" && [llength [get_fanout -from $port -flat -pin_levels 1]] == 1}]
        } else {
            # Count the model pin's arcs, the wire from the port aside.
            set pin [dict get $block_pins u_block/$name]
            set unread [expr {$direction eq "input" && ![llength [get_timing_edges -from $pin]] && [llength [get_timing_edges -to $pin]] <= 1}]
        }
        if {[dict exists $clock_ports $name]} {
            set status clock
        } elseif {[dict exists $constants $name]} {
            set status constant
        } elseif {$slacks ne {- -} && !$unread} {
            set status timed
        } else {
            set status none
        }

        # Name what lies behind an untimed port
        set behind "-"
        if {$flat && $status eq "none"} {
            if {$direction eq "input"} {
                set behind [expr {[llength [get_fanout -from $port -flat -pin_levels 1]] - 1}]
            } else {
                set drivers [get_fanin -to $port -flat -pin_levels 1]
                set behind [join [lsort -unique [lmap pin $drivers {
                    expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}
                }]] ,]
            }
        }
        dict incr counts $status
        record port $name $direction $status {*}$slacks $behind
    }
    puts "views: ports [join [lmap {status count} $counts {string cat "$count $status"}] {, }]"
}

if {$step eq "flat"} {
    # Time the routed netlist with its parasitics, as sign-off does
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $views/ascella_ll.v
    link_design ascella_ll
    read_spef $views/ascella_ll_$corner.spef
    set constants [read_block_sdc $views/ascella_ll_$mode.sdc 1]
    port_table $constants 1
} elseif {$step eq "model"} {
    # Time the model alone behind a wrapper with the same ports
    read_lef $::env(TECH_LEF)
    read_lef $views/ascella_ll.lef
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    read_liberty -max $views/ascella_ll_${mode}_$corner.lib
    read_liberty -min $views/ascella_ll_${mode}_${corner}_early.lib
    set master [[ord::get_db] findMaster ascella_ll]
    set buses {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set wrapper $::env(VIEWS_CHECK_DIR)/wrapper_${mode}_$corner.v
    set file [open $wrapper w]
    puts $file "module ascella_ll_wrapper ([join [dict keys $buses] {, }]);"
    dict for {base indices} $buses {
        set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
        puts $file "  [dict get $directions $base] $range$base;"
    }
    puts $file "  ascella_ll u_block ([join [lmap base [dict keys $buses] {string cat ".$base" "($base)"}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ascella_ll_wrapper
    set constants [read_block_sdc $views/ascella_ll_$mode.sdc 0]
    # Keep the derates off the model's own arcs, which carry the block's derates already.
    set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
    port_table $constants 0
} elseif {$step eq "strip"} {
    # Place port 0 at R0 and port 1 mirrored east of it, with a channel between their east edges
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $views/ascella_ll.lef
    set strip $::env(VIEWS_CHECK_DIR)/strip.v
    set file [open $strip w]
    puts $file "module strip ();\n  ascella_ll u_port0 ();\n  ascella_ll u_port1 ();\nendmodule"
    close $file
    read_verilog $strip
    link_design strip

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster ascella_ll]
    set width [$master getWidth]
    set height [$master getHeight]
    set channel [expr {20 * $units}]
    set margin [expr {10 * $units}]
    $block setDieArea [odb::Rect "" 0 0 [expr {2 * $width + $channel + 2 * $margin}] [expr {$height + 2 * $margin}]]
    set places [list u_port0 R0 $margin u_port1 MY [expr {$margin + $width + $channel}]]
    foreach {name orientation x} $places {
        set inst [$block findInst $name]
        $inst setOrient $orientation
        $inst setLocation $x $margin
        $inst setPlacementStatus FIRM
    }
    verdict 1 "placed u_port0 R0 and u_port1 MY in a strip of [expr {double([[$block getDieArea] dx]) / $units}] x [expr {double([[$block getDieArea] dy]) / $units}] um, channel [expr {$channel / $units}] um"

    # Check the outlines against the strip and each other
    set die [$block getDieArea]
    set boxes {}
    foreach {name orientation x} $places {
        set box [[$block findInst $name] getBBox]
        lappend boxes $box
        verdict [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]
            && [$box getDX] == $width && [$box getDY] == $height}] "$name outline [expr {double([$box getDX]) / $units}] x [expr {double([$box getDY]) / $units}] um lies in the strip"
    }
    lassign $boxes west east
    verdict [expr {[$west xMax] + $channel == [$east xMin]}] "the copies are [expr {double([$east xMin] - [$west xMax]) / $units}] um apart"

    # Check that the chip can reach the supply straps
    set foreign {}
    set covered 0
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
            dict set foreign [$layer getName] 1
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] eq $layer && [$shape xMin] < [$obstruction xMax] && [$obstruction xMin] < [$shape xMax]
                            && [$shape yMin] < [$obstruction yMax] && [$obstruction yMin] < [$shape yMax]} {
                        incr covered
                    }
                }
            }
        }
    }
    verdict [expr {![dict size $foreign]}] "obstructions on layers that are no routing layers: [expr {[dict size $foreign] ? [join [dict keys $foreign] { }] : {none}}]"
    verdict [expr {$covered == 0}] "$covered supply pin shapes lie under an obstruction of their own layer"

    # Check that every pin faces its neighbour block
    # PHY pins must face south and transaction-layer pins north in both copies. The mirror moves the AHB and test
    # pins to the other end and runs the lanes east to west.
    foreach {name orientation x} $places {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set wrong {}
        set lanes {}
        set supply {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set shape [$iterm getBBox]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                foreach mpin [[$iterm getMTerm] getMPins] {
                    dict incr supply $pin [llength [$mpin getGeometry]]
                }
                continue
            }
            set side [expr {[$shape yMin] == [$box yMin] ? "south" : [$shape yMax] == [$box yMax] ? "north" :
                [$shape xMin] == [$box xMin] ? "west" : [$shape xMax] == [$box xMax] ? "east" : "inside"}]
            set expected [expr {[regexp {^(rx|tx)_} $pin] ? "south" : [regexp {^(req|rsp|core)_} $pin] ? "north" :
                [regexp {^(scan_|test_mode)} $pin] ? ($orientation eq "R0" ? "east" : "west") : ($orientation eq "R0" ? "west" : "east")}]
            if {$side ne $expected} {
                lappend wrong "$pin ($side)"
            }
            if {[regexp {^rx_clk\[(\d)\]$} $pin -> lane]} {
                dict set lanes $lane [expr {([$shape xMin] + [$shape xMax]) / 2}]
            }
        }
        verdict [expr {![llength $wrong]}] "$name has [llength $wrong] pins on the wrong edge[expr {[llength $wrong] ? ": [join [lrange $wrong 0 7] {, }]" : ""}]"
        set order [lsort -integer -index 1 [lmap lane [dict keys $lanes] {list $lane [dict get $lanes $lane]}]]
        set west_to_east [join [lmap entry $order {lindex $entry 0}] " "]
        verdict [expr {$west_to_east eq ($orientation eq "R0" ? "0 1 2 3" : "3 2 1 0")}] "$name lanes from west to east: $west_to_east"
        verdict [expr {[dict exists $supply VDD] && [dict exists $supply VSS]}] "$name supply pins: [join [lmap {net count} $supply {string cat "$net $count shapes"}] {, }]"
    }
} else {
    error "views: unknown step $step"
}

record end
close $result
