# Ascella-LL scan shift mode
# Times in ps, loads in fF.

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Domain clocks
# Name scan_clk again at the output of each domain's clock mux, so that paths between domains keep their own bounds.
foreach {name mux} {
    scan_core_clk u_core_clock_mux
    scan_rx_clk0 u_rx_clock_mux0
    scan_rx_clk1 u_rx_clock_mux1
    scan_rx_clk2 u_rx_clock_mux2
    scan_rx_clk3 u_rx_clock_mux3
    scan_hclk u_hclk_mux
} {
    set mux_output [get_pins -of_objects [get_cells $mux.u_mux] -filter "direction == output"]
    # Create the domain clock on the AND-OR cell that passes scan_clk, because in shift every domain runs on scan_clk through its own mux.
    create_generated_clock -name $name -source [get_ports scan_clk] -combinational $mux_output
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

source /opt/signoff/sdc.tcl

# Scan chains
# Time each chain's ports against its own domain clock, because scan_clk itself reaches no register.
foreach {chains clock} {
    {0} scan_rx_clk0
    {1} scan_rx_clk1
    {2} scan_rx_clk2
    {3} scan_rx_clk3
    {4} scan_hclk
    {5 6 7 8 9 10 11 12 13 14 15} scan_core_clk
} {
    set scan_outside [at_mean_arrival $clock]
    foreach chain $chains {
        set_input_delay {*}$scan_outside -min 0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$scan_outside -max 2000 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$scan_outside -min 0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$scan_outside -max 2000 [get_ports "scan_out\[$chain\]"]
    }
}

# Functional ports
set functional_inputs [get_ports {rx_data0[*] rx_data1[*] rx_data2[*] rx_data3[*] req_valid req_data[*] req_sideband[*] rsp_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {tx_data0[*] tx_data1[*] tx_data2[*] tx_data3[*] req_ready rsp_valid rsp_data[*] rsp_sideband[*] hrdata[*] hreadyout hresp}]
# Start the functional inputs at their own domain's clock, so that the bound below has a launch point on the plain capture flops.
foreach lane {0 1 2 3} {
    set_input_delay 0 -clock scan_rx_clk$lane [get_ports "rx_data$lane\[*\]"]
}
set_input_delay 0 -clock scan_core_clk [get_ports {req_valid req_data[*] req_sideband[*] rsp_ready}]
set_input_delay 0 -clock scan_hclk [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
# Bound the functional inputs to one scan_clk cycle, because the tester holds them still while it shifts and no scan flop takes its data input.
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

# Domain crossings
# In shift only the plain first stages of the synchronizers take their data input, and no chain crosses a domain.
foreach lane {0 1 2 3} {
    # Bound the lane to core paths to one core cycle of func, as in that mode.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_rx_clk$lane] -to [get_clocks scan_core_clk]
    # Bound the core to lane paths to one lane cycle of func, as in that mode.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_core_clk] -to [get_clocks scan_rx_clk$lane]
    # Cut hold from lane to core, because only synchronizer first stages capture across the boundary in shift.
    set_false_path -hold -from [get_clocks scan_rx_clk$lane] -to [get_clocks scan_core_clk]
    # Cut hold from core to lane for the same reason.
    set_false_path -hold -from [get_clocks scan_core_clk] -to [get_clocks scan_rx_clk$lane]
}
# Bound the register interface paths to one core cycle of func, as in that mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_hclk] -to [get_clocks scan_core_clk]
# Bound the paths back to the register interface likewise.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_core_clk] -to [get_clocks scan_hclk]
# Cut hold from hclk to core, because only synchronizer first stages capture across the boundary in shift.
set_false_path -hold -from [get_clocks scan_hclk] -to [get_clocks scan_core_clk]
# Cut hold from core to hclk for the same reason.
set_false_path -hold -from [get_clocks scan_core_clk] -to [get_clocks scan_hclk]
