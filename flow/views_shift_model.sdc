# Ascella-LL scan shift for the timing model
# Times in ps, loads in fF.

# scan_clk
# Let scan_clk itself reach every register through the six clock muxes, because a timing model can only carry a clock
# that enters at a port. constraints/shift.sdc names it again at each mux output for the crossings inside the block.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_propagated_clock [get_clocks scan_clk]

# Mode
# Hold test_mode high so that every clock mux passes scan_clk and every synchronized reset stays released.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
set_input_delay 0 -clock scan_clk [get_ports {scan_in[*]}]
set_output_delay 0 -clock scan_clk [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {rx_data0[*] rx_data1[*] rx_data2[*] rx_data3[*] req_valid req_data[*] req_sideband[*] rsp_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {tx_data0[*] tx_data1[*] tx_data2[*] tx_data3[*] req_ready rsp_valid rsp_data[*] rsp_sideband[*] hrdata[*] hreadyout hresp}]
set_input_delay 0 -clock scan_clk $functional_inputs
# Bound the functional inputs to one scan_clk cycle, because the tester holds them still while it shifts.
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
# Bound the functional outputs to one scan_clk cycle, because the tester does not strobe them while it shifts.
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
# Cut hold on the functional inputs, because the tester holds them still in this mode.
set_false_path -hold -from $functional_inputs
# Cut hold on the functional outputs, because nothing samples them in this mode.
set_false_path -hold -to $functional_outputs

# Resets and lane locks
set reset_ports [get_ports {core_rst_n hresetn rx_locked[*]}]
# Bound the resets and locks to one core cycle of func, because test_mode holds their synchronizers released here.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Cut hold on the resets and locks, because they are asynchronous to scan_clk.
set_false_path -hold -from $reset_ports
