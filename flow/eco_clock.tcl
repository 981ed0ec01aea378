# core_clk leaves to delay in the ECO

# The balance after global routing (flow/core_clock_balance.tcl) brings the leaves within 20 ps on the global
# routes, but the routed tree reads differently: on clean-14's router database the target check measured 80.9 ps of
# core_clk skew at SS with the 5% derates against 80 ps. This session times the routed tree as that check does (one
# corner, SS, the kit's extraction rules, the SDC's derates) and lists the leaves and RAM clock pins whose earliest
# sink comes more than the goal before the latest sink anywhere, with the pads that each needs. flow/eco.tcl puts the
# pads in front of those pins, where the router then wires only the pads' nets and the middle nets that feed them.

# Skew goal in ps: 10 ps inside the 80 ps target, for the new wires of the pads and middle nets
set goal 70.0
# Pad delay at SS in ps, early and late, with the derates: 12.6 to 15.3 ps late on the global routes of clean-14
set pad_early 11.0
set pad_late 15.5

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_db $::env(RESULTS_DIR)/5_2_route_drt.odb
foreach vt {LVT SLVT RVT} {
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
set ::env(PLATFORM_DIR) $platform
source $::env(ASCELLA_FLOW)/parasitics.tcl
set ::clock_tree_built 1
read_sdc [file dirname $::env(ASCELLA_FLOW)]/constraints/func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/5_2_eco_clock.spef
write_spef $spef
read_spef $spef
file delete $spef

# Latest clock arrival over every sink, RAM clock pins included
set block [ord::get_db_block]
set latest ""
set ram_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend ram_pins $pin
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
    }
}
set leaves 0
set earliest ""
set list [open $::env(RESULTS_DIR)/5_2_eco_clock_pads.txt w]
set pads 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_core_leaf_* [$inst getName]]} {
        continue
    }
    incr leaves
    set early ""
    set late ""
    foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction==input"] {
        set arrival [get_property $pin arrival_min_rise]
        if {$early eq "" || $arrival < $early} {
            set early $arrival
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$late eq "" || $arrival > $late} {
            set late $arrival
        }
    }
    if {$earliest eq "" || $early < $earliest} {
        set earliest $early
    }
    set short [expr {$latest - $goal - $early}]
    if {$short <= 0} {
        continue
    }
    # Take as many pads as the shortfall needs, but none that would make the leaf the latest
    set count [expr {int(ceil($short / $pad_early))}]
    while {$count > 0 && $late + $count * $pad_late > $latest} {
        incr count -1
    }
    if {$count > 0} {
        puts $list "[$inst getName]/A $count"
        incr pads $count
        puts [format "eco clock: %s earliest %.1f latest %.1f ps, %d pads" [$inst getName] $early $late $count]
    }
}

# Pad the RAM clock pins the same way, in front of the pin
foreach pin $ram_pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $early < $earliest} {
        set earliest $early
    }
    set short [expr {$latest - $goal - $early}]
    if {$short <= 0} {
        continue
    }
    set count [expr {int(ceil($short / $pad_early))}]
    while {$count > 0 && $late + $count * $pad_late > $latest} {
        incr count -1
    }
    if {$count > 0} {
        puts $list "[get_full_name $pin] $count"
        incr pads $count
        puts [format "eco clock: RAM pin %s early %.1f late %.1f ps, %d pads" [get_full_name $pin] $early $late $count]
    }
}
close $list
if {$leaves == 0 || $latest eq ""} {
    error "eco clock: no core_clk leaf or register in the routed database"
}
puts [format "eco clock: %d leaves, %d RAM pins, sinks %.1f to %.1f ps, skew %.1f ps against the goal of %.1f; %d pads" \
          $leaves [llength $ram_pins] $earliest $latest [expr {$latest - $earliest}] $goal $pads]
