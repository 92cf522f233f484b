# ===========================================================================
# hist_top_125.toml : sign-off of the top level, 125 MHz grade
# ===========================================================================

include = "signoff/hist_top_125.limits.toml"
design  = "designs/hist_top_125.json"

[vars]
power_test   = "workload"
power_window = "sustained"
chan_views   = "build/hist_chan_125/views"

[files]
synth = "build/hist_top_125/results/1_2_yosys.v"
odb   = "build/hist_top_125/results/6_final.odb"
gds   = "build/hist_top_125/results/6_final.gds"

# Drop-in for the release top: the same ports, pin shapes, pin order and outline
[frozen]
start  = "build/hist_top/results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in for the release top, a layout of its own from the same RTL, so only its outline, ports and pins are held to the release's routed top"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "hist_chan"
lef  = "$chan_views/hist_chan.lef"
gds  = "build/hist_chan_125/results/6_final.gds"
lib  = { slow = "$chan_views/hist_chan_slow.lib", typical = "$chan_views/hist_chan_typ.lib", fast = "$chan_views/hist_chan_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hist_top_125.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hist_top_shift.sdc"]

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Ports that the specification gives no budget in a mode
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Power workload
[power]
workload = "test=$power_test"
from_ns  = "${power_window}_start_ns"
to_ns    = "${power_window}_end_ns"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_axi_n"]
modes  = ["func"]
reason = "each reset port enters its own two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rst_axi_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizers in scan, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs are read only while scan_en is 1; in functional mode no register takes them"

# Write response bit 0
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of BRESP, which would mark EXOKAY or DECERR, is always 0"

# Byte offset of the word-wide registers
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is 32 bits wide and word aligned, so the byte offset within a word selects nothing"
