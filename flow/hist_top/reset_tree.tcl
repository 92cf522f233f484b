# ===========================================================================
# reset_tree.tcl : buffer trees for the synchronized resets
# ===========================================================================

# Timing-driven placement repairs the fanout limit of eight on the two
# synchronized resets along their Steiner trees, one buffer per eight loads
# walking back from the far end. On the long, thin spine that gives daisy
# chains of sg13g2_buf_1 cells, each driving seven loads and the next
# buffer, nine deep. Those buffers are removed here, and each reset gets a
# tree built by location: the loads are split into groups of at most eight
# by halving the longer side, each group gets a buffer at its centre, and
# the buffers are grouped again level by level until the reset driver
# itself has at most eight.
set reset_fanout  8
set leaf_buffer   sg13g2_buf_4
set branch_buffer sg13g2_buf_8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net with the buffers between them and the net passed through
proc collect_loads {net buffers_name loads_name} {
  upvar 1 $buffers_name buffers
  upvar 1 $loads_name loads
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          collect_loads [$output getNet] buffers loads
        }
      }
    } else {
      lappend loads $iterm
    }
  }
}

# Groups of at most size_limit loads, split across the longer side
proc split_loads {members size_limit} {
  if {[llength $members] <= $size_limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]

  # Halve at a multiple of the group size, so that only one group is short
  set groups [expr {([llength $members] + $size_limit - 1) / $size_limit}]
  set cut    [expr {(($groups + 1) / 2) * $size_limit}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size_limit] \
                 [split_loads [lrange $sorted $cut end] $size_limit]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# ---------------------------------------------------------------------------
# Reset nets
# ---------------------------------------------------------------------------
# A reset net is the first net ahead of a flop's RESET_B that is not driven
# by a buffer. Tie cells of flops without a reset are left alone.
set roots [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set net [$reset getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict set roots [$net getName] $net
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
set tree 0
foreach {root_name root} $roots {
  set buffers {}
  set loads {}
  collect_loads $root buffers loads
  if {[llength $loads] <= $reset_fanout} {
    continue
  }
  # The chain is taken apart by hand: remove_buffers given a name it does
  # not match strips every buffer of the design.
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  # Placement parasitics are stale after these edits, and insert_buffer
  # stops on them (EST-0104) until they are estimated again.
  estimate_parasitics -placement

  set members [lmap iterm $loads {concat [list $iterm] [pin_location $iterm]}]
  incr tree
  set level 0
  while {[llength $members] > $reset_fanout} {
    incr level
    set cell [expr {$level == 1 ? $leaf_buffer : $branch_buffer}]
    set next {}
    set index 0
    foreach group [split_loads $members $reset_fanout] {
      set pins [lmap member $group {get_pins [[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]}]
      set x [expr {([tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]]) / [llength $group]}]
      set y [expr {([tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]]) / [llength $group]}]
      set name "reset_tree${tree}_level${level}_[incr index]"
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net]
      lappend next [list [[$block findInst [get_full_name $buffer]] findITerm A] $x $y]
    }
    set members $next
  }
  puts [format "Reset tree %d: %s, %d loads, %d chain buffers removed, %d levels" \
    $tree $root_name [llength $loads] [llength $buffers] $level]
}

# Spare cells
source [file join [file dirname [info script]] ../common/spare_cells.tcl]
