# ===========================================================================
# spare_cells.tcl : tied-off spare gate groups for metal-only ECOs
# ===========================================================================

# SPARE_GROUPS groups are spread over the rows after global placement, so
# that a late logic fix can be wired to nearby gates without moving cells.
# Every input is held by a tie cell of its own group, with no tie net over
# six loads. The gates and their tie nets are dont_touch, so repair leaves
# them alone. The flop is not: a dont_touch flop stops the tree builder
# (ODB-0370), and with its clock tied it is no sink of the tree anyway.
# Cells are named spare_<group>_<kind>, so an ECO finds them with
# get_cells spare_*.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set group_count $::env(SPARE_GROUPS)

# Members by tie net: kind, master, tied input pins
set spare_ties {
  logic {
    {inv   sg13g2_inv_2     {A}}
    {buf   sg13g2_buf_2     {A}}
    {nand2 sg13g2_nand2_1   {A B}}
    {nor2  sg13g2_nor2_1    {A B}}
  }
  complex {
    {a21oi sg13g2_a21oi_1   {A1 A2 B1}}
    {mux2  sg13g2_mux2_1    {A0 A1 S}}
  }
  flop {
    {flop  sg13g2_sdfrbpq_1 {D SCD SCE CLK RESET_B}}
  }
}

# ---------------------------------------------------------------------------
# Candidate sites
# ---------------------------------------------------------------------------
# Every fifth row, every 20 um along it, at least 10 um inside its ends
set step [expr {round(20.0 * $dbu)}]
set inset [expr {round(10.0 * $dbu)}]
set candidates {}
set rows [lmap row [$block getRows] {list [[$row getBBox] yMin] [[$row getBBox] xMin] $row}]
set row_index 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  set row [lindex $entry 2]
  set box [$row getBBox]
  if {[incr row_index] % 5 != 0 || [$box xMax] - [$box xMin] < 4 * $inset} {
    continue
  }
  for {set x [expr {[$box xMin] + $inset}]} {$x < [$box xMax] - $inset} {incr x $step} {
    lappend candidates [list $x [$box yMin] [$row getOrient]]
  }
}
if {[llength $candidates] < 4 * $group_count} {
  error "spare cells: only [llength $candidates] candidate sites for $group_count groups"
}

proc nearest {point centres} {
  lassign $point x y
  set best -1
  set best_distance Inf
  set index 0
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# ---------------------------------------------------------------------------
# Group sites
# ---------------------------------------------------------------------------
# Farthest-point seeds from the site nearest the middle of the rows, then
# discrete k-means, which moves each seed to the site nearest the middle of
# the sites it serves.
set xs [lmap site $candidates {lindex $site 0}]
set ys [lmap site $candidates {lindex $site 1}]
set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
set centres [list [lindex $candidates [lindex [nearest $middle $candidates] 0]]]
while {[llength $centres] < $group_count} {
  set far {}
  set far_distance -1
  foreach site $candidates {
    set distance [lindex [nearest $site $centres] 1]
    if {$distance > $far_distance} {
      set far $site
      set far_distance $distance
    }
  }
  lappend centres $far
}
for {set round 0} {$round < 12} {incr round} {
  set sums [lrepeat $group_count {0 0 0}]
  foreach site $candidates {
    set index [lindex [nearest $site $centres] 0]
    lassign [lindex $sums $index] sum_x sum_y count
    lset sums $index [list [expr {$sum_x + [lindex $site 0]}] [expr {$sum_y + [lindex $site 1]}] [incr count]]
  }
  set moved {}
  foreach sum $sums centre $centres {
    lassign $sum sum_x sum_y count
    if {$count == 0} {
      lappend moved $centre
    } else {
      set mean [list [expr {$sum_x / double($count)}] [expr {$sum_y / double($count)}]]
      lappend moved [lindex $candidates [lindex [nearest $mean $candidates] 0]]
    }
  }
  if {$moved eq $centres} {
    break
  }
  set centres $moved
}
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
# global_connect skips dont_touch cells, so supplies are joined here.
proc spare_cell {block master name x y orient} {
  set inst [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set tie_master [$db findMaster sg13g2_tielo]
set number 0
set spacing {}
foreach centre $centres {
  lassign $centre x y orient
  set group [format spare_%02d $number]
  dict for {tie members} $spare_ties {
    set tie_inst [spare_cell $block $tie_master ${group}_tie_$tie $x $y $orient]
    incr x [$tie_master getWidth]
    set net [odb::dbNet_create $block ${group}_tie_${tie}_net]
    [$tie_inst findITerm L_LO] connect $net
    foreach member $members {
      lassign $member kind master_name pins
      set master [$db findMaster $master_name]
      set inst [spare_cell $block $master ${group}_$kind $x $y $orient]
      incr x [$master getWidth]
      foreach pin $pins {
        [$inst findITerm $pin] connect $net
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    $tie_inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
  set others [lreplace $centres $number $number]
  lappend spacing [expr {[lindex [nearest $centre $others] 1] / $dbu}]
  incr number
}
puts [format "Spare cells: %d groups of 10 cells, nearest neighbour %.0f to %.0f um, mean %.0f um" \
  $group_count [tcl::mathfunc::min {*}$spacing] [tcl::mathfunc::max {*}$spacing] \
  [expr {[tcl::mathop::+ {*}$spacing] / $group_count}]]
