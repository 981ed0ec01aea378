# Ascella-LL functional mode
# Times in ps, loads in fF.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]

# Lane clocks
# Run every lane at 1.0 GHz plus 300 ppm, the fastest clock that the PHY may recover.
for {set lane 0} {$lane < 4} {incr lane} {
    create_clock -name rx_clk$lane -period 999.7 [get_ports "rx_clk\[$lane\]"]
}
set_clock_uncertainty -setup 30 [get_clocks rx_clk*]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]

set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Hold test_mode low so that every clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the RAMs by 10%, because their views are typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY receive
# Time each lane's data against its rx_clk pin, where the PHY states its window.
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_data [get_ports "rx_data$lane\[*\]"]
    set_input_delay -clock rx_clk$lane -min 100 $lane_data
    set_input_delay -clock rx_clk$lane -max 450 $lane_data
}

# PHY transmit
set core_outside [at_mean_arrival core_clk]
set tx_ports [get_ports {tx_data0[*] tx_data1[*] tx_data2[*] tx_data3[*]}]
set_output_delay {*}$core_outside -min 0 $tx_ports
set_output_delay {*}$core_outside -max 400 $tx_ports

# Transaction layer
set transaction_inputs [get_ports {req_valid req_data[*] req_sideband[*] rsp_ready}]
set transaction_outputs [get_ports {req_ready rsp_valid rsp_data[*] rsp_sideband[*]}]
set_input_delay {*}$core_outside -min 0 $transaction_inputs
set_input_delay {*}$core_outside -max 500 $transaction_inputs
set_output_delay {*}$core_outside -min 0 $transaction_outputs
set_output_delay {*}$core_outside -max 500 $transaction_outputs

# AHB-Lite
set bus_outside [at_mean_arrival hclk]
# Time hresetn like the bus inputs, because AHB-Lite releases it synchronously to hclk.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_outside -min 0 $ahb_inputs
set_input_delay {*}$bus_outside -max 1100 $ahb_inputs
set_output_delay {*}$bus_outside -min 0 $ahb_outputs
set_output_delay {*}$bus_outside -max 1100 $ahb_outputs

# Resets and lane locks
set reset_ports [get_ports {core_rst_n rx_locked[*]}]
# Bound the resets and locks to one core cycle, because each enters a reset synchronizer and its release is sampled there.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Cut hold on the resets and locks, because they are asynchronous to every clock.
set_false_path -hold -from $reset_ports

# Scan ports
# Start each scan input at its chain's domain clock, so that the bound below has a launch point on the chain's first flop.
foreach {chains clock} {{0} rx_clk0 {1} rx_clk1 {2} rx_clk2 {3} rx_clk3 {4} hclk {5 6 7 8 9 10 11 12 13 14 15} core_clk} {
    foreach chain $chains {
        set_input_delay 0 -clock $clock [get_ports "scan_in\[$chain\]"]
    }
}
# Bound scan_in to one core cycle, because the tester holds it still in this mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Bound scan_out to one core cycle, because nothing samples it in this mode.
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Cut hold on scan_in, because the tester holds it still in this mode.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Cut hold on scan_out, because nothing samples it in this mode.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Lane crossings
for {set lane 0} {$lane < 4} {incr lane} {
    set buffer u_lane_rx$lane.u_elastic_buffer

    # Bound each Gray pointer to 600 ps from launch to its first synchronizer stage, so that the bits arrive within one cycle of each other.
    # The bound names the launching clock because synthesis may merge a Gray bit with the equal top bit of the binary pointer.
    set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_cells "$buffer.u_write_gray_sync.stage1*"]
    # Bound the read Gray pointer into the lane domain likewise.
    set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells "$buffer.u_read_gray_sync.stage1*"]

    # Bound the buffer words and the lock status to one core cycle, because the synchronized write pointer qualifies a word two cycles after its write.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Cut hold from lane to core, because the clocks are asynchronous.
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Cut hold from core to lane, because the clocks are asynchronous.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# Register crossings
# Bound the AHB request and its held fields to one core cycle, because the synchronized request qualifies the fields two cycles later.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Bound the acknowledge, the read data and the core reset status to one core cycle, because the synchronized acknowledge qualifies the data two hclk cycles later.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Cut hold from hclk to core, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Cut hold from core to hclk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
