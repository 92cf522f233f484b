# ===========================================================================
# slow_drivers.tcl : setup path drivers sized for their extracted loads
# ===========================================================================

# Placement repair times its wires without parasitics (EST-0027), so weak
# gates are left driving long wires: on the fourth pass's partition an
# sg13g2_a21oi_2 drove 327 fF of write data wire at 2.1 ns transition, and
# load and wire made up 2.5 ns of the worst setup path. With the extracted
# parasitics loaded, every signal net whose driver switches slower than
# slow_transition on a path under slow_slack of setup slack is collected
# first. Its driver then takes the smallest size of its kind that keeps
# the load under 40 fF a unit of drive strength. Where the kit has no such
# size, an sg13g2_buf_4 (sg13g2_buf_8 over 160 fF) beside the driver takes
# over every load.
set slow_transition 0.50
set slow_slack      1.00
set unit_load       40e-15

# Kinds that the kit has in one size only (sg13g2_a22oi_1, o21ai_1, nand3_1
# and others) cannot be sized, and the rule above gives them a buffer only
# over 40 fF. On the 125 MHz grade's top, sg13g2_a22oi_1 gates drove 26 to
# 37 fF at 0.31 to 0.52 ns of transition on the three paths from
# m_axis_tready that sign-off read 0.010 to 0.032 ns short. A level that
# sets ECO_WEAK_TRANSITION gives such a driver a buffer beside it from
# 20 fF of load, once its transition exceeds that value on a path under
# weak_slack of setup slack. Below 20 fF the buffer costs more than it
# saves: on that top, a buf_4 beside an a22oi_1 that drove 5 fF added
# 0.24 ns and left tdata[62] 0.005 ns short. Levels without the setting
# keep the rule above alone.
set weak_transition [expr {[info exists ::env(ECO_WEAK_TRANSITION)] && $::env(ECO_WEAK_TRANSITION) ne "" ?
  $::env(ECO_WEAK_TRANSITION) : "INF"}]
set weak_slack      0.30

# A net that reaches an SRAM input through buffers alone is left as it is
# while its transition stays under 2.0 ns, 80% of the kit's limit. The
# SRAMs want up to 1.0 ns of hold at the slow corner, which the slow edges
# on such nets provide: on release 1.4's first partition a buffer beside an
# sg13g2_a21oi_2 that drove 297 fF, and its buf_2 load resized, took
# 1.17 ns off the path into A_DIN[25] and left it 0.15 ns short of hold. A
# net over 2.0 ns is sized whatever its slack: repair_design left an SRAM
# address net at 2.52 ns on that partition, which sign-off read at 2.81 ns.
set kept_transition 2.00

proc reaches_macro {net depth} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {$depth > 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_macro [$output getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc single_size {kind strength} {
  foreach candidate {1 2 4 8 16} {
    if {$candidate != $strength && [[ord::get_db] findMaster ${kind}_$candidate] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set slow_nets {}
set kept      0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] ||
      ![regexp {^(sg13g2_.+)_(\d+)$} [[$inst getMaster] getName] -> kind strength]} {
    continue
  }
  set pin [sta::find_pin [$driver getName]]
  set slack [get_property $pin slack_max]
  set slew  [get_property $pin slew_max]
  if {$slack eq "INF"} {
    continue
  }
  set slow [expr {$slew >= $slow_transition && ($slack <= $slow_slack || $slew >= $kept_transition)}]
  set weak [expr {$weak_transition ne "INF" && $slew >= $weak_transition && $slack < $weak_slack &&
                  [single_size $kind $strength]}]
  if {!$slow && !$weak} {
    continue
  }
  if {$slew < $kept_transition && [reaches_macro $net 4]} {
    incr kept
    continue
  }
  set load 0.0
  foreach corner $::env(CORNERS) {
    set load [expr {max($load, [sta::Net_capacitance [sta::find_net [$net getName]] [sta::find_scene $corner] max])}]
  }
  if {$weak && $load < $unit_load / 2} {
    set weak 0
    if {!$slow} {
      continue
    }
  }
  lappend slow_nets [list $net $inst $kind $strength $load $weak]
}

set resized 0
set buffered 0
foreach entry $slow_nets {
  lassign $entry net inst kind strength load weak
  set size $strength
  foreach candidate {1 2 4 8 16} {
    if {$candidate > $strength && [$db findMaster ${kind}_$candidate] ne "NULL"} {
      set size $candidate
      if {$load < $candidate * $unit_load} {
        break
      }
    }
  }
  if {$size != $strength} {
    replace_cell [$inst getName] ${kind}_$size
    incr resized
  }
  if {($weak || $load >= $size * $unit_load) && ![string match sg13g2_buf* $kind]} {
    set box [[$net getFirstOutput] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell [expr {$load > 160e-15 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] \
      -net [sta::find_net [$net getName]] -location [list $x $y] \
      -buffer_name eco_slow -net_name eco_slow_net
    incr buffered
  }
}
set weak_count 0
foreach entry $slow_nets {
  incr weak_count [lindex $entry 5]
}
puts "ECO: [llength $slow_nets] slow setup path drivers ($weak_count of one-size kinds over $weak_transition ns), $resized resized, $buffered given a buffer beside them, $kept into SRAM inputs kept"
