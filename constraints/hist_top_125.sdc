# ===========================================================================
# hist_top_125.sdc : top level, 125 MHz grade, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk -period 8.00 [get_ports clk]

# clk_axi is clk through the gate whose enable toggles every cycle, so its
# edges are the first, second and fifth edges of clk. The clock is
# combinational so that its latency is traced through the gate's clock arc
# and not through the toggle register that drives the enable.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} -combinational \
  [get_pins u_clock_reset/u_axi_gate/u_cell/GCLK]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
# Hold scan_en and test_mode at 0 in sign-off only. The implementation flow
# reads this file with both free, so that hold repair also covers shift paths.
# Both are static in this mode, so the flow leaves setup from them untimed,
# as the case analysis does in sign-off. Otherwise repair works on the reset
# bypass and the partitions' scan enable, which miss 8.00 ns by up to 2.2 ns
# and are timed in the shift mode at 40 ns.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival, by the sign-off SDC procedures.
# A sign-off session has them loaded; the flow names them in SIGNOFF_SDC_PROCS.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_PROCS)
}
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival clk_axi]

# ---------------------------------------------------------------------------
# TDC lanes, west edge
# ---------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 3.50 [get_ports {tdc_valid* tdc_stamp*}]
set_input_delay  {*}$core_clock -min 0.00 [get_ports {tdc_valid* tdc_stamp*}]
set_output_delay {*}$core_clock -max 3.50 [get_ports tdc_ready*]
set_output_delay {*}$core_clock -min 0.00 [get_ports tdc_ready*]

# ---------------------------------------------------------------------------
# Encoder samples, west edge
# ---------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 3.90 [get_ports {enc_valid enc_angle*}]
set_input_delay  {*}$core_clock -min 0.00 [get_ports {enc_valid enc_angle*}]

# ---------------------------------------------------------------------------
# Point stream, east edge
# ---------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 4.30 [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0.00 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 4.30 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$core_clock -min 0.00 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]

# ---------------------------------------------------------------------------
# AXI4-Lite, east edge
# ---------------------------------------------------------------------------
set axi_inputs  [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                            s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp*
                            s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

set_input_delay  {*}$axi_clock -max 7.80 $axi_inputs
set_input_delay  {*}$axi_clock -min 0.00 $axi_inputs
set_output_delay {*}$axi_clock -max 7.80 $axi_outputs
set_output_delay {*}$axi_clock -min 0.00 $axi_outputs

# The phase output is a clk register that the master samples on clk.
set_output_delay {*}$core_clock -max 3.90 [get_ports s_axil_phase]
set_output_delay {*}$core_clock -min 0.00 [get_ports s_axil_phase]

# ---------------------------------------------------------------------------
# Scan ports, idle in this mode
# ---------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 4.00 [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$core_clock -min 0.00 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_clock -max 4.00 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.00 [get_ports scan_out*]

# With scan_en low no register takes its scan input, and the tester reads
# scan_out only in shift. Setup on these ports is timed in the shift mode at
# 25 MHz, and hold stays checked here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# Both resets enter two-stage synchronizers on clk. Bound the wire to the
# first stage to one period and drop the hold check, which has no meaning
# for an input that is asynchronous to clk.
set_input_delay {*}$core_clock 0.00 [get_ports {rst_n rst_axi_n}]
set_max_delay 8.00 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
