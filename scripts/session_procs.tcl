# ===========================================================================
# session_procs.tcl : failure and file checks of a scripted session
# ===========================================================================

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

# Loaded driver pins that the parasitics leave unannotated. Drivers without
# a load (the tree's dummy loads, unused SRAM outputs) have no wire to
# annotate and are left out.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ([$pin net] ne "NULL" && [llength [get_pins -of_objects [$pin net]]] > 1)} {
      lappend missing $name
    }
  }
  return $missing
}
