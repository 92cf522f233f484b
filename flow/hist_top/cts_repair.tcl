# ===========================================================================
# cts_repair.tcl : branch balance, constraints on the tree, repair
# ===========================================================================

source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] clock_wire.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Partition branches against the top's own
# ---------------------------------------------------------------------------
# The tree builder ignores the partitions' internal latency, so the top's
# branches end about one partition latency before the partition flops. Each
# top branch gets delay cells right behind its root until its mean arrival
# meets the partitions' branch buffer arrival plus their mean flop latency
# from the budget. The flow sources this hook inside a procedure, so the
# budget is read at global level, where partition_flop_arrival finds it.
uplevel #0 [list source $::env(TOP_CHAN_BUDGET)]

set branches [clock_branches]
set chan_pins {}
foreach branch [dict keys $branches] {
  if {[string match chan* $branch]} {
    lappend chan_pins [dict get $branches $branch]
  }
}
set target [partition_flop_arrival $chan_pins slow]
puts [format "Clock: partition flops at %.3f ns mean, slow corner" $target]

# Delay cells, longest first
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set tolerance 0.05

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach branch [dict keys $branches] {
  if {[string match chan* $branch]} {
    continue
  }
  set root  [dict get $branches $branch]
  set sinks [branch_sinks $root]
  set count 0
  for {set step 0} {$step < 12} {incr step} {
    if {$target - [mean_arrival $sinks slow] < $tolerance} {
      break
    }

    # The cells stand beside the branch's first tree buffer when the root
    # drives only that buffer, which the builder may place far from the
    # root. A delay cell at the root end drove 0.11 pF of wire there with a
    # 0.56 ns transition, and the branch came out 0.35 ns late once routed.
    lassign [[[$root getFirstOutput] getInst] getLocation] x y
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin [$iterm getName]]
        set last_load [$iterm getInst]
      }
    }
    if {[llength $loads] == 1} {
      lassign [$last_load getLocation] x y
    }
    insert_buffer -buffer_cell [lindex $delay_cells 0] -net [sta::find_net [$root getName]] \
      -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_${branch}_delay_$step -net_name clock_${branch}_delay_$step
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        set inserted [[$iterm getInst] getName]
      }
    }
    incr count

    # Smaller cells while the branch overshoots the target
    foreach cell $delay_cells {
      replace_cell $inserted $cell
      estimate_parasitics -placement
      if {[mean_arrival $sinks slow] <= $target + $tolerance} {
        break
      }
    }
  }
  puts [format "Clock: branch %-8s %2d delay cells, mean %.3f ns, %d sinks" $branch $count \
    [mean_arrival $sinks slow] [llength $sinks]]
}

# ---------------------------------------------------------------------------
# Top SRAMs against their branch
# ---------------------------------------------------------------------------
# An SRAM clocked well ahead of the flops of its branch gets a delay cell at
# its clock pin, because an early SRAM clock eats into the hold of its
# inputs.
foreach branch {datapath table} {
  set sinks [branch_sinks [dict get $branches $branch]]
  set flops {}
  set srams {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend srams $iterm
    } else {
      lappend flops $iterm
    }
  }
  set mean [mean_arrival $flops slow]
  foreach iterm $srams {
    set sram [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
    set arrival [clock_arrival $iterm slow max]
    if {$mean - $arrival > 0.15} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [sta::find_pin [$iterm getName]] \
        -buffer_name clock_${sram}_delay -net_name clock_${sram}_delay
      estimate_parasitics -placement
    }
    puts [format "Clock: %-36s %.3f ns, flops of its branch %.3f ns" [$iterm getName] \
      [clock_arrival $iterm slow max] $mean]
  }
}

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The flow has unset SDC_FILE by this
# stage, so TOP_SDC carries the path.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Trunk and partition branches
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_trunk.tcl]

# Summary
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
