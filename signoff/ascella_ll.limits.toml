# Ascella-LL block limits from the specification: clocks, port budgets,
# routing layers, static IR drop, macro power for IR, size ceiling and throughput.
kind = "block"
kit = "asap7"
cells = 100000                 # size ceiling; the first synthesis gave about 73,000 cells

[limits]
ir_drop_pct = 2                # static drop per rail

[routing]
top_layer = "M7"               # signal layers M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
corner = "SS"                  # IR drop is a target at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

# Periods by mode: functional clocks in func, the tester clock in shift.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 0.9997             # 1.0 GHz +300 ppm

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

# Uncertainty, [hold, setup], in every mode.
[[timing.clock]]
name = ["hclk"]
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# PHY receive: data changes 100 to 450 ps after the rx_clk edge at the pin.
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.10, 0.45]
against = "pin"

# PHY transmit on core_clk.
[[timing.port]]
name = ["tx_data*"]
modes = ["func"]
output_ns = [0.0, 0.40]

# Transaction layer, north edge.
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# AHB-Lite, west edge.
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.10]
output_ns = [0.0, 1.10]

# Throughput: one flit per core cycle in each direction, skip-set cycles left out.
[[goal]]
figure = "bench_tx_flit_rate_pct"
min = 100

[[goal]]
figure = "bench_rx_flit_rate_pct"
min = 100

# Outline frozen with the RTL: 422.82 x 93.96 um, 4.5:1 at 53% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 39720
max = 39736
