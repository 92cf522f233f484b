# ===========================================================================
# hist_top_balance.tcl : top clock branches balanced to the partition flops
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS)
set round  $::env(BALANCE_ROUND)
set rounds $::env(BALANCE_ROUNDS)

# Parasitics extracted from the same database in a session of its own. The
# budget's latencies carry no derates, so neither do these arrivals.
source [file join [file dirname [info script]] eco_spef.tcl]
read_eco_spef $eco_results/6_1_eco_before.spef
unset_timing_derate

source [file join [file dirname [info script]] ../flow/hist_top/clock_arrival.tcl]
source $::env(TOP_CHAN_BUDGET)

# ---------------------------------------------------------------------------
# Branches and target
# ---------------------------------------------------------------------------
# Each top branch is the flops below its root net, and each spine SRAM is
# a branch of its own, its clock pins. Branches are sized towards 0.03 ns
# after the partition flops, because delay cells lose more of their delay
# at the fast corner than the partition's buffers do, and a branch sized to
# the slow mean alone comes out about 0.05 ns early at the fast corner.
set tolerance 0.10
set bias      0.03
set aim       0.04

set branches [clock_branches]
set chan_pins {}
set roots [dict create]
set sinks [dict create]
foreach branch [dict keys $branches] {
  set root [dict get $branches $branch]
  if {[string match chan* $branch]} {
    lappend chan_pins $root
    continue
  }
  dict set roots $branch $root
  set flops {}
  foreach iterm [branch_sinks $root] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend flops $iterm
    }
  }
  dict set sinks $branch $flops
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "hist_chan"} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  set name [regsub {/u_macro$} [$inst getName] {}]
  dict set sinks $name $pins
}

proc target {corner} {
  global chan_pins
  partition_flop_arrival $chan_pins $corner
}

proc offset {branch corner} {
  global sinks
  expr {[mean_arrival [dict get $sinks $branch] $corner] - [target $corner]}
}

# Each branch's mean, minimum and maximum arrival against the partition
# flops at both corners. The order is kept when the branch lies on the same
# side of the partition flops at the fast corner as at the slow one, or
# within the tolerance of them.
proc report_branches {label} {
  global sinks tolerance
  set misses 0
  puts [format "Balance %-6s %-6s target %.3f ns" $label slow [target slow]]
  puts [format "Balance %-6s %-6s target %.3f ns" $label fast [target fast]]
  puts [format "Balance %-6s %-12s %5s %7s %7s %7s %7s %7s %7s %7s %7s %s" $label branch sinks \
    slow_min slow_mean slow_max offset fast_min fast_mean fast_max offset verdict]
  foreach branch [lsort [dict keys $sinks]] {
    set row {}
    foreach corner {slow fast} {
      set first 1e9
      set last  -1e9
      foreach iterm [dict get $sinks $branch] {
        set first [expr {min($first, [clock_arrival $iterm $corner max])}]
        set last  [expr {max($last, [clock_arrival $iterm $corner max])}]
      }
      set mean [mean_arrival [dict get $sinks $branch] $corner]
      set difference($corner) [expr {$mean - [target $corner]}]
      lappend row $first $mean $last $difference($corner)
    }
    set verdict ok
    if {abs($difference(slow)) > $tolerance} {
      set verdict "off target"
      incr misses
    } elseif {abs($difference(fast)) > $tolerance && $difference(fast) * $difference(slow) < 0} {
      set verdict "order reversed at fast"
      incr misses
    }
    puts [format "Balance %-6s %-12s %5d %7.3f %7.3f %7.3f %+7.3f %7.3f %7.3f %7.3f %+7.3f %s" $label $branch \
      [llength [dict get $sinks $branch]] {*}$row $verdict]
  }
  return $misses
}

set misses [report_branches "round$round"]
if {$misses == 0} {
  puts "Balance: every branch within $tolerance ns of the partition flops after [expr {$round - 1}] ECO rounds"
  set channel [open $eco_results/6_1_balance_done w]
  puts $channel [expr {$round - 1}]
  close $channel
  exit
}
if {$round > $rounds} {
  error "Balance: $misses branches still off target after $rounds ECO rounds"
}

# ---------------------------------------------------------------------------
# Stages at a branch root
# ---------------------------------------------------------------------------
# The stages are the chain of single-load buffers and delay cells that
# starts at the root net and ends at the first buffer that fans out, which
# the tree builder made.
set ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4}

proc root_stages {net} {
  set stages {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm X]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || $output eq "NULL" ||
        [$output getNet] eq "NULL"} {
      break
    }
    set next [$output getNet]
    set fanout 0
    foreach iterm [$next getITerms] {
      if {[$iterm isInputSignal]} {
        incr fanout
      }
    }
    if {$fanout != 1} {
      break
    }
    lappend stages $inst
    set net $next
  }
  return $stages
}

# ---------------------------------------------------------------------------
# Record for legalization
# ---------------------------------------------------------------------------
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental

