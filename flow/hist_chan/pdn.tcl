# ===========================================================================
# pdn.tcl : partition grid, Metal1, Metal5 and TopMetal1
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# TopMetal1 straps are the partition's supply pins, which the top joins from
# TopMetal2. The 4.70 um offset keeps every strap centre at least 4.7 um from
# the SRAM edges of macro_place.tcl: a strap across an edge had no room for
# the vias to the SRAM supply pins below it (PDN-0110).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -pitch 60.00 -offset 4.70 -spacing 26.80 \
  -extend_to_boundary

# Metal5 runs parallel to the rails. pdngen gives a rail no via stack to
# TopMetal1 where a Metal5 strap of either net covers it, and then stops on
# the open rails (PDN-0179). Each strap is therefore centred between two
# rails, and the pitch of 40 rows keeps it there. Straps 2.40 um wide every
# 75.60 um took 5% of the Metal5 tracks, which the nets that cross the SRAMs
# need in the channels and the readout band. Extended to the boundary, the
# straps became Metal5 supply pins.
add_pdn_stripe -grid core -layer Metal5    -width 1.60 -pitch 151.20 -offset 5.67 -spacing 2.18

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# Turned upright, the SRAMs' Metal4 supply pins run east to west under the
# TopMetal1 straps, which reach them through stacked vias. Full-height via
# arrays left Metal5 landings 4.42 um tall at every crossing, about 280 over
# each SRAM, and the nets that cross the inner SRAMs on Metal5 overflowed
# global routing. Two rows of cuts keep the landings short.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -orient {R90 R270} -grid_over_boundary -voltage_domains CORE

add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 2
