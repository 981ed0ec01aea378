# Scan chain stitching by location
# Chains 0 to 3 take lanes 0 to 3, chain 4 takes hclk and chains 5 to 15 take core_clk, west to east.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band [expr {round(5.0 * $units)}]

# Collect each domain's scan flops
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc center_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc center_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in a serpentine, bands of 5 um from south to north, alternating west-east
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        set row [expr {[center_y $inst] / $band}]
        set x [center_x $inst]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Split flops into count strips of equal size from west to east.
proc strips {insts count} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [center_x $inst] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set total [llength $sorted]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend result [lrange $sorted $first $last]
    }
    return $result
}

set chains {}
foreach lane {0 1 2 3} {
    lappend chains [list rx_clk$lane [serpentine [scan_flops rx_clk$lane] $band]]
}
lappend chains [list hclk [serpentine [scan_flops hclk] $band]]
foreach strip [strips [scan_flops core_clk] 11] {
    lappend chains [list core_clk [serpentine $strip $band]]
}

# Check that every scan flop is on exactly one chain
set on_chain 0
foreach chain $chains {
    incr on_chain [llength [lindex $chain 1]]
}
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
if {$on_chain != $scan_total} {
    utl::error FLW 920 "$scan_total scan flops but $on_chain on chains: some flop has no functional clock or two"
}

# Return the net that an input port drives after its port buffer, if it has one.
proc input_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Move the load that leads to an output port from its tie cell to the new driver net.
proc drive_output {port net} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    set load $term
    set current [$term getNet]
    while 1 {
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error FLW 921 "port $port has no driver to replace"
        }
        set master [[$driver getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            set load [[$driver getInst] findITerm A]
            set current [$load getNet]
            continue
        }
        if {![string match TIE* [$master getName]]} {
            utl::error FLW 922 "port $port is driven by [[$driver getInst] getName], not a tie cell"
        }
        break
    }
    $load disconnect
    $load connect $net
    if {[llength [$current getITerms]] == 1 && [llength [$current getBTerms]] == 0} {
        set tie [$driver getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $current
    }
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so every stage inverts the shifted data.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock flops
    if {[llength $flops] == 0} {
        utl::error FLW 923 "chain $index on $clock has no flops"
    }
    set previous [input_net "scan_in\[$index\]"]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    drive_output "scan_out\[$index\]" $previous
    puts "scan chain $index: $clock, [llength $flops] flops"
    puts $report "chain $index $clock [llength $flops]"
    foreach inst $flops {
        puts $report "  [$inst getName]"
    }
    incr index
}
close $report

# Buffer every scan port
# buffer_ports ran before the chains existed, when these ports were unread or tied, and skipped them.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
proc port_place {term core} {
    set box [$term getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    return [list $x $y]
}
set buffered 0
for {set chain 0} {$chain < $index} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set term [$block findBTerm $port]
        set outer [$term getNet]
        set name [regsub -all {[][]} $port _]
        set buffer [odb::dbInst_create $block $buffer_master "${name}buffer"]
        set inner [odb::dbNet_create $block "${name}buffered"]
        if {[$term getIoType] eq "INPUT"} {
            foreach iterm [$outer getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $outer
            [$buffer findITerm Y] connect $inner
        } else {
            $term disconnect
            $term connect $inner
            [$buffer findITerm A] connect $outer
            [$buffer findITerm Y] connect $inner
        }
        $buffer setLocation {*}[port_place $term $core]
        $buffer setPlacementStatus PLACED
        incr buffered
    }
}
puts "scan ports: $buffered port buffers inserted"