# ---------------------------------------------------------------------------
# Sizing
# ---------------------------------------------------------------------------
# One ladder step on one stage at a time, the step that brings the branch
# nearest its target first, until the branch lies within the aim or no step
# helps. The arrivals come from the extracted wires, which a change of
# master leaves in place.
proc size_branch {branch} {
  global roots ladder aim bias
  for {set step 0} {$step < 12} {incr step} {
    set now [offset $branch slow]
    if {abs($now - $bias) <= $aim} {
      return $now
    }
    set best ""
    set best_offset $now
    foreach stage [root_stages [dict get $roots $branch]] {
      set master [[$stage getMaster] getName]
      set index [lsearch -exact $ladder $master]
      if {$index < 0} {
        continue
      }
      set next [expr {$now > $bias ? $index + 1 : $index - 1}]
      if {$next < 0 || $next >= [llength $ladder]} {
        continue
      }
      replace_cell [$stage getName] [lindex $ladder $next]
      set trial [offset $branch slow]
      replace_cell [$stage getName] $master
      if {abs($trial - $bias) < abs($best_offset - $bias)} {
        set best [list $stage [lindex $ladder $next]]
        set best_offset $trial
      }
    }
    if {$best eq ""} {
      return $now
    }
    replace_cell [[lindex $best 0] getName] [lindex $best 1]
    puts [format "Balance: %-10s %s to %s, offset %+.3f ns" $branch [[lindex $best 0] getName] \
      [lindex $best 1] $best_offset]
  }
  return [offset $branch slow]
}

