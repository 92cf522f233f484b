# ===========================================================================
# macro_place.tcl : partitions around the spine, SRAMs in it
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set row   [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
set core_left   [expr {[$core xMin] / double($dbu)}]
set die_left    [expr {[$die xMin] / double($dbu)}]
set die_right   [expr {[$die xMax] / double($dbu)}]
set die_bottom  [expr {[$die yMin] / double($dbu)}]
set die_top     [expr {[$die yMax] / double($dbu)}]

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place {inst left bottom orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-28s %-5s (%8.2f %8.2f) (%8.2f %8.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# The partitions stand against a 20.16 um channel and a 359.10 um spine,
# both centred on the die, and the die margin follows from the die size.
# Their pin spans lie at the east end of the south edge, so the orientations
# turn every span towards the die centre: upper left R0, upper right MY,
# lower left MX, lower right R180.
set channel 20.16
set spine   359.10
set chan0 [find_macro u_chan0]
set chan_width  [expr {[[$chan0 getMaster] getWidth] / double($dbu)}]
set chan_height [expr {[[$chan0 getMaster] getHeight] / double($dbu)}]
set centre_x [expr {($die_left + $die_right) / 2.0}]
set centre_y [expr {($die_bottom + $die_top) / 2.0}]
set left_left    [expr {$centre_x - $channel / 2.0 - $chan_width}]
set right_left   [expr {$centre_x + $channel / 2.0}]
set lower_bottom [expr {$centre_y - $spine / 2.0 - $chan_height}]
set upper_bottom [expr {$centre_y + $spine / 2.0}]

place $chan0                 $left_left  $upper_bottom R0
place [find_macro u_chan1]   $right_left $upper_bottom MY
place [find_macro u_chan2]   $left_left  $lower_bottom MX
place [find_macro u_chan3]   $right_left $lower_bottom R180

# ---------------------------------------------------------------------------
# Spine SRAMs
# ---------------------------------------------------------------------------
# Both SRAMs stand on the spine's south edge, one row above the lower
# partitions, turned MX so that their pins face north into the spine: the
# calibration table at the west end beside the mapper, the point FIFO at the
# east end beside the stream output. Each keeps 110 um from its die edge,
# because the port registers fill a 90 um strip along each pin span, about
# 6,000 um2 in the west and 10,700 um2 in the east.
set edge_room 110.0
set spine_bottom [expr {ceil(($lower_bottom + $chan_height + $row_height) / $row_height) * $row_height}]

set table [find_macro u_cal_table/*]
set table_left [snap [expr {$die_left + $edge_room}] $core_left $site_width]
place $table $table_left $spine_bottom MX

set fifo [find_macro u_point_fifo/*]
set fifo_width [expr {[[$fifo getMaster] getWidth] / double($dbu)}]
set fifo_left  [snap [expr {$die_right - $edge_room - $fifo_width}] $core_left $site_width]
place $fifo $fifo_left $spine_bottom MX
