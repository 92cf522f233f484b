# ===========================================================================
# rows.tcl : placement rows in the spine only
# ===========================================================================

# Standard cells live in the spine between the partitions. Rows start one
# row clear of each partition edge, because the partition obstructs Metal1
# up to its outline. Each spine SRAM keeps a 10 um halo on its pin side,
# and the rows above that halo hold its read register. Its other sides keep
# 5 um: cells that abutted them broke the well and Metal1 spacing rules
# (NW.b, NW.d, NW.f, NBL.b, NBL.d, M1.b) against the SRAM's own edge.
set sram_halo      10.0
set sram_side_halo 5.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rows  [$block getRows]
set site  [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Spine limits
set spine_bottom -1
set spine_top    -1
set srams {}
set centre [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "hist_chan"} {
    if {[$box yMax] < $centre} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {$spine_top < 0 ? [$box yMin] : min($spine_top, [$box yMin])}]
    }
  } else {
    lappend srams $inst
  }
}
if {$spine_bottom < 0 || $spine_top < 0} {
  error "partitions above and below the spine not found"
}
set spine_bottom [expr {$spine_bottom + $row_height}]
set spine_top    [expr {$spine_top - $row_height}]

# SRAM keep-outs, widest on the pin side
set keepouts {}
foreach sram $srams {
  set box [$sram getBBox]
  set pin_box [[$sram findITerm A_CLK] getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  set side [expr {round($sram_side_halo * $dbu)}]
  set x0 [expr {[$box xMin] - $side}]
  set y0 [expr {[$box yMin] - $side}]
  set x1 [expr {[$box xMax] + $side}]
  set y1 [expr {[$box yMax] + $side}]
  if {[$pin_box yMax] >= [$box yMax] - $halo} {
    set y1 [expr {[$box yMax] + $halo}]
  } elseif {[$pin_box yMin] <= [$box yMin] + $halo} {
    set y0 [expr {[$box yMin] - $halo}]
  } elseif {[$pin_box xMax] >= [$box xMax] - $halo} {
    set x1 [expr {[$box xMax] + $halo}]
  } else {
    set x0 [expr {[$box xMin] - $halo}]
  }
  lappend keepouts [list $x0 $y0 $x1 $y1]
}

# Rows rebuilt around the keep-outs
set count 0
foreach row $rows {
  set box    [$row getBBox]
  set bottom [$box yMin]
  set top    [$box yMax]
  set orient [$row getOrient]
  set origin [lindex [$row getOrigin] 0]
  set right  [$box xMax]
  odb::dbRow_destroy $row
  if {$bottom < $spine_bottom || $top > $spine_top} {
    continue
  }

  set free [list [list $origin $right]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$top <= $y0 || $bottom >= $y1} {
      continue
    }
    set remaining {}
    foreach span $free {
      lassign $span left end
      if {$x0 > $left} {
        lappend remaining [list $left [expr {min($end, $x0)}]]
      }
      if {$x1 < $end} {
        lappend remaining [list [expr {max($left, $x1)}] $end]
      }
    }
    set free $remaining
  }

  foreach span $free {
    lassign $span left end
    set first [expr {$origin + int(ceil(double($left - $origin) / $site_width)) * $site_width}]
    set sites [expr {($end - $first) / $site_width}]
    if {$sites < 1} {
      continue
    }
    odb::dbRow_create $block ROW_[incr count] $site $first $bottom $orient HORIZONTAL $sites $site_width
  }
}

puts [format "Spine rows: %d segments from y %.2f to %.2f um" $count \
  [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}]]
