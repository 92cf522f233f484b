# ===========================================================================
# hist_chan_125.toml : sign-off of the partition, 125 MHz grade
# ===========================================================================

include = "signoff/hist_chan_125.limits.toml"
design  = "designs/hist_chan_125.json"

# Power run and its window: workload and sustained, or idle and idle
[vars]
power_test   = "workload"
power_window = "sustained"

[files]
synth = "build/hist_chan_125/results/1_2_yosys.v"
odb   = "build/hist_chan_125/results/6_final.odb"
gds   = "build/hist_chan_125/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Calibration table of the top, which the top's bench instantiates
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hist_chan_125.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hist_chan_shift.sdc"]

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Partition port budgets
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.10, 3.50]
output_ns = [0.00, 4.80]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.10, 16.0]
output_ns = [0.00, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Record bits that the top fills in
[[allow]]
what   = "constant_output"
names  = ["pt_data[20]", "pt_data[21]", "pt_data[23]"]
reason = "the channel and last-of-column bits of a record are zero at the partition and are set by the top's merger"

# Power workload
[power]
workload = "test=$power_test"
from_ns  = "${power_window}_start_ns"
to_ns    = "${power_window}_end_ns"
