# ===========================================================================
# cts_repair.tcl : constraints on the built tree, then timing repair
# ===========================================================================

source [file join [file dirname [info script]] clock_sinks.tcl]

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
# The flow has unset SDC_FILE by this stage: CHAN_SDC carries the path.
set ::clock_tree_built 1
read_sdc $::env(CHAN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Flops on branch nets moved to leaves
# ---------------------------------------------------------------------------
# The tree builder can hang a flop straight on a branch buffer, one level
# above the leaves. Such a flop is clocked about 0.2 ns early, which alone
# took the spread past 0.30 ns. It is moved to the nearest leaf net that has
# room under the fanout limit of 8.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

proc leaf_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set moved 0
foreach pin [dict get [clock_sinks] flop] {
  set iterm  [sta::sta_to_db_pin $pin]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {[string match clkbuf_leaf_* [$driver getName]] || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  set distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance && [leaf_fanout $net] < 8} {
      set nearest  $net
      set distance $d
    }
  }
  if {$nearest ne ""} {
    $iterm disconnect
    $iterm connect $nearest
    incr moved
  }
}
puts "Clock: $moved flops moved from branch nets to leaf nets"
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Branch buffers over the leaves
# ---------------------------------------------------------------------------
# The tree builder put several buffers of the level above the leaves beside
# the inner even SRAM, up to 370 um from the leaves they drive in the even
# bank channel. Each such buffer then drove about 2 mm of resistive wire:
# routed, its far leaves saw a 0.41 ns transition and clocked the bank's
# flops 0.32 ns after the earliest flops, against a spread of 0.30 ns. A
# buffer that drives only leaf buffers is moved onto their centroid when that
# lies over 60 um away, so that one wire runs to it and short ones fan out.
set centred 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  set only_leaves 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      set only_leaves 0
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$only_leaves || $count == 0} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 60 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $x $y
    incr centred
  }
}
puts "Clock: $centred branch buffers moved onto their leaves"
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock pins against the flops
# ---------------------------------------------------------------------------
# Placement estimates put the SRAM clock pins about 0.1 ns ahead of the
# flops' mean, but they overstate the flops' wire delay and understate the
# SRAM branch nets: extracted, the SRAMs sat 0.04 to 0.11 ns behind the
# flops' mean. No delay is added to balance them by these figures, which are
# only reported.
source [file join [file dirname [info script]] sram_clock.tcl]
estimate_parasitics -placement
set sinks [clock_sinks]
puts [format "SRAM clock: flops %.3f ns, SRAMs %.3f ns at the slow corner, placement estimates" \
  [mean_latency [dict get $sinks flop] slow] [mean_latency [dict get $sinks sram] slow]]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Setup first, then hold at both corners
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Summary
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
