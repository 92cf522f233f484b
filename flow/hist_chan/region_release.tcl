# ===========================================================================
# region_release.tcl : bank regions released before legalization
# ===========================================================================

# The bank regions have done their work once global placement is over.
# Placement repair names its buffers after the module but adds them to no
# group, and the legalizer cannot place such a cell inside an exclusive
# region (DPL-0036). Released here, the regions also let clock, hold and
# repair buffers later sit beside the pins that they serve.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Bank cells left outside their channel
# ---------------------------------------------------------------------------
# Buffers that placement repair adds to a bank belong to no group, so global
# placement kept them out of the bank's exclusive region, and legalization
# took those that stood over an SRAM to the nearest free row, often on the
# far side of the SRAM. In the grade's first build, 96 cells of the even bank
# stood east of its inner SRAM, 230 um from the channel that holds both
# their drivers and their loads, and u_bank_even/u_mem1/place4525 took
# A_DIN[16] across the SRAM and back: global routing then read the write
# data paths into A_DIN 2.4 ns worse than placement did (-0.89 against
# +1.50 ns). With CHAN_BANK_STRAYS set, every such cell is moved to the
# mean of its nets' centres, held inside the channel, and the detailed
# placement that follows legalizes it there.
proc bank_sram_box {block bank memory} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "u_bank_${bank}\[./\]u_mem${memory}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM in u_bank_${bank}/u_mem${memory}, found [llength $found]"
  }
  return [[lindex $found 0] getBBox]
}

if {[env_var_equals CHAN_BANK_STRAYS 1]} {
  set dbu    [$block getDbUnitsPerMicron]
  set halo   [expr {round(10.0 * $dbu)}]
  set strays 0
  set longest 0.0
  foreach bank {even odd} {
    set inner0 [bank_sram_box $block $bank 0]
    set inner1 [bank_sram_box $block $bank 1]
    set lo [expr {[$inner0 xMax] + $halo}]
    set hi [expr {[$inner1 xMin] - $halo}]
    foreach inst [$block getInsts] {
      if {![string match u_bank_$bank/* [$inst getName]] || [[$inst getMaster] isBlock] ||
          [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      if {$x >= $lo && $x + $width <= $hi} {
        continue
      }
      # Mean of the centres of the instance's signal nets, each net counted
      # once, from the pins other than the instance's own
      set sum_x 0.0
      set sum_y 0.0
      set nets 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          set box [$other getBBox]
          set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
          set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr pins
        }
        if {$pins > 0} {
          set sum_x [expr {$sum_x + $net_x / $pins}]
          set sum_y [expr {$sum_y + $net_y / $pins}]
          incr nets
        }
      }
      if {$nets == 0} {
        continue
      }
      set new_x [expr {min(max(round($sum_x / $nets), $lo), $hi - $width)}]
      set new_y [expr {round($sum_y / $nets)}]
      set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
      set longest [expr {max($longest, $distance)}]
      $inst setLocation $new_x $new_y
      incr strays
    }
  }
  puts [format "Bank strays: %d cells moved into their bank's channel, the farthest %.0f um" $strays $longest]
}
