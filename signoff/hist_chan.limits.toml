# Histogram partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Outline: about 3:2 at 52% standard-cell utilization of the core outside
# the SRAMs and their halos, from the frozen RTL (1,294.08 um by 865.62 um)
[[goal]]
figure = "die_area_um2"
max = 1121000
