# ===========================================================================
# hist_chan_eco.tcl : hold and electrical repair on the routed partition
# ===========================================================================

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------
# Sign-off extracts its slow corner with about 12% more capacitance than the
# flow's rules and its fast corner with about 11% less. On the first routed
# partition the flow's extraction read hold 0.04 ns worse than sign-off at
# the slow corner and 0.01 ns worse at the fast corner, and setup 0.36 ns
# better. At a repair to 0.05 ns, sign-off read the bank SRAM data and
# address inputs 0.031 ns (125 MHz grade) and -0.022 ns (release 1.4) at
# the fast corner. Those inputs have over 0.5 ns of setup slack, so hold is
# repaired to 0.10 ns, no hold buffer may take a path under 0.50 ns of
# setup slack, and loads and transitions keep 20%.
set hold_margin  0.10
set setup_margin 0.50

source [file join [file dirname [info script]] eco_open.tcl]

source [file join [file dirname [info script]] sram_inputs.tcl]
source [file join [file dirname [info script]] slow_drivers.tcl]
source [file join [file dirname [info script]] long_nets.tcl]

# ---------------------------------------------------------------------------
# Drain bus
# ---------------------------------------------------------------------------
# The drain bus runs from each bank across an inner SRAM to the readout
# band, from double-strength gates that still switch in 1.6 ns and more.
# Sign-off read a drain path 0.52 ns slower than the flow's extraction does.
# Each net that a bank drives out of itself, whose driver switches slower
# than 1.0 ns and whose loads lie over 150 um away, gets a strong buffer
# beside its driver. Nets inside a bank are left alone: their slow edges
# hold the paths into the SRAM write data inputs, and buffered they missed
# hold by up to 0.25 ns.
set dbu [$block getDbUnitsPerMicron]
set crossing {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL" ||
      ![regexp {^(u_bank_[a-z]+)/} [[$driver getInst] getName] -> bank]} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {[get_property $pin slew_max] < 1.0} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set far 0
  foreach load [$net getITerms] {
    if {$load eq $driver} {
      continue
    }
    if {[string match $bank/* [[$load getInst] getName]]} {
      set far 0
      break
    }
    lassign [[$load getInst] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > 150 * $dbu} {
      set far 1
    }
  }
  if {$far} {
    lappend crossing [list [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
foreach entry $crossing {
  lassign $entry name x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $name -location [list $x $y] \
    -buffer_name eco_long -net_name eco_long_net
}
puts "ECO: [llength $crossing] long nets given a buffer at their driver"

source [file join [file dirname [info script]] eco_timing.tcl]

# Delay cells that repair put on SRAM inputs are moved beside those pins,
# as in the flow: one left far from its pin took A_DIN[7] to 0.601 ns of
# transition against the pin's 0.595 ns.
source [file join [file dirname [info script]] ../flow/common/sram_drivers.tcl]
source [file join [file dirname [info script]] ../flow/common/buffer_detours.tcl]

source [file join [file dirname [info script]] eco_close.tcl]
