# ===========================================================================
# handoff_sta.tcl : one level timed from its hand-off views
# ===========================================================================

source [file join [file dirname [info script]] session_procs.tcl]

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set level  $::env(HANDOFF_LEVEL)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty [require $lib]
}
read_verilog [require $::env(HANDOFF_NETLIST)]
if {[catch {link_design -no_black_boxes $level} linked] || !$linked} {
  fail "link of $level failed: $linked"
}

# The constraints go before the parasitics, so that the port loads are
# part of the nets that the SPEF annotates.
puts "handoff_sta: constraints of $mode begin"
read_sdc [require $::env(HANDOFF_SDC)]
puts "handoff_sta: constraints of $mode end"
read_spef [require $::env(HANDOFF_SPEF)]

set missing [unannotated_drivers]
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers without parasitics, first [lrange $missing 0 4]"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
# Sign-off's setup and hold figures take recovery, removal and clock gating
# checks with the data checks, so they are enabled here as well.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts [format "FIGURE setup %s %s %.6f" $mode $corner [worst_slack -max]]
puts [format "FIGURE hold %s %s %.6f"  $mode $corner [worst_slack -min]]

report_checks -path_delay max -group_path_count 5 -digits 4 > $::env(HANDOFF_REPORTS)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 4 > $::env(HANDOFF_REPORTS)/hold.rpt

# ---------------------------------------------------------------------------
# Constraints as the timer holds them
# ---------------------------------------------------------------------------
# Written in the units of sign-off's own record of its constraints. The
# clock arrival at each reference pin of either file is printed too,
# because budgets on different pins are compared through those arrivals.
set_cmd_units -time ns -capacitance fF -resistance kohm
set effective $::env(HANDOFF_REPORTS)/effective.sdc
write_sdc -no_timestamp -digits 6 $effective

set references {}
foreach sdc [list $effective $::env(HANDOFF_SIGNOFF_SDC)] {
  if {![file isfile $sdc]} {
    continue
  }
  set stream [open $sdc]
  foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [read $stream]] {
    dict set references $pin 1
  }
  close $stream
}
foreach pin [dict keys $references] {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    fail "reference pin $pin is not in the netlist"
  }
  puts [format "ARRIVAL %s %.6f %.6f" $pin [get_property $found arrival_min_rise] [get_property $found arrival_max_rise]]
}

puts "handoff_sta: $level $mode $corner done"
