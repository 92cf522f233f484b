# ===========================================================================
# route_setup.tcl : clock layers, port and SRAM drivers, diodes
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock layers
# ---------------------------------------------------------------------------
# The trunk, the partition branches and the leaves are routed on Metal4 and
# Metal5, as their estimate in the tree and repair steps assumed.
set_routing_layers -clock Metal4-Metal5

# ---------------------------------------------------------------------------
# Output port drivers
# ---------------------------------------------------------------------------
# The registers of the east outputs sit near the die centre, up to 1.4 mm
# from their ports, and the one-size port buffers then drove up to 416 fF
# at the sign-off corner against a limit of 300 fF. A port buffer more than
# 200 um from its port becomes an sg13g2_buf_4, whose limit is 1.2 pF.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} {
    continue
  }
  set box [$bterm getBBox]
  lassign [$driver getLocation] x y
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > 200 * $dbu} {
    $driver swapMaster $strong
    incr resized
  }
}
puts "Output port drivers: $resized resized to sg13g2_buf_4"

# ---------------------------------------------------------------------------
# SRAM input drivers
# ---------------------------------------------------------------------------
# Hold repair left a delay cell 408 um from the calibration table's A_DIN[13],
# whose transition then reached 0.94 ns against 0.60 ns.
source [file join [file dirname [info script]] ../common/sram_drivers.tcl]

# ---------------------------------------------------------------------------
# Antenna diodes at the partition edges
# ---------------------------------------------------------------------------
# The partition abstract carries no antenna figures, so neither the router
# nor check_antennas sees the gates behind a partition input, or the long
# top wire that a partition output drives into a top gate. Each partition
# input gets a diode beside its pin, and each top gate on a net driven by a
# partition output gets one beside it.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {net x y name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach chan [$block getInsts] {
  if {[[$chan getMaster] getName] ne "hist_chan"} {
    continue
  }
  foreach iterm [$chan getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set label "[$chan getName]_[regsub -all {[^A-Za-z0-9]} [[$iterm getMTerm] getName] _]"
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin] antenna_input_$label
      incr count
      continue
    }
    set gate 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getInst] getMaster] eq $diode} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      add_diode $net $x $y antenna_output_${label}_[incr gate]
      incr count
    }
  }
}
puts "Antenna diodes: $count at the partition edges"

global_connect
detailed_placement
check_placement -verbose
