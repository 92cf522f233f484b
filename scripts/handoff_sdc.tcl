# ===========================================================================
# handoff_sdc.tcl : port budget references of one mode and corner
# ===========================================================================

source [file join [file dirname [info script]] session_procs.tcl]

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

set run    $::env(HANDOFF_RUN)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set table  [open $::env(HANDOFF_TABLE) w]

# ---------------------------------------------------------------------------
# Layout as sign-off reads it
# ---------------------------------------------------------------------------
# The session is openroad with the sign-off run's own database, because
# the register list of at_mean_arrival leaves out the macros, which it
# finds through the database. In sta alone the SRAMs would count as
# registers and move the mean.
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty [require $lib]
}
read_db [require $run/layout/final.odb]

# A flat layout has slashes in its names, so its SPEF may use another
# divider, which the reader must be told.
set spef [require $run/parasitics/$corner.spef]
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------
source [require $::env(SIGNOFF_SDC_PROCS)]
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $::env(HANDOFF_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}

# A load on a supply port crashes the timer, and all_outputs holds them
# in a database session.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::supply_$command
  proc ::sta::set_$command {port args} [format {
    if {[sta::port_direction $port] ni {power ground}} {
      ::sta::supply_%s $port {*}$args
    }
  } $command]
}

# Each reference is written down as the SDC asks for it, with the arrival
# of every register of its clock, so that the pins of other corners can be
# ranked here too.
rename at_mean_arrival resolve_mean_arrival
proc at_mean_arrival {clock} {
  global table
  set words [resolve_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} {
    fail "$clock has no reference pin in this session: $words"
  }
  set name [sta::get_name [sta::find_clock $clock]]
  set pin [lindex $words end]
  lassign [::clock_arrival::measure $name] name pins means
  puts $table "reference\t$name\t[sta::get_full_name $pin]\t[ns [lindex $means 1]]"
  dict for {sink corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$sink vertices] 0] rise 1]
    if {[dict exists $rising $name]} {
      puts $table "sink\t$name\t[sta::get_full_name $sink]\t[ns [lindex [dict get $rising $name] 1]]"
    }
  }
  return $words
}

cd $::env(HANDOFF_ROOT)
foreach sdc $::env(HANDOFF_SDC) {
  source [require $sdc]
}

close $table
puts "handoff_sdc: $mode $corner done"
