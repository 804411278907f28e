# Epimedium-MAC: the specification's limits for the flat block epimac
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.6

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.969697
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.939394
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 1.241212
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.060]

[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.5]
against = "pin"

[[timing.port]]
name = ["tx_block*", "tx_valid*"]
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["tx_ready*"]
modes = ["func"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["time_*"]
modes = ["func"]
input_ns = [0.0, 0.39]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeram7_64x28 = 1.0

[[goal]]
figure = "bench_cycles_per_kbeat"
max = 1320

[[goal]]
figure = "bench_rx_latency_cycles"
max = 18

# Fixed outline from RTL freeze: core 236.412 x 147.690 um (1.6:1, 52% start)
[[goal]]
figure = "die_area_um2"
max = 35961
