# Ascella-LL functional mode
# Times in ps, loads in fF.

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
for {set lane 0} {$lane < 4} {incr lane} {
    create_clock -name rx_clk$lane -period 999.7 [get_ports "rx_clk\[$lane\]"]
}
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_clk*}]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Hold the clock muxes on the functional clocks and the scan flops on their data inputs.
set_case_analysis 0 [get_ports test_mode]
# Hold scan enable low so that every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the RAMs twice as much, because their views are typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set clock_ports {core_clk rx_clk[*] hclk scan_clk}
set data_inputs {}
foreach port [all_inputs] {
    if {![string match {*clk*} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports $clock_ports]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY receive
# Place each lane's window against its rx_clk pin, where the PHY states it.
for {set lane 0} {$lane < 4} {incr lane} {
    set_input_delay -clock rx_clk$lane -min 100 [get_ports "rx_data$lane\[*\]"]
    set_input_delay -clock rx_clk$lane -max 450 [get_ports "rx_data$lane\[*\]"]
}

# PHY transmit
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -min 0 [get_ports {tx_data0[*] tx_data1[*] tx_data2[*] tx_data3[*]}]
set_output_delay {*}$outside -max 400 [get_ports {tx_data0[*] tx_data1[*] tx_data2[*] tx_data3[*]}]

# Request and response ports
set transaction_inputs [get_ports {req_valid req_data[*] req_sideband[*] rsp_ready}]
set transaction_outputs [get_ports {req_ready rsp_valid rsp_data[*] rsp_sideband[*]}]
set_input_delay {*}$outside -min 0 $transaction_inputs
set_input_delay {*}$outside -max 500 $transaction_inputs
set_output_delay {*}$outside -min 0 $transaction_outputs
set_output_delay {*}$outside -max 500 $transaction_outputs

# AHB-Lite
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$outside -min 0 $ahb_inputs
set_input_delay {*}$outside -max 1100 $ahb_inputs
set_output_delay {*}$outside -min 0 $ahb_outputs
set_output_delay {*}$outside -max 1100 $ahb_outputs

# Asynchronous inputs
# Bound the resets and lane locks to one core cycle, because each goes through a reset synchronizer.
set_max_delay 1000 -from [get_ports {core_rst_n hresetn rx_locked[*]}]
# Check no hold on the resets and locks, because they are asynchronous to every clock.
set_false_path -hold -from [get_ports {core_rst_n hresetn rx_locked[*]}]

# Scan ports
# Bound the scan ports to one core cycle, because the tester holds them still in this mode.
set_max_delay 1000 -from [get_ports {scan_in[*]}]
# Bound the scan outputs likewise, because nothing samples them in this mode.
set_max_delay 1000 -to [get_ports {scan_out[*]}]
# Check no hold on the scan ports, because no clock of this mode samples or launches them.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Check no hold on the scan outputs, for the same reason.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Lane crossings
for {set lane 0} {$lane < 4} {incr lane} {
    set buffer u_lane_rx$lane.u_elastic_buffer

    # Bound the write Gray pointer to its first synchronizer stage, so that every bit arrives within one read cycle.
    set_max_delay 600 -ignore_clock_latency -from [get_cells "$buffer.write_gray*"] -to [get_cells "$buffer.u_write_gray_sync.stage1*"]
    # Bound the read Gray pointer to its first synchronizer stage, for the same reason on the write side.
    set_max_delay 600 -ignore_clock_latency -from [get_cells "$buffer.read_gray*"] -to [get_cells "$buffer.u_read_gray_sync.stage1*"]

    # Bound the other lane to core paths (buffer words, lane status) to one core cycle, because the synchronized write pointer qualifies them two cycles later.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Bound the core to lane paths (read pointer) to one lane cycle, because they pass a two-stage synchronizer.
    set_max_delay 999.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    # Check no hold across the lane boundary, because the clocks are asynchronous.
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Check no hold across the lane boundary in the other direction, for the same reason.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# Register interface crossings
# Bound the AHB handshake and its held data to one core cycle, because the synchronized request qualifies them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Bound the acknowledge and read data to one core cycle, so that they settle well before the synchronized acknowledge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Check no hold between hclk and core_clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Check no hold in the other direction, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
