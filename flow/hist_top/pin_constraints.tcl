# ===========================================================================
# pin_constraints.tcl : port groups in bands on the spine's edges
# ===========================================================================

source [file join [file dirname [info script]] pin_bands.tcl]

# A level that names TOP_PIN_FILE, a place_pin for each signal port, has its
# ports placed there, where the placer leaves them, and the bands below are
# not set.
if {[info exists ::env(TOP_PIN_FILE)] && $::env(TOP_PIN_FILE) ne ""} {
  source $::env(TOP_PIN_FILE)
  puts "Pins: placed from [file tail $::env(TOP_PIN_FILE)]"
  return
}

# clk sits on the spine's centre line itself.
set centre_line [spine_centre_line]
set_io_pin_constraint -pin_names clk \
  -region left:[format "%.2f-%.2f" [expr {$centre_line - $::pin_spacing}] [expr {$centre_line + $::pin_spacing}]]

foreach {edge side} {west left east right} {
  foreach band [pin_bands $edge] {
    lassign $band prefix names low high
    if {($high - $low) < [llength $names] * $::pin_spacing} {
      error "[llength $names] $edge pins do not fit in [format %.2f $low] to [format %.2f $high] um"
    }
    set_io_pin_constraint -pin_names $names -region $side:[format "%.2f-%.2f" $low $high]
    puts [format "Pins: %3d %-8s on the %s edge, %.2f to %.2f um" [llength $names] \
      [expr {$prefix eq "" ? "other" : "${prefix}*"}] $edge $low $high]
  }
}
