# ===========================================================================
# scan_guard.tcl : scan chain ends kept off synchronizer first stages
# ===========================================================================

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# SCAN_STITCH may name another copy of the stitch script to test.
if {[info exists ::env(SCAN_STITCH)]} {
  set stitch_script $::env(SCAN_STITCH)
} else {
  set stitch_script [file join [file dirname [info script]] .. flow common scan_stitch.tcl]
}
if {![info exists ::env(PDK_ROOT)]} {
  puts "FAIL: PDK_ROOT is not set"
  exit 1
}
set lef_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lef]
foreach file [list $stitch_script $lef_dir/sg13g2_tech.lef $lef_dir/sg13g2_stdcell.lef] {
  if {![file isfile $file]} {
    puts "FAIL: missing file $file"
    exit 1
  }
}

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef

# ---------------------------------------------------------------------------
# Test block
# ---------------------------------------------------------------------------
# Eight scan flops, split in y into chain 8 (south) and chain 9 (north).
# The south chain runs up the first 25 um column and down the second, so
# without the guard it ends on reset_stage1 at the foot of that column.
set flop_places {
  data_0        2.0  2.0
  data_1        2.0 10.0
  reset_stage2 30.0 10.0
  reset_stage1 30.0  2.0
  data_2        2.0 30.0
  data_3        2.0 40.0
  data_4       30.0 40.0
  data_5       30.0 30.0
}

proc build_block {{second_stage1 ""}} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  set chip  [odb::dbChip_create $db [$db getTech]]
  set block [odb::dbBlock_create $chip scan_guard]
  set dbu   [$block getDbUnitsPerMicron]
  $block setDieArea [odb::new_Rect 0 0 [expr {80 * $dbu}] [expr {60 * $dbu}]]

  foreach {name direction} {
    rst_n        INPUT
    rst_axi_n    INPUT
    scan_in[8]   INPUT
    scan_in[9]   INPUT
    scan_out[8]  OUTPUT
    scan_out[9]  OUTPUT
  } {
    set bterm [odb::dbBTerm_create [odb::dbNet_create $block $name] $name]
    $bterm setIoType $direction
  }

  foreach {name x y} $::flop_places {
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }

  # Reset synchronizer
  set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] reset_inverter]
  $inverter setLocation [expr {30 * $dbu}] [expr {20 * $dbu}]
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect [$block findNet rst_n]
  set inverted [odb::dbNet_create $block reset_inverted]
  [$inverter findITerm Y] connect $inverted
  [[$block findInst reset_stage1] findITerm D] connect $inverted
  set stage1 [odb::dbNet_create $block reset_stage1_q]
  [[$block findInst reset_stage1] findITerm Q] connect $stage1
  [[$block findInst reset_stage2] findITerm D] connect $stage1
  if {$second_stage1 ne ""} {
    [[$block findInst $second_stage1] findITerm D] connect $inverted
  }
  return $block
}

# ---------------------------------------------------------------------------
# Stitch and chain readout
# ---------------------------------------------------------------------------
set ::env(SCAN_CHAINS)     "8 9"
set ::env(SCAN_SPLIT_AXIS) y
set ::env(SCAN_PIN_EDGE)   west

# Returns the catch status, with the script's output in ::stitch_log and its
# error in ::stitch_message.
proc stitch {reset_ports} {
  if {$reset_ports eq ""} {
    unset -nocomplain ::env(SCAN_RESET_PORTS)
  } else {
    set ::env(SCAN_RESET_PORTS) $reset_ports
  }
  set ::stitch_log ""
  return [catch {tee -variable ::stitch_log [list uplevel #0 [list source $::stitch_script]]} ::stitch_message]
}

proc moved_lines {} {
  return [llength [lsearch -all -regexp [split $::stitch_log "\n"] {^Scan chain end moved off synchronizer first stage }]]
}

# Flops from scan_in to scan_out, by SCD
proc chain_flops {block number} {
  set net   [[$block findBTerm "scan_in\[$number\]"] getNet]
  set flops {}
  while {$net ne "NULL" && [llength $flops] < 16} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend flops [$next getName]
    set net [[$next findITerm Q] getNet]
  }
  return $flops
}

proc scan_out_driver {block number} {
  set net [[$block findBTerm "scan_out\[$number\]"] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc check_chains {case block} {
  foreach number {8 9} {
    set flops [chain_flops $block $number]
    if {[llength $flops] != 4} {
      fail "case $case: chain $number has [llength $flops] flops ($flops), not 4"
    } elseif {[lindex $flops end] ne [scan_out_driver $block $number]} {
      fail "case $case: scan_out\[$number\] is not driven by the last flop of its chain ($flops)"
    }
  }
}

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
# Without SCAN_RESET_PORTS the south chain ends on the first stage, which
# shows that the block needs the guard.
proc case_unguarded {} {
  set block [build_block]
  if {[stitch ""]} {
    fail "case unguarded: stitch stopped: $::stitch_message"
    return
  }
  check_chains unguarded $block
  if {[scan_out_driver $block 8] ne "reset_stage1"} {
    fail "case unguarded: scan_out\[8\] is driven by '[scan_out_driver $block 8]', not reset_stage1"
  }
  if {[moved_lines] != 0} {
    fail "case unguarded: [moved_lines] chain ends moved"
  }
  puts "case unguarded: chain 8 is [chain_flops $block 8]"
}

proc case_guarded {} {
  set block [build_block]
  if {[stitch rst_n]} {
    fail "case guarded: stitch stopped: $::stitch_message"
    return
  }
  check_chains guarded $block
  if {[scan_out_driver $block 8] in {reset_stage1 ""}} {
    fail "case guarded: scan_out\[8\] is driven by '[scan_out_driver $block 8]'"
  }
  if {[moved_lines] != 1} {
    fail "case guarded: [moved_lines] chain ends moved, not 1"
  }
  puts "case guarded: chain 8 is [chain_flops $block 8]"
}

# rst_axi_n feeds no flop here, so the setting must stop the stitch.
proc case_port_without_flop {} {
  build_block
  if {![stitch "rst_n rst_axi_n"]} {
    fail "case port_without_flop: stitch went through"
  } elseif {$::stitch_message ne "scan_stitch: 0 synchronizer first stages found for the port rst_axi_n"} {
    fail "case port_without_flop: stitch stopped with '$::stitch_message'"
  } else {
    puts "case port_without_flop: stopped with '$::stitch_message'"
  }
}

# Two flops behind rst_n and none behind rst_axi_n: the count of two for
# two ports must not let the stitch through.
proc case_port_with_two_flops {} {
  build_block data_1
  if {![stitch "rst_n rst_axi_n"]} {
    fail "case port_with_two_flops: stitch went through"
  } elseif {$::stitch_message ne "scan_stitch: 2 synchronizer first stages found for the port rst_n"} {
    fail "case port_with_two_flops: stitch stopped with '$::stitch_message'"
  } else {
    puts "case port_with_two_flops: stopped with '$::stitch_message'"
  }
}

puts "Stitch script: $stitch_script"
foreach case {case_unguarded case_guarded case_port_without_flop case_port_with_two_flops} {
  if {[catch $case message]} {
    fail "$case could not run: $message"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures > 0} {
  puts "scan_guard: $failures failures"
  exit 1
}
puts "scan_guard: 4 cases passed"
