# ===========================================================================
# hist_chan_leaves.tcl : late clock leaves moved to a nearer sibling driver
# ===========================================================================

# The tree builder hung two leaf buffers of the filter (clkbuf_leaf_17 and
# clkbuf_leaf_18, 16 flops) on a level-5 buffer 300 um away, while a sibling
# of that buffer, with the same parent, stood 40 um from them. The long wire
# made those 16 flops the latest of the partition by 0.09 ns, and the other
# four leaves of the same buffer the next latest, which took the partition's
# clock spread to 0.302 ns at sign-off against the 0.30 ns share of the
# specification (section 7.3).
#
# A leaf buffer is moved when its latest sink arrives more than LATE after
# the partition's earliest sink at the slow corner, in the flow's extraction,
# and a sibling of its driver (same parent net, same master, driving clock
# buffers) lies at less than half the distance of its own driver. The
# sibling takes it when it has room under the fanout limit of 8, counting
# its dummy loads, of which as many are removed as the move needs. Leaves
# that are not late stay where the tree builder hung them, since moving
# them would unbalance a balanced tree.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_results $::env(ECO_RESULTS)
source [file join [file dirname [info script]] eco_spef.tcl]
read_eco_spef $eco_results/6_1_eco_before.spef

source [file join [file dirname [info script]] ../flow/hist_chan/clock_sinks.tcl]

set late_ns     0.25
set fanout_max  8

# ---------------------------------------------------------------------------
# Arrivals at the slow corner
# ---------------------------------------------------------------------------
sta::worst_slack_cmd max
set sinks [clock_sinks]
set earliest 1e9
set leaf_latest [dict create]
foreach pin [concat [dict get $sinks flop] [dict get $sinks sram]] {
  set early [dict get [rise_latency $pin min] slow]
  set late  [dict get [rise_latency $pin max] slow]
  set earliest [expr {min($earliest, $early)}]
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "Leaves: no driver at [get_full_name $pin]"
  }
  set leaf [$driver getInst]
  if {![dict exists $leaf_latest [$leaf getName]] || $late > [dict get $leaf_latest [$leaf getName]]} {
    dict set leaf_latest [$leaf getName] $late
  }
}
puts [format "Leaves: earliest sink %.3f ns at the slow corner, late after %.3f ns" $earliest \
  [expr {$earliest + $late_ns}]]

# ---------------------------------------------------------------------------
# Tree helpers
# ---------------------------------------------------------------------------
proc input_net {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    return NULL
  }
  return [$input getNet]
}

proc driver_inst {inst} {
  set net [input_net $inst]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  return [[$net getFirstOutput] getInst]
}

proc output_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc distance {first second} {
  global dbu
  lassign [$first getLocation] x y
  lassign [$second getLocation] u v
  expr {(abs($x - $u) + abs($y - $v)) / double($dbu)}
}

proc is_dummy {inst} {
  expr {[string match clkload* [$inst getName]]}
}

proc drives_buffers {inst} {
  foreach load [output_loads $inst] {
    if {![is_dummy $load] && ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Moves
# ---------------------------------------------------------------------------
# Fillers go as in the ECO, since the routing session places them again
# where a dummy load stood, and the global router follows the edits.
remove_fillers
global_route -start_incremental

set changed_nets {}
set moves 0
foreach name [lsort [dict keys $leaf_latest]] {
  set latest [dict get $leaf_latest $name]
  if {$latest - $earliest <= $late_ns} {
    continue
  }
  set leaf [$block findInst $name]
  set driver [driver_inst $leaf]
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]] || $driver eq "NULL"} {
    puts [format "Leaves: %s late at %.3f ns, not a buffer below a buffer, left" $name $latest]
    continue
  }
  set parent [driver_inst $driver]
  set own [distance $leaf $driver]
  set best ""
  set best_distance [expr {$own / 2.0}]
  if {$parent ne "NULL"} {
    foreach sibling [output_loads $parent] {
      if {$sibling eq $driver || [[$sibling getMaster] getName] ne [[$driver getMaster] getName] ||
          ![drives_buffers $sibling]} {
        continue
      }
      set real 0
      foreach load [output_loads $sibling] {
        if {![is_dummy $load]} {
          incr real
        }
      }
      if {$real + 1 > $fanout_max} {
        continue
      }
      set gap [distance $leaf $sibling]
      if {$gap < $best_distance} {
        set best $sibling
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    puts [format "Leaves: %s late at %.3f ns, %.0f um from %s, no nearer sibling with room, left" \
      $name $latest $own [$driver getName]]
    continue
  }

  # Dummy loads make room on the sibling's net
  set target_net [[$best findITerm X] getNet]
  while {[llength [output_loads $best]] + 1 > $fanout_max} {
    set dummy ""
    foreach load [output_loads $best] {
      if {[is_dummy $load]} {
        set dummy $load
        break
      }
    }
    puts "Leaves: dummy load [$dummy getName] removed from [$target_net getName]"
    odb::dbInst_destroy $dummy
  }
  set source_net [input_net $leaf]
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $target_net
  foreach net [list $source_net $target_net] {
    if {[lsearch -exact $changed_nets $net] < 0} {
      lappend changed_nets $net
    }
  }
  incr moves
  puts [format "Leaves: %s late at %.3f ns moved from %s (%.0f um) to %s (%.0f um)" \
    $name $latest [$driver getName] $own [$best getName] $best_distance]
}
puts "Leaves: $moves leaf buffers moved"

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
# The changed nets lose their wires and are routed afresh along new guides.
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
orfs_write_db $eco_results/6_0_eco_grt.odb
