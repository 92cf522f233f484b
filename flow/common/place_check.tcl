# ===========================================================================
# place_check.tcl : constraints, macros and supplies of a placed level
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $placed
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The committed SDC is read afresh, so that a name matching nothing shows as
# a warning of its own rather than being lost in the copy that the flow
# writes. A level may read it in a sign-off mode (CHECK_MODE), which holds
# the test ports by case analysis.
set sdc_file [expr {[env_var_exists_and_non_empty CHECK_SDC] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
if {[env_var_exists_and_non_empty CHECK_MODE]} {
  set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
}
tee -variable sdc_log -quiet [list read_sdc $sdc_file]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA|Warning:|ERROR} $line]} {
    fail "SDC [file tail $sdc_file]: [string trim $line]"
  }
}

# Spare flops have their clock pin tied, so they are the only unclocked
# register pins allowed.
tee -variable setup_log -quiet {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops -multiple_clock
}
set spare_clocks 0
set unclocked 0
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {unclocked register/latch pins} $line]} {
    set unclocked 1
  } elseif {[regexp {^Warning:} $line]} {
    set unclocked 0
    fail "check_setup: $line"
  } elseif {$unclocked && [regexp {^spare_\d+_flop/CLK$} $line]} {
    incr spare_clocks
  } else {
    fail "check_setup: $line"
  }
}
puts "place_check: $spare_clocks spare flops with a tied clock"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# CHECK_MACROS pairs each macro master with its count. Every macro is fixed,
# inside the core or the die (CHECK_BOUNDARY), on the manufacturing grid and
# clear of every other macro.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set boundary $::env(CHECK_BOUNDARY)
set area  [expr {$boundary eq "die" ? [$block getDieArea] : [$block getCoreArea]}]

set macros {}
set found  [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr found [[$inst getMaster] getName]
  }
}
foreach {master count} $::env(CHECK_MACROS) {
  set placed_count [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$placed_count != $count} {
    fail "macros: $placed_count of $master placed, $count expected"
  }
  dict unset found $master
}
dict for {master count} $found {
  fail "macros: $count of $master placed, none expected"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] ||
      [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
    fail "macro $name lies outside the $boundary"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

if {[catch {check_placement -verbose} placement_message]} {
  fail "check_placement: $placement_message"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins not on a supply net"
}

# check_power_grid walks each net from one shape on its top layer, so it
# passes only when every macro and row shares one grid.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply net $net_name is missing"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net $net_name has no block pin"
  }
  if {[catch {check_power_grid -net $net_name} grid_message]} {
    fail "check_power_grid $net_name: $grid_message"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {[llength $failures] > 0} {
  puts "place_check: [llength $failures] failures in $placed"
  exit 1
}
puts "place_check: clean ($placed)"
