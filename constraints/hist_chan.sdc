# ===========================================================================
# hist_chan.sdc : histogram partition, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 8.70 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 $outputs
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every input is registered at the partition edge and every output leaves a
# register. The top drives the inputs from its fan-out registers in the
# spine, which took at most 2.5 ns of the cycle (rst_n) in release 1.2, so
# an input keeps 3.5 ns outside and leaves the partition 8.70 - 0.26 - 3.5 =
# 4.94 ns. The record and status outputs run up to 900 um across the spine
# into the merger, which took 4.45 to 4.55 ns from the west partitions, so
# the outputs get 4.8 ns outside and the partition 8.70 - 0.26 - 4.8 =
# 3.64 ns from register to pin. The minimum of 0.10 ns is less than the
# clock to output of any top register at the fast corner.
# Budgets count from the mean clock arrival, by the sign-off SDC procedures.
# A sign-off session has them loaded; the flow names them in SIGNOFF_SDC_PROCS.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_PROCS)
}
set outside [at_mean_arrival clk]

# Reset, photon, column close, configuration, point handshake and test inputs
set_input_delay  {*}$outside -max 3.50 $inputs
set_input_delay  {*}$outside -min 0.10 $inputs

# Point record, status and scan outputs
set_output_delay {*}$outside -max 4.80 $outputs
set_output_delay {*}$outside -min 0.00 $outputs
