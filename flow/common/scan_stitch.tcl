# ===========================================================================
# scan_stitch.tcl : two scan chains stitched by location
# ===========================================================================

# The scan flops are split at their median along SCAN_SPLIT_AXIS (x or y)
# into two chains, numbered as in SCAN_CHAINS, the lower half first. Each
# chain runs through 25 um columns, starting at the edge that SCAN_PIN_EDGE
# names (east or west, where its scan pins sit): away from the pins in every
# other column and back in the columns between, so that it starts and ends
# near its pins.
set column_width 25.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set flops  [lsort -real -index [expr {$::env(SCAN_SPLIT_AXIS) eq "x" ? 1 : 2}] $flops]
set half   [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# First stages of the reset synchronizers: scan flops whose data input
# comes from a port of SCAN_RESET_PORTS through buffers and inverters alone,
# exactly one for each port
proc from_reset_port {iterm ports} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $ports} {
        return [$bterm getName]
      }
    }
    set inputs {}
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs $input
          }
        }
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set reset_ports  [expr {[info exists ::env(SCAN_RESET_PORTS)] ? $::env(SCAN_RESET_PORTS) : {}}]
set first_stages {}
set stage_ports  [dict create]
foreach member $flops {
  set inst [lindex $member 0]
  set port [from_reset_port [$inst findITerm D] $reset_ports]
  if {$port ne ""} {
    lappend first_stages [$inst getName]
    dict lappend stage_ports $port [$inst getName]
    puts "Synchronizer first stage: [$inst getName] ($port)"
  }
}
foreach port $reset_ports {
  set found [expr {[dict exists $stage_ports $port] ? [llength [dict get $stage_ports $port]] : 0}]
  if {$found != 1} {
    error "scan_stitch: $found synchronizer first stages found for the port $port"
  }
}

proc chain_order {members column_width from_east first_stages} {
  set columns [dict create]
  foreach member $members {
    dict lappend columns [expr {int(floor([lindex $member 1] / $column_width))}] $member
  }
  set indices [lsort -integer [expr {$from_east ? "-decreasing" : "-increasing"}] [dict keys $columns]]
  set outward {}
  set inward  {}
  foreach index $indices {
    if {($index - [lindex $indices 0]) % 2 == 0} {
      lappend outward $index
    } else {
      set inward [linsert $inward 0 $index]
    }
  }
  set order {}
  set upward 1
  foreach index [concat $outward $inward] {
    set column [lsort -real -index 2 -increasing [dict get $columns $index]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }

  # A chain must not end on the first stage of a reset synchronizer, whose
  # output would then also drive scan_out.
  for {set moved 0} {$moved < [llength $order]} {incr moved} {
    set last [[lindex $order end 0] getName]
    if {$last ni $first_stages} {
      break
    }
    puts "Scan chain end moved off synchronizer first stage $last"
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  if {$moved == [llength $order]} {
    error "scan_stitch: every flop of a chain is a synchronizer first stage"
  }
  return $order
}

proc output_net {block inst index} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_net_$index"]
    $output connect $net
  }
  return $net
}

set from_east [expr {$::env(SCAN_PIN_EDGE) eq "east"}]
set link 0
foreach chain $chains number $::env(SCAN_CHAINS) {
  set order [chain_order $chain $column_width $from_east $first_stages]
  set scan_in  [$block findBTerm "scan_in\[$number\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net_$number"]
    $scan_in connect $previous
  }
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst [incr link]]
  }

  # The RTL ties the scan outputs low: free them from their tie cells.
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set old_net  [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous
  puts "Scan chain $number: [llength $order] flops"
}
