# ===========================================================================
# sram_outputs.tcl : buffers at long SRAM output nets
# ===========================================================================

# An SRAM output pin may drive 64 fF. Sign-off read the partition's
# B_DOUT[5] at 65.1 fF where the flow's extraction read 51.5 fF, 26% more,
# so each SRAM output net above 45 fF in the flow's extraction gets a buffer
# at its pin, which then drives the wire to the read register. The caller has
# read the extracted parasitics and opened an incremental global route.
set sram_output_limit 45e-15
set scene [sta::find_scene slow]
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]

set long_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [[sta::find_pin [$iterm getName]] net]
    if {[$net capacitance $scene max] > $sram_output_limit} {
      set box [$iterm getBBox]
      lappend long_outputs [list [get_full_name $net] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}

foreach entry $long_outputs {
  lassign $entry name x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name -location [list $x $y] \
    -buffer_name eco_sram_out -net_name eco_sram_out_net
}
puts "ECO: [llength $long_outputs] SRAM output nets given a buffer at the pin"
