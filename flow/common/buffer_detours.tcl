# ===========================================================================
# buffer_detours.tcl : chain buffers moved onto their driver's path
# ===========================================================================

# Placement repair left buffers of the SRAM write data chains hundreds of
# microns off the path from their driver to their load: in the partition
# with Metal5 straps, u_bank_even/u_mem0/place4458 (sg13g2_buf_8) sat 260 um
# east of its a21oi_2 driver and 520 um off the way to A_DIN[0], and the
# driver's 373 fF took the path to -0.12 ns at sign-off. A buffer with one
# driver and one load whose position adds more than 100 um to the wire is
# moved to the middle of an L-shaped path from the driver pin, first along
# the y axis and then along x, and the detailed placement that follows takes
# it to the nearest free site. Only buffers on paths under 1.0 ns of setup
# slack are moved, and only where hold has 0.30 ns to spare, because the
# shorter wire makes the path faster at every corner. Clock buffers are left
# alone.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc detour_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved 0
set longest 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
    continue
  }
  if {[string match clkbuf_* [$inst getName]] || [$inst isFixed]} {
    continue
  }

  # One driver in, one load out
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" ||
      [$input_net getSigType] ne "SIGNAL" || [llength [$input_net getITerms]] != 2 ||
      [llength [$input_net getBTerms]] != 0 || [llength [$output_net getBTerms]] != 0} {
    continue
  }
  set driver [$input_net getFirstOutput]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] != 1} {
    continue
  }

  # Wire added by the buffer's position
  lassign [detour_pin_centre $driver] driver_x driver_y
  lassign [detour_pin_centre [lindex $loads 0]] load_x load_y
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set direct [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  set detour [expr {(abs($x - $driver_x) + abs($y - $driver_y) + abs($load_x - $x) + abs($load_y - $y) - $direct) / double($dbu)}]
  if {$detour <= 100.0} {
    continue
  }
  set input_pin [get_pins [$inst getName]/A]
  if {[get_property $input_pin slack_max] >= 1.0 || [get_property $input_pin slack_min] <= 0.30} {
    continue
  }

  # Middle of the L-shaped path
  set half [expr {$direct / 2}]
  set rise [expr {abs($load_y - $driver_y)}]
  if {$half <= $rise} {
    set new_x $driver_x
    set new_y [expr {$driver_y + ($load_y > $driver_y ? $half : -$half)}]
  } else {
    set new_x [expr {$driver_x + ($load_x > $driver_x ? $half - $rise : $rise - $half)}]
    set new_y $load_y
  }
  $inst setLocation [expr {$new_x - [$box getDX] / 2}] [expr {$new_y - [$box getDY] / 2}]
  set longest [expr {max($longest, $detour)}]
  incr moved
}
puts [format "Buffer detours: %d buffers moved onto their driver's path, the longest detour %.0f um" $moved $longest]
