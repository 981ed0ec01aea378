# Ascella-LL scan shift mode
# Times in ps, loads in fF.

# Tester clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Domain clocks
# Name scan_clk again at each domain's clock mux, so that the paths between domains keep their bounds and chains stay inside a domain.
foreach {name mux} {scan_core_clk u_core_clock_mux scan_rx_clk0 u_rx_clock_mux0 scan_rx_clk1 u_rx_clock_mux1 scan_rx_clk2 u_rx_clock_mux2 scan_rx_clk3 u_rx_clock_mux3 scan_hclk u_hclk_mux} {
    set mux_output [get_pins -of_objects [get_cells "$mux.*"] -filter "direction == output"]
    # Create each domain clock on its mux output, because in shift every domain runs on scan_clk through its own mux.
    create_generated_clock -name $name -source [get_ports scan_clk] -combinational $mux_output
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Hold the clock muxes on scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Hold scan enable high so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# Scan ports
# The tester drives and strobes every port on scan_clk at its pin.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 0 $scan_inputs
set_input_delay -clock scan_clk -max 2000 $scan_inputs
set_output_delay -clock scan_clk -min 0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -max 2000 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds these still while it shifts.
set functional_inputs [get_ports {rx_data0[*] rx_data1[*] rx_data2[*] rx_data3[*] req_valid req_data[*] req_sideband[*] rsp_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {tx_data0[*] tx_data1[*] tx_data2[*] tx_data3[*] req_ready rsp_valid rsp_data[*] rsp_sideband[*] hrdata[*] hreadyout hresp}]
set_input_delay -clock scan_clk -min 0 $functional_inputs
set_input_delay -clock scan_clk -max 2000 $functional_inputs
set_output_delay -clock scan_clk -min 0 $functional_outputs
set_output_delay -clock scan_clk -max 2000 $functional_outputs

# Asynchronous inputs
# Bound the resets and lane locks, because each goes through a reset synchronizer.
set_max_delay 1000 -from [get_ports {core_rst_n hresetn rx_locked[*]}]
# Check no hold on the resets and locks, because they are asynchronous to the tester.
set_false_path -hold -from [get_ports {core_rst_n hresetn rx_locked[*]}]

# Domain crossings
# The functional crossings stay bounded as in func. In shift no flop takes its data input, so these paths carry nothing.
foreach lane {0 1 2 3} {
    # Bound the lane to core paths to one core cycle of func, as in func.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_rx_clk$lane] -to [get_clocks scan_core_clk]
    # Bound the core to lane paths likewise.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_core_clk] -to [get_clocks scan_rx_clk$lane]
    # Check no hold from lane to core, because in shift every flop takes its scan input and no chain crosses a domain.
    set_false_path -hold -from [get_clocks scan_rx_clk$lane] -to [get_clocks scan_core_clk]
    # Check no hold from core to lane, for the same reason.
    set_false_path -hold -from [get_clocks scan_core_clk] -to [get_clocks scan_rx_clk$lane]
}
# Bound the register interface paths to one core cycle of func, as in func.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_hclk] -to [get_clocks scan_core_clk]
# Bound the paths back to the register interface likewise.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_core_clk] -to [get_clocks scan_hclk]
# Check no hold from hclk to core, because in shift every flop takes its scan input and no chain crosses a domain.
set_false_path -hold -from [get_clocks scan_hclk] -to [get_clocks scan_core_clk]
# Check no hold from core to hclk, for the same reason.
set_false_path -hold -from [get_clocks scan_core_clk] -to [get_clocks scan_hclk]
