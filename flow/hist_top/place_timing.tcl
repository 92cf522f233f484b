# ===========================================================================
# place_timing.tcl : slow-corner timing of the placed top
# ===========================================================================

# The placed database is timed in the functional mode, as sign-off reads it:
# slow Liberty only, scan_en and test_mode held at 0, placement parasitics.

# The global routed database is timed in the same way, on its routes and
# its built clock tree.
set stage [expr {[info exists ::env(TOP_TIMING_STAGE)] ? $::env(TOP_TIMING_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

set ::env(SIGNOFF_MODE) func
# On a built tree the port budgets count from the mean clock arrival, which
# the sign-off SDC procedures measure only when told that the tree exists.
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
