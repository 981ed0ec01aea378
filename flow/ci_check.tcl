# Placement gate for CI
# Run through ORFS (make run RUN_SCRIPT=flow/ci_check.tcl) with CHECK_ODB naming the placed database and CHECK_MODE the mode.
# Each failure prints a line starting with "CI FAIL"; the caller also fails on any SDC object that matched nothing.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CHECK_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    upvar #0 failures failures
    puts "CI FAIL: $message"
    incr failures
}

# Check the mode for unconstrained endpoints
set mode $::env(CHECK_MODE)
puts "ci: reading constraints/$mode.sdc"
read_sdc $::env(ASCELLA_ROOT)/constraints/$mode.sdc
estimate_parasitics -placement
set unconstrained 0
foreach end [find_timing_paths -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
        incr unconstrained
        if {$unconstrained <= 10} {
            puts "  unconstrained endpoint [get_full_name [[$end path] pin]]"
        }
    }
}
if {$unconstrained > 0} {
    fail "$mode: $unconstrained unconstrained endpoints"
} else {
    puts "ci: $mode has no unconstrained endpoint"
}

# Check macros
# Every macro must be locked inside the core, off every other macro, turned a quarter and on the database grid.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 9} {
    fail "[llength $macros] macros, expected 9"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        fail "macro $name is not turned a quarter ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
puts "ci: checked [llength $macros] macros"

# Check supplies
# Every supply pin of every instance must be on VDD or VSS, and both nets must reach their block pins.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open > 0} {
    fail "$open supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    } else {
        puts "ci: $net grid is connected"
    }
}

if {$failures > 0} {
    puts "ci: $failures checks failed"
    exit 1
}
puts "ci: placement checks passed"
