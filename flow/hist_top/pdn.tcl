# ===========================================================================
# pdn.tcl : top grid, Metal1 to TopMetal2
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# TopMetal2 straps cross the whole die and are the top's supply pins.
# TopMetal1 straps stand in the spine and reach the rails through stacked
# vias. Each net gets one strap of each layer every 75.6 um. The TopMetal1
# offset puts the channel midway between two spine straps: at 20 um a VSS
# strap fell inside the 20.16 um channel and pdngen dropped the VDD channel
# strap beside it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 -spacing 33.80 -offset 38.90
add_pdn_stripe -grid core -layer TopMetal2 -width 10.00 -pitch 75.60 -spacing 27.80 -offset 20.00 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Channel straps
# ---------------------------------------------------------------------------
# The TopMetal2 straps run east to west, so none of them joins the spine's
# TopMetal1 straps to the partitions' pins above or below it, and each net
# would fall into three separate grids. One TopMetal1 strap of each net
# therefore runs the full die height in the channel between the left and
# right partitions, where it crosses every TopMetal2 strap. The pair is
# centred in the channel and must keep 4 um from each partition, because
# pdngen cuts a strap any closer back to the spine.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set channel_left  [$die xMin]
set channel_right [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hist_chan"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set channel_left [expr {max($channel_left, [$box xMax])}]
  } else {
    set channel_right [expr {min($channel_right, [$box xMin])}]
  }
}

set channel_width [expr {($channel_right - $channel_left) / double($dbu)}]
set strap_width   4.00
set strap_spacing 4.00
if {$channel_width < 2 * $strap_width + $strap_spacing + 8.0} {
  error "channel between the partitions is [format %.2f $channel_width] um, too narrow for its straps"
}

# The offset names the centre of the first strap, from the core's west edge.
set channel_centre [expr {($channel_left + $channel_right) / 2.0 / $dbu}]
set core_left      [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set channel_offset [expr {$channel_centre - ($strap_width + $strap_spacing) / 2.0 - $core_left}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch 75.60 \
  -offset $channel_offset -number_of_straps 1 -starts_with POWER -extend_to_boundary

# ---------------------------------------------------------------------------
# Partition grid
# ---------------------------------------------------------------------------
# The partitions' TopMetal1 straps are their supply pins. The top's
# TopMetal2 straps pass over them and join them with vias where they cross.
define_pdn_grid -name partition -macro -cells hist_chan -grid_over_boundary -voltage_domains CORE

add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The spine SRAMs lie flat, so their Metal4 supply pins run north to south.
# Metal5 straps across them join the pins to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 12.00 -spacing 4.00 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
