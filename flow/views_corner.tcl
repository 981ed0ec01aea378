# Timing model of one mode at one corner

# Load a single corner, because with several loaded the fast model gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(VIEWS_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

set corner $::env(CORNERS)
set mode $::env(VIEWS_MODE)
set work $::env(VIEWS_DIR)/work
read_spef $::env(VIEWS_DIR)/ascella_ll_$corner.spef

# Read the constraints as they stand after the tree
# Keep the port drivers, so that every arc starts with the driver's delay into the port wire as flat timing has it.
# views_liberty.py then takes out the delay that the chip adds again, the same driver's into the lumped pin
# capacitance. Note the derates and port loads, which write_timing_model sets aside.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
    if {[llength $args] != 5 || [lindex $args 0] ne "-lib_cell" || [lindex $args 2] ne "-pin"} {
        error "views: set_driving_cell takes -lib_cell CELL -pin PIN PORTS here: $args"
    }
    foreach port [lindex $args end] {
        dict set ::views_drivers [get_full_name $port] [list [lindex $args 1] [lindex $args 3]]
    }
    views_set_driving_cell {*}$args
}
rename set_timing_derate views_set_timing_derate
proc set_timing_derate {args} {
    lappend ::views_derates $args
    views_set_timing_derate {*}$args
}
rename set_load views_set_load
proc set_load {args} {
    foreach port [lindex $args end] {
        dict set ::views_loads [get_full_name $port] [lindex $args end-1]
    }
    views_set_load {*}$args
}
set ::views_derates {}
set ::views_loads {}
set ::views_drivers {}
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# Measure each output's late and early arrival from the block's registers at its specified load
set record [open $work/outputs_${mode}_$corner.txt w]
set arrivals {}
foreach side {max min} {
    foreach edge {rise fall} {
        set ends [find_timing_paths -from [all_registers -clock_pins] -${edge}_to [all_outputs] -path_delay $side \
            -group_path_count [llength [all_outputs]] -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            set point [lindex [get_property $end points] end]
            dict set arrivals [get_full_name [get_property $end endpoint]] $side$edge [get_property $point arrival]
        }
    }
}
dict for {port values} $arrivals {
    if {[dict size $values] != 4 || ![dict exists $::views_loads $port]} {
        continue
    }
    puts $record [join [list $port [dict get $::views_loads $port] {*}[lmap key {maxrise maxfall minrise minfall} {dict get $values $key}]] " "]
}

# Measure each path from an input straight to an output likewise, less the input's own arrival
set delays {}
foreach side {max min} {
    foreach edge {rise fall} {
        set ends [find_timing_paths -from [all_inputs -no_clocks] -${edge}_to [all_outputs] -path_delay $side \
            -group_path_count [llength [all_outputs]] -endpoint_path_count 10 -unique_paths_to_endpoint]
        foreach end $ends {
            set points [get_property $end points]
            set key [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            if {![dict exists $delays $key $side$edge]} {
                dict set delays $key $side$edge [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            }
        }
    }
}
dict for {key values} $delays {
    if {[dict size $values] == 4} {
        puts $record [join [list through {*}$key [dict get $::views_loads [lindex $key 1]] {*}[lmap side {maxrise maxfall minrise minfall} {dict get $values $side}]] " "]
    }
}
close $record
puts "views: [dict size $arrivals] outputs launched by registers, [dict size $delays] paths from inputs to outputs"

# Measure the insertion delay at each clock pin without derates
# The spread runs from the earliest to the latest register of the clock, RAMs and clock gates left out. The pin is
# driven by the port driver of the constraints, as the port budgets are.
unset_timing_derate
set record [open $work/clocks_${mode}_$corner.txt w]
foreach clock [all_clocks] {
    set latencies {}
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $latencies]} {
        error "views: [get_name $clock] reaches no register"
    }
    set ports [lmap source [get_property $clock sources] {get_full_name $source}]
    set line [format "%s %s %.1f %.1f %.1f %d" [get_name $clock] [join $ports ,] [tcl::mathfunc::min {*}$latencies] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
    puts "views: insertion $line"
    puts $record $line
}
close $record

# Carry the derates in annotated delays
# write_timing_model sets the SDC's derates aside, so a model written straight away has no OCV inside the block and
# read up to 36 ps more slack than flat timing at SS. Scale the extracted delays by the same derates instead.
set derate_arguments {}
set global_derates {-early 1.0 -late 1.0}
foreach derate $::views_derates {
    set factors [dict create]
    foreach {flag value} [lrange $derate [lsearch -regexp $derate {^-(early|late)$}] end] {
        if {$flag in {-early -late}} {
            dict set factors $flag $value
        }
    }
    if {[lindex $derate end] in {-early -late} || [string is double -strict [lindex $derate end]]} {
        lappend derate_arguments {*}$factors
        set global_derates [dict merge $global_derates $factors]
    } else {
        foreach cell [lindex $derate end] {
            dict for {flag value} $factors {
                dict set cell_derates [get_name $cell] $flag $value
            }
        }
    }
}
if {[info exists cell_derates]} {
    dict for {cell factors} $cell_derates {
        lappend derate_arguments --cell $cell:[dict get $factors -early]:[dict get $factors -late]
    }
}
set derate_arguments [string map {-early --early -late --late} $derate_arguments]
write_sdf -digits 4 $work/nominal_${mode}_$corner.sdf
puts [exec python3 $::env(VIEWS_ROOT)/scripts/views_sdf.py $work/nominal_${mode}_$corner.sdf $work/derated_${mode}_$corner.sdf \
    {*}$derate_arguments]
read_sdf $work/derated_${mode}_$corner.sdf
file delete $work/nominal_${mode}_$corner.sdf $work/derated_${mode}_$corner.sdf

# Write the model with its supplies as pg_pin groups
set block [ord::get_db_block]
set model $::env(VIEWS_DIR)/ascella_ll_${mode}_$corner.lib
puts "views: writing $model"
write_timing_model -library_name ascella_ll_${mode}_$corner -cell_name ascella_ll $model

# Take the port drivers' delay into the pin capacitance out of the arcs
# The chip times its own driver into the model pin, and derates it as the block's constraints do here.
set record [open $work/drivers_${mode}_$corner.txt w]
dict for {port driver} $::views_drivers {
    puts $record "$port [join $driver { }]"
}
close $record
set area [expr {double([[$block getDieArea] dx]) * [[$block getDieArea] dy] / [$block getDbUnitsPerMicron] ** 2}]
puts [exec python3 $::env(VIEWS_ROOT)/scripts/views_liberty.py $model --area $area --outputs $work/outputs_${mode}_$corner.txt \
    --drivers $work/drivers_${mode}_$corner.txt --early [dict get $global_derates -early] --late [dict get $global_derates -late] \
    --liberty {*}$::env([string toupper $corner]_LIB_FILES)]
