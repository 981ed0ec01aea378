# Placement checks for CI

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CHECK_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "CI FAIL: $message"
    incr failures
}

# Apply a deliberate fault when a test case names one
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    puts "ci: applying fault $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}

# Read the constraints and catch names that match nothing
set mode $::env(CHECK_MODE)
set sdc [file dirname $::env(ASCELLA_FLOW)]/constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set sdc $::env(CHECK_SDC)
}
puts "ci: reading $sdc"
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set sdc_report [sta::redirect_string_end]
puts $sdc_report
if {$read_failed} {
    fail "$mode: the SDC stops with: $message"
}
set unmatched 0
foreach line [split $sdc_report "\n"] {
    if {[regexp {not found|matched no|no .* matched|matches nothing} $line]} {
        incr unmatched
    }
}
if {$unmatched > 0} {
    fail "$mode: $unmatched SDC names match nothing"
} else {
    puts "ci: every name in $mode.sdc matches"
}

# Count unconstrained endpoints
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
set unconstrained 0
set listed 0
foreach line [split $setup_report "\n"] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        set unconstrained $count
    } elseif {[regexp {^\s+\S+$} $line] && $unconstrained > 0} {
        incr listed
        if {$listed <= 10} {
            puts "  unconstrained endpoint [string trim $line]"
        }
    }
}
if {$unconstrained > 0} {
    fail "$mode: $unconstrained unconstrained endpoints"
} elseif {[string match "*unconstrained*" $setup_report]} {
    fail "$mode: unparsed check_setup report: $setup_report"
} else {
    puts "ci: $mode has no unconstrained endpoint"
}

if {[info exists ::env(CHECK_LAYOUT)] && !$::env(CHECK_LAYOUT)} {
    if {$failures > 0} {
        puts "ci: $failures checks failed in $mode"
        exit 1
    }
    puts "ci: constraint checks passed in $mode"
    exit 0
}

# Check macros
# Every macro must be fixed inside the core, off every other macro, upright and on the manufacturing grid.
# The kit's macro pins are reached only along M4 from outside, so a macro turned a quarter cannot be routed.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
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
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail "macro $name is turned a quarter ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
        fail "macro $name is off the manufacturing grid"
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
# Every supply pin of every instance must be on a net of its kind, and both nets must form one grid with their block pins.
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
    puts "ci: $failures checks failed in $mode"
    exit 1
}
puts "ci: placement checks passed in $mode"
