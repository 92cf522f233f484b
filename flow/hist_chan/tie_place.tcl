# ===========================================================================
# tie_place.tcl : tie cells moved onto the pins that they hold
# ===========================================================================

# Global placement leaves tie cells where the floorplan put them, before the
# SRAMs were moved: in the first run they sat a median 460 um from their
# pins, on 1,030 long nets that slowed their edges past the SRAM pins' slew
# limit and crowded the routing. Each tie cell is moved onto its load pin or
# port, and detailed placement then takes it to the nearest free site.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  set load {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      foreach other [concat [$net getITerms] [$net getBTerms]] {
        if {$other ne $iterm} {
          set load $other
          break
        }
      }
    }
  }
  if {$load eq ""} {
    continue
  }
  set box [$load getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  incr moved
}
puts "Tie cells: $moved moved onto their pins"

# Spare cells
source [file join [file dirname [info script]] ../common/spare_cells.tcl]
