# ===========================================================================
# clock_sinks.tcl : clock arrival at flop and SRAM clock pins
# ===========================================================================

# Flop and SRAM clock pins, as a dict with the keys flop and sram. Spare
# flops, whose clock is tied, are left out.
proc clock_sinks {} {
  set sinks [dict create flop {} sram {}]
  foreach pin [sta::all_registers -clock_pins -clock [all_clocks]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict lappend sinks sram $pin
    } else {
      dict lappend sinks flop $pin
    }
  }
  return $sinks
}

# Arrival of the rising clock edge at a pin in ns, as a dict by corner, on
# the early (min) or late (max) side.
proc rise_latency {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $corner] ||
        ($side eq "min" && $time < [dict get $found $corner]) ||
        ($side eq "max" && $time > [dict get $found $corner])} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Mean late arrival over a list of pins at one corner. The search runs
# first, since path iterators see only arrivals that it has found.
proc mean_latency {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [rise_latency $pin max] $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}