# A late branch that sizing leaves late loses the stage whose delay brings
# it nearest its target, when that is nearer than it is. The net before the
# stage then drives the one after it, and is routed again.
set joined {}
proc drop_stage {stage} {
  global joined
  set input  [[$stage findITerm A] getNet]
  set output [[$stage findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  lappend joined $input
}

proc remove_stage {branch now} {
  global roots bias
  set stage ""
  set best [expr {abs($now - $bias)}]
  foreach candidate [root_stages [dict get $roots $branch]] {
    set delay [expr {[clock_arrival [$candidate findITerm X] slow max] -
      [clock_arrival [$candidate findITerm A] slow max]}]
    if {abs($now - $delay - $bias) < $best} {
      set stage $candidate
      set best [expr {abs($now - $delay - $bias)}]
    }
  }
  if {$stage eq ""} {
    puts [format "Balance: %s stays %+.3f ns off, as no stage removed would bring it nearer" $branch $now]
    return
  }
  puts "Balance: $branch loses [$stage getName]"
  drop_stage $stage
}

# An early branch whose stages are all at the slowest size gets a delay cell
# at its root, on the first load pin, which for an SRAM lies far from the
# macro's origin. The cell is taken out again unless even the fastest one
# brings the branch 0.02 ns nearer its target. Returns whether it stays.
proc add_stage {branch pins} {
  global block bias
  set before [offset $branch slow]
  set loads {}
  foreach iterm $pins {
    lappend loads [sta::find_pin [$iterm getName]]
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dbu [$block getDbUnitsPerMicron]
  set net [sta::find_net [[[lindex $pins 0] getNet] getName]]
  insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_${branch}_balance -net_name clock_${branch}_balance_net
  set after [offset $branch slow]
  if {abs($after - $bias) > abs($before - $bias) - 0.02} {
    drop_stage [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
    puts [format "Balance: %s stays %+.3f ns off, as a stage would take it to %+.3f ns" $branch $before $after]
    return 0
  }
  puts [format "Balance: %s gets a stage at its root, offset %+.3f ns" $branch $after]
  return 1
}

# A late SRAM whose leaf buffer also clocks flops is moved ahead of that
# buffer, onto the net that drives it. On the release 1.4 tops the point
# FIFO came out 0.12 to 0.22 ns late on such a leaf, and delaying the
# partition branches moved it as much as the target in every round. The
# kit's fanout limit of 8 holds on that net too.
proc lift_sram {branch pins} {
  global bias joined
  set before [offset $branch slow]
  set leaf_net [[lindex $pins 0] getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  set input [$leaf findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set upper [$input getNet]
  set loads [llength $pins]
  foreach iterm [$upper getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    return 0
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $upper
  }
  set after [offset $branch slow]
  if {abs($after - $bias) >= abs($before - $bias)} {
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    return 0
  }
  lappend joined $leaf_net $upper
  puts [format "Balance: %s moved ahead of %s, offset %+.3f ns" $branch [$leaf getName] $after]
  return 1
}

# ---------------------------------------------------------------------------
# Partition branches
# ---------------------------------------------------------------------------
# A top branch later than the partition flops can only lose the stages at
# its root. On the top built on the partition outline the datapath branch
# (1,249 flops) and the point FIFO's clock pins came out 0.13 and 0.17 ns
# late with no stage to lose, so all four partition branches get the same
# delay cell ahead of their branch buffer instead, the one that brings the
# latest branch nearest the bias, and the early branches are then sized up
# to the new target. The four stay equal, as one abstract serves them all.
proc partition_inputs {} {
  global chan_pins
  set inputs {}
  foreach pin $chan_pins {
    set driver [[$pin getNet] getFirstOutput]
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend inputs [$inst findITerm A]
    } else {
      lappend inputs $pin
    }
  }
  return $inputs
}

set latest ""
set late_offset $tolerance
foreach branch [dict keys $sinks] {
  set now [offset $branch slow]
  if {$now > $late_offset} {
    set latest $branch
    set late_offset $now
  }
}
if {$latest ne ""} {
  set inputs [partition_inputs]
  set cells {}
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm $inputs {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell [lindex $ladder end] -net [sta::find_net [[$iterm getNet] getName]] \
      -load_pins [list [sta::find_pin [$iterm getName]]] -location [list $x $y] \
      -buffer_name clock_partition_delay -net_name clock_partition_delay_net
    lappend cells [[[$iterm getNet] getFirstOutput] getInst]
  }
  set best ""
  set best_offset $late_offset
  foreach master $ladder {
    foreach cell $cells {
      replace_cell [$cell getName] $master
    }
    set trial [offset $latest slow]
    if {abs($trial - $bias) < abs($best_offset - $bias)} {
      set best $master
      set best_offset $trial
    }
  }
  if {$best eq ""} {
    foreach cell $cells {
      drop_stage $cell
    }
    puts [format "Balance: %s stays %+.3f ns late, as no partition delay brings it nearer" $latest $late_offset]
  } else {
    foreach cell $cells {
      replace_cell [$cell getName] $best
    }
    puts [format "Balance: partition branches get %s each, %s at %+.3f ns" $best $latest $best_offset]
  }
}

# ---------------------------------------------------------------------------
# Top branches
# ---------------------------------------------------------------------------
foreach branch [lsort [dict keys $roots]] {
  set now [size_branch $branch]
  if {abs($now - $bias) <= $aim} {
    continue
  }
  if {$now > $bias && [llength [root_stages [dict get $roots $branch]]] > 0} {
    remove_stage $branch $now
  } elseif {$now < $bias} {
    set root [dict get $roots $branch]
    set pins {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    if {[add_stage $branch $pins]} {
      size_branch $branch
    }
  } else {
    puts [format "Balance: %s stays %+.3f ns off, with no stage left to size" $branch $now]
  }
}

# ---------------------------------------------------------------------------
# Spine SRAMs
# ---------------------------------------------------------------------------
# An SRAM is moved only by a stage of its own at its clock pins, since its
# leaf buffer also clocks flops. An early one gets such a stage, a late one
# can only lose or speed up the stage it has.
foreach branch [lsort [dict keys $sinks]] {
  if {[dict exists $roots $branch]} {
    continue
  }
  set pins [dict get $sinks $branch]
  set now [offset $branch slow]
  if {abs($now - $bias) <= $aim} {
    continue
  }
  set net [[lindex $pins 0] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [[$net getFirstOutput] getInst]
  set own [expr {$loads == [llength $pins] && [regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]}]
  if {$now < $bias && !$own} {
    if {![add_stage $branch $pins]} {
      continue
    }
    set own 1
    set now [offset $branch slow]
    set driver [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
  }
  if {!$own} {
    if {![lift_sram $branch $pins]} {
      puts [format "Balance: %s stays %+.3f ns late, with no stage of its own" $branch $now]
    }
    continue
  }
  for {set step 0} {$step < 6} {incr step} {
    set master [[$driver getMaster] getName]
    set index [lsearch -exact $ladder $master]
    set next [expr {$now > $bias ? $index + 1 : $index - 1}]
    if {$index < 0 || $next < 0 || $next >= [llength $ladder]} {
      break
    }
    replace_cell [$driver getName] [lindex $ladder $next]
    set trial [offset $branch slow]
    if {abs($trial - $bias) >= abs($now - $bias)} {
      replace_cell [$driver getName] $master
      break
    }
    set now $trial
    puts [format "Balance: %-10s %s to %s, offset %+.3f ns" $branch [$driver getName] [lindex $ladder $next] $now]
  }

  set delay [expr {[clock_arrival [$driver findITerm X] slow max] -
    [clock_arrival [$driver findITerm A] slow max]}]
  if {$now > $bias + $aim && abs($now - $delay - $bias) < abs($now - $bias)} {
    puts "Balance: $branch loses [$driver getName]"
    drop_stage $driver
  }
}

report_branches "edited"

set changed [llength $joined]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
if {$changed == 0} {
  error "Balance: $misses branches off target and no stage left to change"
}

# ---------------------------------------------------------------------------
# Legalization and global route
# ---------------------------------------------------------------------------
# Nets joined by a removed stage lose their wires with the other touched
# nets, as eco_close does for nets on new, resized and moved cells.
foreach net $joined {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source [file join [file dirname [info script]] eco_close.tcl]
