# Target figures at one corner

set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the database and one corner's Liberty
read_db $::env(CHECK_ODB)
# Name each file with its release, because the kit ships two SIMPLE libraries at FF.
foreach vt {LVT SLVT RVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
# Read the RAM views, which are typical only, at every corner.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Find out whether the tree is built and the nets are routed
set block [ord::get_db_block]
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "TARGET database tree_buffers $tree_buffers routed $routed"

# Read the functional constraints
set ::env(PLATFORM_DIR) $platform
source [file dirname [info script]]/../flow/parasitics.tcl
set ::clock_tree_built [expr {$tree_buffers > 0}]
read_sdc [file dirname [info script]]/../constraints/func.sdc

# Estimate or extract parasitics
# Read the extracted parasitics back as SPEF, because extract_parasitics alone leaves the timer without wires.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef extracted_$corner.spef
    read_spef extracted_$corner.spef
    file delete extracted_$corner.spef
    puts "TARGET parasitics extracted"
} else {
    estimate_parasitics -placement
    puts "TARGET parasitics placement"
}

# Report the wire load on the clock nets, which must not be zero
set clock_nets 0
set bare_clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
        incr clock_nets
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq "" || [$sta_net wire_capacitance [sta::cmd_scene] max] <= 0.0} {
            incr bare_clock_nets
        }
    }
}
puts "TARGET wires clock_nets $clock_nets without_wire $bare_clock_nets"

# Report clock arrival at each register and RAM clock pin
# Late arrivals take the SDC's late derate and early ones its early derate, so their difference includes OCV without pessimism removal.
if {$::clock_tree_built} {
    foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
        set flops_late {}
        set flops_early {}
        set macros_late {}
        set macros_early {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macros_late $late
                lappend macros_early $early
            } else {
                lappend flops_late $late
                lappend flops_early $early
            }
        }
        if {[llength $flops_late] == 0} {
            error "clock $clock reaches no register"
        }
        set flops_late [lsort -real $flops_late]
        set flops_early [lsort -real $flops_early]
        set line "TARGET clock $clock flops [llength $flops_late] early_min [lindex $flops_early 0]\
            late_min [lindex $flops_late 0] late_max [lindex $flops_late end]"
        if {[llength $macros_late] > 0} {
            set macros_late [lsort -real $macros_late]
            set macros_early [lsort -real $macros_early]
            append line " macros [llength $macros_late] macro_early_min [lindex $macros_early 0]\
                macro_min [lindex $macros_late 0] macro_max [lindex $macros_late end]"
        }
        puts $line
    }
}

# Report each Gray pointer bit from its launching flop to the first synchronizer stage
for {set lane 0} {$lane < 4} {incr lane} {
    set buffer u_lane_rx$lane.u_elastic_buffer
    foreach {pointer launch} [list write rx_clk$lane read core_clk] {
        set stages [get_cells "$buffer.u_${pointer}_gray_sync.stage1*"]
        if {[llength $stages] != 4} {
            error "$buffer.u_${pointer}_gray_sync has [llength $stages] first stages, expected 4"
        }
        foreach stage $stages {
            set data [get_pins -of_objects $stage -filter "name == D"]
            set ends [find_timing_paths -from [get_clocks $launch] -to $data -path_delay max -group_path_count 1]
            if {[llength $ends] != 1} {
                error "no path from $launch to [get_full_name $data]"
            }
            # Take the data delay from the path end, which leaves out clock latency under -ignore_clock_latency.
            set end [lindex $ends 0]
            set start_cell [get_cells -of_objects [get_property $end startpoint]]
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            puts "TARGET gray lane $lane $pointer [get_full_name $stage] from [get_full_name $start_cell]\
                data_s [$end data_arrival_time] arrival $arrival capture_s [$end target_clk_delay]"
        }
    }
}

# Count cells by threshold voltage
set counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
        error "cell [$inst getName] has master [$master getName] of no known flavor"
    }
    dict incr counts $flavor
}
puts "TARGET cells lvt [dict get $counts L] slvt [dict get $counts SL] rvt [dict get $counts R]"
puts "TARGET done"
