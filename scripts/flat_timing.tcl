# ===========================================================================
# flat_timing.tcl : flat timing across both levels, one corner
# ===========================================================================

source [file join [file dirname [info script]] session_procs.tcl]

# Whether a path's start or end is a port or a pin, and of which cell
proc start_kind {pin} {
  if {[$pin is_top_level_port]} {
    return "port:[get_property $pin direction]"
  }
  return "pin:[get_property [get_cells -of_objects $pin] ref_name]:[get_property $pin lib_pin_name]"
}

# Clock pin of the register or SRAM that launches from a pin, by name, or
# nothing for a port
proc launch_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  set clock_pin CLK
  if {[regexp {^(A|B)_DOUT} [get_property $pin lib_pin_name] -> port]} {
    set clock_pin ${port}_CLK
  }
  if {[sta::find_pin $cell/$clock_pin] eq "NULL"} {
    return ""
  }
  return $cell/$clock_pin
}

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set levels  $::env(FLAT_LEVELS)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The flow's copy of the kit's cell Liberty is the one that implementation
# and sign-off read. The SRAM Liberty of the fast corner is characterized at
# -55 C, that of the cells at -40 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [require $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib]
}

# A level timed without its blocks' netlists reads their abstract views.
if {[info exists ::env(FLAT_BLOCK_LIBS)]} {
  foreach view $::env(FLAT_BLOCK_LIBS) {
    read_liberty [require $view]
  }
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# Each level is given as its module, final netlist and extracted parasitics.
# The first level is the top.
foreach {module netlist spef} $levels {
  read_verilog [require $netlist]
}

set top [lindex $levels 0]
if {[catch {link_design -no_black_boxes $top} linked] || !$linked} {
  fail "link of $top failed: $linked"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A block's parasitics are read once for each of its instances, and the
# top's last, because its nets across the boundary carry the block's port
# nets and replace them.
foreach {module netlist spef} [lrange $levels 3 end] {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $module"]
  if {[llength $instances] == 0} {
    fail "$top has no instance of $module"
  }
  foreach instance $instances {
    set cells [llength [get_cells -quiet [get_full_name $instance]/*]]
    if {$cells == 0} {
      fail "[get_full_name $instance] of $module holds no cell"
    }
    puts "block [get_full_name $instance] $module, $cells cells"
    read_spef -path [get_full_name $instance] [require $spef]
  }
}
read_spef [require [lindex $levels 2]]

set missing [unannotated_drivers]
puts "FIGURE unannotated_drivers_${mode}_${corner} [llength $missing]"
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers without parasitics, first [lrange $missing 0 4]"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The constraints set the test ports by case analysis in sign-off sessions,
# which they recognize by SIGNOFF_MODE. The tree is built, so the port
# budgets count from the registers' mean clock arrival.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc [require $sdc]
}
set_propagated_clock [all_clocks]

# A partition timed alone may be given the driver that the top puts at its
# clock pin, in place of its constraints' driver for unknown neighbours, as
# its clock budget is taken (flow/hist_chan/clock_budget.tcl).
if {[info exists ::env(FLAT_CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell $::env(FLAT_CLOCK_DRIVER) -pin X [get_ports clk]
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set setup_tns   [total_negative_slack -max]
set hold_tns    [total_negative_slack -min]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/hold_${mode}_$corner.rpt

# Worst paths with the clock arrival at both ends, and the delay of the
# hold cells on each. A pin's arrival query starts a new search, which frees
# the paths found, so the launching clock pins are read afterwards.
set hold_pattern {(^|/)(eco_)?(reset_)?hold[0-9_]*$}
foreach side {min max} {
  set rows {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set hold_delay 0.0
    set hold_count 0
    set previous ""
    set points [get_property $end points]
    set start [get_property $end startpoint]
    set launch [launch_pin $start]
    if {$launch eq ""} {
      set launch [get_property [lindex $points 0] arrival]
    }
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$pin is_top_level_port] &&
          [regexp $hold_pattern [get_full_name [get_cells -of_objects $pin]]] &&
          [get_property $pin direction] eq "output"} {
        set hold_delay [expr {$hold_delay + $arrival - $previous}]
        incr hold_count
      }
      set previous $arrival
    }
    lappend rows [list [get_full_name $start] [get_full_name [get_property $end endpoint]] \
      [get_property $end slack] $launch [sta::time_sta_ui [$end target_clk_delay]] $hold_count $hold_delay]
  }
  set table [open $reports/paths_${side}_${mode}_$corner.tsv w]
  foreach row $rows {
    lassign $row start finish slack launch capture hold_count hold_delay
    if {![string is double $launch]} {
      set launch [get_property [sta::find_pin $launch] arrival_${side}_rise]
    }
    puts $table [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%d\t%.4f" $start $finish $slack $launch $capture \
      $hold_count $hold_delay]
  }
  close $table
}

puts [format "FIGURE setup_slack_%s_%s_ns %.4f" $mode $corner $setup_slack]
puts [format "FIGURE setup_tns_%s_%s_ns %.4f"   $mode $corner $setup_tns]
puts [format "FIGURE hold_slack_%s_%s_ns %.4f"  $mode $corner $hold_slack]
puts [format "FIGURE hold_tns_%s_%s_ns %.4f"    $mode $corner $hold_tns]

# ---------------------------------------------------------------------------
# Hold cells
# ---------------------------------------------------------------------------
# The worst hold path through each delay cell that hold repair inserted,
# with its start and end, for sorting the cells by the class of path.
if {[info exists ::env(FLAT_HOLD_CELLS)]} {
  set table [open $::env(FLAT_HOLD_CELLS) w]
  foreach cell [get_cells -quiet -hierarchical *hold*] {
    set name [get_full_name $cell]
    if {![regexp {(^|/)(eco_)?(reset_)?hold[0-9_]*$} $name]} {
      continue
    }
    set ends [find_timing_paths -path_delay min -through [get_pins $name/X] -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $table "hold\t$name\t[get_property $cell ref_name]\t-\t-\t-\t-\t-"
      continue
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts $table [format "hold\t%s\t%s\t%s\t%s\t%s\t%s\t%.4f" $name [get_property $cell ref_name] \
      [get_full_name $start] [start_kind $start] [get_full_name $finish] [start_kind $finish] [get_property $end slack]]
  }
  close $table
}

# ---------------------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------------------
# Latencies are written without derates, as the partition budget gives
# them. Clock gates belong to the tree and are no sinks.
# Root clock gate of a sink of the top: the first clock gate met on the way
# back from its clock pin through buffers, delay cells and inverters, or "-"
# for a sink that the clk port reaches without one. A sink inside a block
# is given "-" too, since its block names its branch.
proc root_gate {pin blocks} {
  set name [get_full_name $pin]
  foreach block $blocks {
    if {[string match $block/* $name]} {
      return "-"
    }
  }
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      fail "clock pin $name has no net"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      if {[llength [get_ports -quiet -of_objects $net]] == 0} {
        fail "clock net [get_full_name $net] of $name has no driver"
      }
      return "-"
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_*lgcp* $ref]} {
      return [get_full_name $cell]
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $ref]} {
      fail "clock path of $name passes $ref [get_full_name $cell]"
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  fail "clock path of $name deeper than 100 cells"
}

if {[info exists ::env(FLAT_SINKS)]} {
  unset_timing_derate
  set sinks [open $::env(FLAT_SINKS) w]
  set blocks {}
  foreach {module netlist spef} [lrange $levels 3 end] {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $module"] {
      puts $sinks "block\t[get_full_name $instance]"
      lappend blocks [get_full_name $instance]
    }
  }
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp* $cell]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 && [regexp {(^|/)spare_\d+_flop/CLK$} [get_full_name $pin]]} {
      puts $sinks "spare\t[get_full_name $pin]"
      continue
    }
    if {[llength $clocks] == 0} {
      puts $sinks "sink\t[get_full_name $pin]\t$cell\t-\t-\t-\t-\t-"
      continue
    }
    puts $sinks [format "sink\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%s" [get_full_name $pin] $cell \
      [join [lsort [lmap clock $clocks {get_property $clock name}]] ,] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max] \
      [root_gate $pin $blocks]]
  }

  # Clock pins of the root gates and the first cells behind each block's
  # clock pin, where the gating and the partition trees begin
  set points {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
    lappend points [get_pins [get_full_name $gate]/CLK] [get_pins [get_full_name $gate]/GCLK]
  }
  foreach root [get_cells -quiet clock_*_root*] {
    lappend points [get_pins [get_full_name $root]/A] [get_pins [get_full_name $root]/X]
  }
  set clock_nets [get_nets -quiet clk]
  foreach {module netlist spef} [lrange $levels 3 end] {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $module"] {
      lappend clock_nets {*}[get_nets -quiet [get_full_name $instance]/clk]
    }
  }
  foreach net $clock_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
        lappend points $pin
      }
    }
  }
  foreach pin $points {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $sinks [format "point\t%s\t%s\t%.4f\t%.4f\t%.4f" [get_full_name $pin] $cell \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
  close $sinks
}

puts "flat_timing: $top $mode $corner done"
