# Histogram partition, 125 MHz grade: the specification's limits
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
period_ns = 8.00
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Outline: the 115 MHz partition's (about 3:2, 52% standard-cell
# utilization), so that the grade is a drop-in in the same top outline
[[goal]]
figure = "die_area_um2"
max = 1121000
