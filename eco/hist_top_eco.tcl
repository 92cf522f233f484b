# ===========================================================================
# hist_top_eco.tcl : setup, hold and electrical repair on the routed top
# ===========================================================================

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------
# The first routed top met setup by 0.15 ns in the flow and missed it by
# 0.10 ns at sign-off, where an a21oi_1 in the m_axis_tready path drove
# 84 fF of wire. Setup is sized to the same margin as in the partition,
# hold is repaired to 0.05 ns, and no hold buffer may take a path under
# 0.50 ns of setup slack.
set hold_margin  0.05
set setup_margin 0.50

source [file join [file dirname [info script]] eco_open.tcl]

# ---------------------------------------------------------------------------
# Long nets near the load limit
# ---------------------------------------------------------------------------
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

source [file join [file dirname [info script]] eco_timing.tcl]

# ---------------------------------------------------------------------------
# Input port paths
# ---------------------------------------------------------------------------
# Flat timing of both levels counts an input's budget from the mean clock
# arrival of every register, the partitions' included, which at the fast
# corner lies 0.20 ns ahead of the TDC lane registers; the top alone counts
# it from its own. Flat hold on tdc_stamp read -0.035 ns where the top read
# +0.035 ns, so register inputs behind input ports keep 0.10 ns more hold.
set port_margin [expr {$hold_margin + 0.10}]
set port_loads {}
foreach pin [hold_endpoints $port_margin -from [all_inputs -no_clocks]] {
  if {[string match */D [get_full_name $pin]]} {
    lappend port_loads $pin
  }
}
patch_hold $port_margin $port_loads

# ---------------------------------------------------------------------------
# Reset synchronizer inputs
# ---------------------------------------------------------------------------
# Shift mode times each reset port into the first stage of its synchronizer
# as data, which the functional constraints here leave untimed, and flat
# timing read hold -0.027 ns on those paths where the top read it met. Each
# flop input that a reset port reaches through buffers and inverters gets a
# delay cell at its pin.
set first_stages {}
foreach port [get_ports rst*] {
  set nets [list [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]]
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend first_stages [sta::find_pin [$iterm getName]]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
foreach pin $first_stages {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name eco_reset_hold -net_name eco_reset_hold_net
}
puts "ECO: [llength $first_stages] reset synchronizer inputs given a delay cell"

# Delay cells that repair put on SRAM inputs are moved beside those pins.
source [file join [file dirname [info script]] ../flow/common/sram_drivers.tcl]

source [file join [file dirname [info script]] eco_close.tcl]
