# ===========================================================================
# long_nets.tcl : long nets near the load limit split halfway
# ===========================================================================

# repair_design times new wires without parasitics here, so it leaves long
# nets that the extraction puts just under the 300 fF limit: with the port
# registers at the spine's east edge, sign-off read 309 fF on
# u_regs/_1201_, an sg13g2_inv_1 at the centre driving an a21oi_1 940 um
# east, where the flow read 277 fF. The kit's output limit is 300 fF for
# each unit of drive strength, and every net over 80% of its driver's
# limit in the flow's extraction gets an sg13g2_buf_4 halfway to its loads
# beyond half its reach, which then drives those loads.
set dbu [$block getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {![regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> strength]} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || [sta::Net_capacitance $sta_net [sta::find_scene slow] max] < $strength * 240e-15} {
    continue
  }
  lappend long_nets $net
}
set split 0
foreach net $long_nets {
  set driver [$net getFirstOutput]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $iterm $x $y $distance]
    set reach [expr {max($reach, $distance)}]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y distance
    if {$distance > $reach / 2} {
      lappend far [sta::find_pin [$iterm getName]]
      incr sum_x $x
      incr sum_y $y
    }
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -load_pins $far \
    -location [list $x $y] -buffer_name eco_long -net_name eco_long_net
  incr split
}
puts "ECO: $split nets over 80% of their load limit given a buffer halfway to their far loads"
