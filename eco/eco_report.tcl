# ===========================================================================
# eco_report.tcl : worst slack and electrical state of an ECO
# ===========================================================================

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "ECO %-6s %-5s setup WNS %7.3f  hold WNS %7.3f  TNS %7.3f" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts "ECO $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
}
