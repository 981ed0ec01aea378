# Timing summary of one stage

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(REPORT_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

# Read the functional constraints, with propagated clocks once the tree exists
set ::clock_tree_built [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
read_sdc [file dirname $::env(ASCELLA_FLOW)]/constraints/func.sdc
if {[info exists ::env(REPORT_ROUTED)] && $::env(REPORT_ROUTED)} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report [open $::env(REPORT_FILE) w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Summarize setup at the slow corner and hold at the fast one for each clock
say [format "%-10s %10s %12s %10s %10s" clock "WNS (ps)" "TNS (ps)" failing "hold (ps)"]
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    set worst ""
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_group $clock -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $end slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    set setup_paths [find_timing_paths -path_group $clock -corner slow -path_delay max -group_path_count 1]
    if {[llength $setup_paths] > 0} {
        set worst [get_property [lindex $setup_paths 0] slack]
    }
    set hold ""
    set hold_paths [find_timing_paths -path_group $clock -corner fast -path_delay min -group_path_count 1]
    if {[llength $hold_paths] > 0} {
        set hold [get_property [lindex $hold_paths 0] slack]
    }
    if {$worst eq "" || $hold eq ""} {
        say "$clock: no timed path"
        continue
    }
    say [format "%-10s %10.1f %12.1f %10d %10.1f" $clock $worst $total $failing $hold]
}

# List the worst setup paths with their logic depth
say ""
say "Worst setup paths at the slow corner"
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    foreach end [find_timing_paths -path_group $clock -corner slow -path_delay max -group_path_count 8 -endpoint_path_count 1] {
        # Count gate outputs along the path, the launching register's own output aside.
        set levels 0
        set points [get_property $end points]
        foreach point $points {
            if {[get_property [get_property $point pin] direction] eq "output"} {
                incr levels
            }
        }
        if {[get_property [get_property [lindex $points 0] pin] direction] eq "output"} {
            incr levels -1
        }
        say [format "%-9s %8.1f ps %3d levels  %s -> %s" $clock [get_property $end slack] $levels \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# Add skew and insertion once the tree exists
if {$::clock_tree_built} {
    foreach command {{report_clock_skew -setup -corner slow} {report_clock_latency -corner slow}} {
        sta::redirect_string_begin
        set failed [catch {{*}$command} message]
        set text [sta::redirect_string_end]
        if {$failed} {
            say "[lindex $command 0] failed: $message"
        } else {
            say $text
        }
    }
}
close $report
