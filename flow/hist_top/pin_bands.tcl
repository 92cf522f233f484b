# ===========================================================================
# pin_bands.tcl : top pin spans and the port group bands in them
# ===========================================================================

# Every top port enters or leaves the spine, so no port wire crosses a
# partition. Inputs, clock, resets and test ports take the west edge and the
# stream and AXI4-Lite ports the east edge, each in a span centred on the
# spine's centre line with eight spare slots. Pins alternate between Metal3
# and Metal5, 1.68 um apart. The groups that have port register regions
# take bands stacked from the bottom of their span, in the order below with
# three spare slots each, and the other pins of the edge the rest of the
# span above them. The stream takes the top of the east span, above the
# point FIFO, where the merger is.
set ::pin_spacing 1.68
set ::pin_groups {
  west {tdc_ enc_}
  east {s_axil_ m_axis_}
}

proc pin_edge {name} {
  if {[string match m_axis_* $name] || [string match s_axil_* $name]} {
    return east
  }
  return west
}

# Spine centre line in microns, between the partitions above and below it
proc spine_centre_line {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set centre [expr {([$die yMin] + [$die yMax]) / 2}]
  set spine_bottom [$die yMin]
  set spine_top    [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hist_chan"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $centre} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
  return [expr {($spine_bottom + $spine_top) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# Bands of one edge as {prefix names low high}, bottom first, with the rest
# of the edge's pins last under the prefix ""
proc pin_bands {edge} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ne "clk" && [pin_edge $name] eq $edge} {
      lappend names $name
    }
  }
  set half [expr {([llength $names] + 8) * $::pin_spacing / 2.0}]
  set low  [expr {[spine_centre_line] - $half}]
  set high [expr {[spine_centre_line] + $half}]

  set bands {}
  foreach prefix [dict get $::pin_groups $edge] {
    set members [lsearch -all -inline -glob $names ${prefix}*]
    set names   [lsearch -all -inline -not -glob $names ${prefix}*]
    set top [expr {$low + ([llength $members] + 3) * $::pin_spacing}]
    lappend bands [list $prefix $members $low $top]
    set low $top
  }
  if {[llength $names] > 0} {
    lappend bands [list "" $names $low $high]
  }
  return $bands
}
