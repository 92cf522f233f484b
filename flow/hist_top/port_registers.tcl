# ===========================================================================
# port_registers.tcl : registers that a top port reaches directly
# ===========================================================================

# A port reaches a register directly when only buffers and inverters stand
# between them. Logic cells on the way are counted, so that a port behind a
# gate or an enable mux is reported as such and never taken for registered.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc end_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

# Ends of a port as {kind iterm levels} triples: the loads of an input,
# the drivers of an output. The search passes through at most max_levels
# logic cells and counts them; a logic cell at the limit is an end itself.
proc port_ends {bterm {max_levels 0}} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set ends {}
  set seen [dict create]
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net levels
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [end_kind $inst]
      if {[is_repeater $inst] || ($kind eq "logic" && $levels < $max_levels)} {
        set next [expr {[is_repeater $inst] ? $levels : $levels + 1}]
        foreach other [$inst getITerms] {
          if {($output ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
            lappend pending [list [$other getNet] $next]
          }
        }
      } else {
        lappend ends [list $kind $iterm $levels]
      }
    }
  }
  return $ends
}

proc port_group {name} {
  foreach {pattern group} {
    tdc_*       "TDC lanes"
    enc_*       encoder
    m_axis_*    stream
    s_axil_*    AXI4-Lite
    rst*        resets
    scan_*      scan
    test_mode   scan
    clk         clock
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

# Centre of a box in microns
proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_centre {bterm} {
  return [box_centre [$bterm getBBox]]
}
