# ===========================================================================
# sram_drivers.tcl : buffers that feed SRAM pins moved beside them
# ===========================================================================

# Placement repair put some buffers that drive only SRAM inputs on the far
# side of their SRAM, and global routing then took those nets round the
# macro: u_bank_even/u_mem1/place4477 sat 290 um from A_DIN[22] and the path
# into it missed setup by 0.40 ns. Every buffer or delay cell whose loads are
# all pins of one SRAM is moved onto the middle of those pins, and the
# detailed placement that follows takes it to the nearest free site. A
# partition's pins are left alone.
set block [ord::get_db_block]
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
    continue
  }
  if {[string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  set macros {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output || [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_antennanp]} {
      continue
    }
    lappend loads $iterm
    lappend macros [$iterm getInst]
  }
  set macros [lsort -unique $macros]
  if {[llength $loads] == 0 || [llength $macros] != 1 ||
      ![string match RM_IHPSG13_* [[[lindex $macros 0] getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 20.0} {
    set farthest [expr {max($farthest, $distance)}]
    $inst setLocation $x $y
    incr moved
  }
}
puts [format "SRAM drivers: %d moved beside their pins, the farthest from %.0f um" $moved $farthest]
