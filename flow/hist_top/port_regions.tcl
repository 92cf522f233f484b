# ===========================================================================
# port_regions.tcl : port registers held beside their pin bands
# ===========================================================================

# Left free, the placer drew the stream and AXI4-Lite registers to the die
# centre, where their logic is, and the port buffers drove up to 1.4 mm of
# wire to the east edge. The first and last registers of each port group
# are therefore held in a strip along their edge of the spine, from
# the placement without pins onwards, and their pins stand in one band a
# group (pin_bands.tcl). One strip serves each edge: with a strip for each
# group the placer left the strips unspread at its first timing step, and
# the resizer failed there on the core reset (RSZ-2008). The strips are
# released before placement repair, which adds cells to no group.
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] pin_bands.tcl]

# Strip depth from the die edge by edge. The east strip holds about
# 10,700 um2 of registers and the west strip about 5,700 um2.
set depth      {west 60.0 east 90.0}
set broadcast  32
set max_levels 2

# Ports left out, with the reason
#   rst_n, rst_axi_n    synchronizer at the centre of the reset tree
#   scan_en, test_mode  broadcast to every scan flop and clock gate
#   s_axil_phase        clk_axi toggle, which enables the clk_axi gate
#   scan_in, scan_out   stitched after this placement, chains 8 and 9 from
#                       the west column, chains 0 to 7 through the partitions
set left_out {s_axil_phase}

# First registers of a port, behind the fewest logic cells
proc first_registers {bterm max_levels} {
  set first {}
  set levels $max_levels
  foreach end [port_ends $bterm $max_levels] {
    lassign $end kind iterm depth
    if {$kind ne "register"} {
      continue
    }
    if {$depth < $levels} {
      set levels $depth
      set first {}
    }
    if {$depth == $levels} {
      lappend first [$iterm getInst]
    }
  }
  return $first
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Spine rows
set rows_bottom [$die yMax]
set rows_top    [$die yMin]
foreach row [$block getRows] {
  set rows_bottom [expr {min($rows_bottom, [[$row getBBox] yMin])}]
  set rows_top    [expr {max($rows_top, [[$row getBBox] yMax])}]
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
foreach edge {west east} {
  if {$edge eq "west"} {
    set left  [$core xMin]
    set right [expr {[$die xMin] + round([dict get $depth $edge] * $dbu)}]
  } else {
    set left  [expr {[$die xMax] - round([dict get $depth $edge] * $dbu)}]
    set right [$core xMax]
  }
  set region [odb::dbRegion_create $block ports_$edge]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $rows_bottom $right $rows_top
  set group [odb::dbGroup_create $region ports_$edge]

  set members [dict create]
  foreach band [pin_bands $edge] {
    lassign $band prefix names
    if {$prefix eq ""} {
      continue
    }
    foreach port $names {
      if {$port in $left_out} {
        continue
      }
      set first [first_registers [$block findBTerm $port] $max_levels]
      if {[llength $first] > $broadcast} {
        continue
      }
      foreach inst $first {
        dict set members [$inst getName] $inst
      }
    }
  }

  set area 0.0
  dict for {member inst} $members {
    $group addInst $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
  puts [format "Region ports_%s: %d registers, %.0f um2, box (%.2f %.2f) (%.2f %.2f)" \
    $edge [dict size $members] $area \
    [expr {$left / double($dbu)}] [expr {$rows_bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$rows_top / double($dbu)}]]
}
