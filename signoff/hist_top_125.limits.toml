# Histogrammer top level, 125 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.00
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 16.00
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# TDC lanes, west edge
[[timing.port]]
name = "tdc_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Encoder samples, west edge
[[timing.port]]
name = "enc_*"
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Point stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite phase, east edge, on clk
[[timing.port]]
name = "s_axil_phase"
modes = ["func"]
output_ns = [0.0, 3.9]
load_ff = 20

# AXI4-Lite, east edge, on clk_axi
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan, in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and column close latency, from the workload run
[[goal]]
figure = "bench_photons_per_cycle"
min = 4.0

[[goal]]
figure = "bench_close_latency_cycles"
max = 550

# Outline: the 115 MHz top's, so that the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 5591000
