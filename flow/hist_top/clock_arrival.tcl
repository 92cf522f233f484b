# ===========================================================================
# clock_arrival.tcl : clock branches and their arrival times
# ===========================================================================

# Clock sinks below a net, through the buffers and delay cells of the tree,
# as a list of database pins. The tree builder's dummy loads, buffers with
# an open output, and antenna diodes that routing repair put on a clock net
# are left out.
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[branch_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Highest nets of the tree below a net that reach no root gate, which
# carry the ungated registers.
proc free_roots {net} {
  set gated 0
  foreach iterm [branch_sinks $net] {
    if {[string match u_clock_reset/u_*_gate/u_cell [[$iterm getInst] getName]]} {
      set gated 1
    }
  }
  if {!$gated} {
    return [list $net]
  }
  set roots {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] &&
        [[$inst findITerm X] getNet] ne "NULL"} {
      lappend roots {*}[free_roots [[$inst findITerm X] getNet]]
    }
  }
  return $roots
}

# Branches of the tree by name: the root net of each top branch, and the
# clock pin of each partition.
proc clock_branches {} {
  set block [ord::get_db_block]
  set branches [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_clock_reset/u_(datapath|table|axi)_gate/u_cell$} $name -> branch]} {
      dict set branches $branch [[$inst findITerm GCLK] getNet]
    } elseif {[[$inst getMaster] getName] eq "hist_chan"} {
      dict set branches [string range $name 2 end] [$inst findITerm clk]
    }
  }
  set count 0
  foreach net [free_roots [$block findNet clk]] {
    dict set branches free[incr count] $net
  }
  if {[dict size $branches] < 8} {
    error "expected 7 gated branches and the free branch, found [dict keys $branches]"
  }
  return $branches
}

# Latest or earliest arrival of the rising clock edge at a database pin,
# in ns at one corner. The search runs first, because path iterators see
# only arrivals that it has found.
#
# With both corners in one session, a generated clock starts at its source
# pin with the slow corner's latest arrival at both corners and with the
# fast corner's earliest at both, so the AXI branch read 0.37 ns late at the
# fast corner and 0.37 ns early as the slow minimum. Such an arrival is
# moved by the difference between the two, which is the error when, as in
# the clock reports, derates are unset.
proc clock_arrival {iterm corner side} {
  set pin    [sta::find_pin [$iterm getName]]
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator rise $side]
  set found  ""
  set source ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\) clk_src (\S+)} [$path tag] -> path_corner path_source] ||
        $path_corner ne $corner} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found  $time
      set source $path_source
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no propagated clock at [$iterm getName] at corner $corner"
  }
  set source_pin [sta::find_pin $source]
  if {$source_pin ne "NULL" && $source_pin ne "" && ![$source_pin is_top_level_port]} {
    set window [source_window $source_pin]
    if {$corner eq "fast" && $side eq "max"} {
      set found [expr {$found - $window}]
    } elseif {$corner eq "slow" && $side eq "min"} {
      set found [expr {$found + $window}]
    }
  }
  return $found
}

# Latest less earliest arrival of a generated clock at its source pin
proc source_window {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late  -1e9
  set early 1e9
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*(clock prop)*" [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
        set late  [expr {max($late, $time)}]
        set early [expr {min($early, $time)}]
      }
    }
    $paths finish
  }
  return [expr {$late - $early}]
}

# Mean late arrival over a list of database pins
proc mean_arrival {iterms corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm $corner max]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Clock pin of each partition's branch buffer: the output that drives the
# partition clock pin. The partition budget counts from there, since it is
# taken with that buffer driving the pin (flow/hist_chan/clock_budget.tcl).
proc partition_drivers {chan_pins} {
  set drivers {}
  foreach pin $chan_pins {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "no driver on the clock net of [$pin getName]"
    }
    lappend drivers $driver
  }
  return $drivers
}

# Mean late arrival at the partition flops at one corner: the mean arrival
# at the branch buffers' outputs plus the budget's mean flop latency. A
# budget without a mean (written before it had one) stops the caller.
proc partition_flop_arrival {chan_pins corner} {
  global hist_chan_latency
  if {![info exists hist_chan_latency($corner,mean)]} {
    error "the partition budget gives no mean latency at the $corner corner"
  }
  expr {[mean_arrival [partition_drivers $chan_pins] $corner] + $hist_chan_latency($corner,mean)}
}
