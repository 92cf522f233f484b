# ===========================================================================
# sram_inputs.tcl : buffers beside SRAM inputs with slow edges
# ===========================================================================

# The SRAM inputs allow 0.595 ns of transition at the slow corner, and the
# ECO's repair_design judges the driver pin, not the far SRAM pin. On the
# partition rebuilt with spare cells, sign-off read A_MEN of the even
# bank's u_mem1 at 0.618 ns, 140 um from its nor2_2 driver, where the flow's
# extraction read 0.550 ns. Every SRAM input other than the clock whose
# transition exceeds 80% of the limit in the flow's extraction gets an
# sg13g2_buf_4 beside it. The pins are collected first, since each
# insertion invalidates the timing.
set sram_input_slew 0.476
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set slow_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
        [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    set slew [get_property $pin slew_max]
    if {$slew ne "INF" && $slew > $sram_input_slew} {
      set box [$iterm getBBox]
      lappend slow_inputs [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}

foreach entry $slow_inputs {
  lassign $entry pin x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list $x $y] \
    -buffer_name eco_sram_in -net_name eco_sram_in_net
}
puts "ECO: [llength $slow_inputs] SRAM inputs over $sram_input_slew ns given a buffer beside them"
