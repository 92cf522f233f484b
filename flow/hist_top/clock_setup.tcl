# ===========================================================================
# clock_setup.tcl : root gates, free branch and partition branch buffers
# ===========================================================================

source [file join [file dirname [info script]] clock_wire.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# ---------------------------------------------------------------------------
# Clock input and trunk
# ---------------------------------------------------------------------------
# An sg13g2_buf_8 beside the clk port takes the port net, so that the SoC's
# driver sees one buffer input and a few um of wire whatever the tree
# behind it. Its input pin is at its west end, where the sg13g2_buf_16's is
# 10 um further in. The trunk then runs along the spine's centre line to
# the die centre in sg13g2_buf_16 stages at most 340 um apart, the last of
# them at the centre. Its nets hold buffers of the builder's own list, so
# the builder leaves them alone.
set trunk_spacing 340.0
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set input_x [expr {max($port_x, [[$block getCoreArea] xMin] / double($dbu)) + 2.0}]
set length [expr {$centre_x / double($dbu) - $input_x}]
set stages [expr {int(ceil($length / $trunk_spacing))}]

set root_net [$block findNet clk]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin [$iterm getName]]
    }
  }
  set x [expr {$input_x + $length * $stage / $stages}]
  set y [expr {$port_y + ($centre_y / double($dbu) - $port_y) * $stage / $stages}]
  set name [expr {$stage == 0 ? "clock_input" : "clock_trunk_$stage"}]
  set cell [expr {$stage == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
  set buffer [insert_buffer -buffer_cell $cell -net [sta::find_net [$root_net getName]] \
    -load_pins $loads -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set root_net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
}
puts [format "Clock: input buffer %.1f um from the clk port, %d trunk stages over %.0f um" \
  [expr {$input_x - $port_x}] $stages $length]

# ---------------------------------------------------------------------------
# Root gates
# ---------------------------------------------------------------------------
# Each partition gate stands 20 um from the centre towards its partition's
# clock pin, and the datapath gate stands at the centre. A gate whose sinks
# lie more than 300 um from the centre (the AXI and calibration table
# gates) stands among them instead. A one-size gate at the centre drove
# 890 um of wire to the table's branch, which came out 0.43 ns late at the
# slow corner and 0.14 ns early against the partition flops at the fast
# corner once balanced, and would drive 450 um to the AXI registers. The
# trunk's last stage drives that wire instead.
set offset    [expr {round(20.0 * $dbu)}]
set far_sinks [expr {round(300.0 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {![string match u_clock_reset/u_*_gate/u_cell [$inst getName]]} {
    continue
  }
  lappend gates $inst
  set x $centre_x
  set y $centre_y
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "hist_chan"} {
      set pin [$iterm getBBox]
      set x [expr {[$pin xMin] < $centre_x ? $centre_x - $offset : $centre_x + $offset}]
      set y [expr {[$pin yMin] < $centre_y ? $centre_y - $offset : $centre_y + $offset}]
    } elseif {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      incr sum_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr sum_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      incr count
    }
  }
  if {$count > 0 && $x == $centre_x &&
      abs($sum_x / $count - $centre_x) + abs($sum_y / $count - $centre_y) > $far_sinks} {
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    puts [format "Clock: %s among its %d sinks, %.0f um from the centre" [$inst getName] $count \
      [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {[llength $gates] != 7} {
  error "expected 7 root clock gates, found [llength $gates]"
}

# ---------------------------------------------------------------------------
# Free branch
# ---------------------------------------------------------------------------
# The ungated registers (tracker, sequencer, core registers, reset
# synchronizers, AXI toggle) share the root net with the gates, and the tree
# builder would hang the gates on leaf buffers among them. A buffer at the
# centre takes them over, so that the root net carries only the trunk to the
# centre. It is a size that the tree builder does not use, because the
# builder leaves alone every net that already holds one of its own buffers.
set free_loads {}
foreach pin [get_pins -of_objects [sta::find_net [$root_net getName]]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm isInputSignal] && [lsearch -exact $gates [$iterm getInst]] < 0} {
    lappend free_loads $pin
  }
}
insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$root_net getName]] -load_pins $free_loads \
  -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
  -buffer_name clock_free_root -net_name clock_free
puts "Clock: [llength $free_loads] ungated sinks moved behind clock_free_root"

# ---------------------------------------------------------------------------
# Partition branches
# ---------------------------------------------------------------------------
# A one-size gate cannot drive 360 um of wire and the partition clock pin,
# so each partition branch starts with a large buffer beside its gate. The
# tree builder leaves these nets alone.
foreach inst $gates {
  set net  [sta::find_net [[[$inst findITerm GCLK] getNet] getName]]
  set pins {}
  foreach pin [get_pins -of_objects $net] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq "hist_chan"} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set name [regsub {^u_clock_reset/u_(chan[0-9])_gate/u_cell$} [$inst getName] {\1}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_${name}_root -net_name clock_${name}_branch
}

detailed_placement
check_placement -verbose

# The tree builder moves a PLACED gate to the middle of the net it drives.
foreach inst $gates {
  $inst setPlacementStatus FIRM
}
puts "Clock: [llength $gates] root gates held FIRM"
