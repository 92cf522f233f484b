# ===========================================================================
# port_report.tcl : distance from each top port to its register
# ===========================================================================

source [file join [file dirname [info script]] port_registers.tcl]

set placed [expr {[info exists ::env(PORT_ODB)] ? $::env(PORT_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $placed
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# A port whose search ends at more registers than this is a broadcast net,
# such as scan_en, and is listed with its farthest load. The search looks
# through at most two logic cells for the first register.
set limit_um   100.0
set broadcast  32
set max_levels 2

set block [ord::get_db_block]
set lines {}
set summary [dict create]
set flagged 0
foreach bterm [lsort -dictionary -index 0 [lmap term [$block getBTerms] {list [$term getName] $term}]] {
  lassign $bterm name bterm
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  lassign [port_centre $bterm] port_x port_y

  # The first registers are those behind the fewest logic cells.
  set ends [port_ends $bterm $max_levels]
  set first {}
  set levels $max_levels
  foreach end $ends {
    lassign $end kind iterm depth
    if {$kind ne "logic" && $depth < $levels} {
      set levels $depth
      set first {}
    }
    if {$kind ne "logic" && $depth == $levels} {
      lappend first $end
    }
  }
  if {[llength $first] == 0} {
    set first $ends
    set levels -
  }

  set farthest -1.0
  set farthest_name -
  set kind [expr {[llength $ends] == 0 ? "unused" : "logic"}]
  foreach end $first {
    lassign $end end_kind iterm depth
    lassign [box_centre [$iterm getBBox]] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set kind $end_kind
    }
  }
  if {[llength $first] > $broadcast} {
    set kind broadcast
  }

  set flag ""
  if {$kind ne "unused" && $farthest > $limit_um} {
    set flag OVER
    incr flagged
  }
  lappend lines [format "%-22s %-10s %-9s %6s %4d %8.1f  %-4s %s" $name [port_group $name] $kind \
    $levels [llength $first] $farthest $flag $farthest_name]

  set group [port_group $name]
  if {![dict exists $summary $group]} {
    dict set summary $group [list 0 0 0.0]
  }
  lassign [dict get $summary $group] ports over worst
  dict set summary $group [list [incr ports] [expr {$over + ($flag ne "")}] [expr {max($worst, $farthest)}]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/3_port_registers.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Port registers of $placed, Manhattan distance from pin to register pin, limit $limit_um um"
  puts $channel "levels: logic cells between port and register, - when none is found within $max_levels"
  puts $channel [format "%-22s %-10s %-9s %6s %4s %8s  %-4s %s" port group end levels ends um flag farthest]
  foreach line $lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel [format "%-10s %6s %6s %10s" group ports over worst_um]
  dict for {group figures} $summary {
    lassign $figures ports over worst
    puts $channel [format "%-10s %6d %6d %10.1f" $group $ports $over $worst]
  }
  puts $channel "port_report: $flagged of [llength $lines] ports over $limit_um um"
}
close $report
