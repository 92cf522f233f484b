# ===========================================================================
# clock_report.tcl : insertion and skew per branch, partition and SRAM
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(TOP_CLOCK_STAGE)
load_design $stage.odb $stage.sdc

# Extracted parasitics once the top is routed, estimates before that
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set origin "$stage with extracted parasitics"
} elseif {[string match 5_* $stage]} {
  source [file join [file dirname [info script]] clock_wire.tcl]
  estimate_parasitics -global_routing
  set origin "$stage with global route parasitics"
} else {
  source [file join [file dirname [info script]] clock_wire.tcl]
  estimate_parasitics -placement
  set origin "$stage with placement estimates"
}
set_propagated_clock [all_clocks]

# Latencies are reported without derates, as the partition budget is.
unset_timing_derate
source [file join [file dirname [info script]] clock_arrival.tcl]
source $::env(TOP_CHAN_BUDGET)
sta::worst_slack_cmd max

# ---------------------------------------------------------------------------
# Sinks by branch
# ---------------------------------------------------------------------------
# A partition pin stands for its flops and SRAMs: the arrival at its branch
# buffer's output plus the budget's minimum and maximum latency, since the
# budget counts from the pin as that buffer drives it. Each top row gives
# its mean less the partitions' mean flop arrival, which is the branch
# buffers' mean arrival plus the budget's mean flop latency.
puts "Clock arrival from the clk port, $origin, ns"
puts [format "%-6s %-9s %-5s %6s %8s %8s %8s %8s %8s" corner branch kind sinks min mean max spread offset]
foreach corner $::env(CORNERS) {
  set low  1e9
  set high -1e9
  set branches [clock_branches]
  set chan_pins {}
  foreach branch [dict keys $branches] {
    if {[string match chan* $branch]} {
      lappend chan_pins [dict get $branches $branch]
    }
  }
  set target [partition_flop_arrival $chan_pins $corner]
  puts [format "%-6s partition flops at %.3f ns mean" $corner $target]
  foreach branch [lsort [dict keys $branches]] {
    set root [dict get $branches $branch]
    if {[string match chan* $branch]} {
      set groups [dict create pin [list $root]]
    } else {
      set groups [dict create flop {} sram {}]
      foreach iterm [branch_sinks $root] {
        dict lappend groups [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "flop"}] $iterm
      }
    }
    foreach kind [dict keys $groups] {
      set iterms [dict get $groups $kind]
      if {[llength $iterms] == 0} {
        continue
      }
      set first 1e9
      set last  -1e9
      set sum   0.0
      foreach iterm $iterms {
        if {$kind eq "pin"} {
          set driver [lindex [partition_drivers [list $iterm]] 0]
          set early [expr {[clock_arrival $driver $corner min] + $hist_chan_latency($corner,min)}]
          set late  [expr {[clock_arrival $driver $corner max] + $hist_chan_latency($corner,max)}]
        } else {
          set early [clock_arrival $iterm $corner min]
          set late  [clock_arrival $iterm $corner max]
        }
        set first [expr {min($first, $early)}]
        set last  [expr {max($last, $late)}]
        set sum   [expr {$sum + $late}]
      }
      set offset ""
      if {$kind eq "pin"} {
        set kind flops
        set pin_arrival [clock_arrival [lindex $iterms 0] $corner max]
        puts [format "%-6s %-9s %-5s %6s %8s %8.3f %8s %8s %8s" $corner $branch pin 1 "" $pin_arrival "" "" ""]
      } else {
        set offset [format %+.3f [expr {$sum / [llength $iterms] - $target}]]
      }
      set low  [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
      puts [format "%-6s %-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8s" $corner $branch $kind [llength $iterms] \
        $first [expr {$sum / [llength $iterms]}] $last [expr {$last - $first}] $offset]
    }
  }
  puts [format "%-6s insertion %.3f ns, skew %.3f ns over every sink" $corner $high [expr {$high - $low}]]
  set insertion($corner) $high
  set skew($corner) [expr {$high - $low}]
}

# ---------------------------------------------------------------------------
# Each SRAM clock pin
# ---------------------------------------------------------------------------
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "hist_chan"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      foreach corner $::env(CORNERS) {
        puts [format "SRAM %-34s %-4s %.3f ns" [$iterm getName] $corner [clock_arrival $iterm $corner max]]
      }
    }
  }
}

# Largest transition at a register clock pin, slow corner
set slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts [format "Largest clock transition at a register clock pin: %.3f ns" $slew]

# ---------------------------------------------------------------------------
# Clock input buffer
# ---------------------------------------------------------------------------
# The clk port must drive exactly one buffer input, within 20 um of the
# port. The port net's load is what the SoC's clock driver sees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
set port_loads {}
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
set input_failures 0
if {[llength $port_loads] != 1} {
  puts "FAIL: the clk port drives [llength $port_loads] pins, not one clock input buffer"
  incr input_failures
} else {
  set port_box [$port getBBox]
  set input_box [[lindex $port_loads 0] getBBox]
  set distance [expr {(abs(([$input_box xMin] + [$input_box xMax] - [$port_box xMin] - [$port_box xMax]) / 2.0) +
                       abs(([$input_box yMin] + [$input_box yMax] - [$port_box yMin] - [$port_box yMax]) / 2.0)) / $dbu}]
  set input_inst [[lindex $port_loads 0] getInst]
  puts [format "Clock input: %s (%s) %.1f um from the clk port, port net load %.1f fF at the %s corner" \
    [$input_inst getName] [[$input_inst getMaster] getName] $distance \
    [expr {[sta::Net_capacitance [sta::find_net [[$port getNet] getName]] [sta::find_scene [lindex $::env(CORNERS) 0]] max] * 1e15}] \
    [lindex $::env(CORNERS) 0]]
  if {$distance > 20.0} {
    puts [format "FAIL: clock input buffer %.1f um from the clk port, over 20 um" $distance]
    incr input_failures
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
# The specification's clock targets apply at the slow corner. The partition
# share comes from its budget, so the figures estimate the flat tree.
set failures $input_failures
if {$failures > 0} {
  exit 1
}
if {![info exists insertion(slow)]} {
  puts "clock_report: no verdict, the slow corner is not loaded ($origin)"
  exit 0
}
if {$insertion(slow) > 5.1} {
  puts [format "FAIL: insertion %.3f ns over 5.1 ns" $insertion(slow)]
  incr failures
}
if {$skew(slow) > 0.7} {
  puts [format "FAIL: skew %.3f ns over 0.7 ns" $skew(slow)]
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts "clock_report: insertion and skew within the targets ($origin)"
