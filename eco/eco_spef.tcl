# ===========================================================================
# eco_spef.tcl : an ECO's parasitics, read by corner
# ===========================================================================

# Sign-off extracts the slow corner with maximum RC and the fast one with
# minimum RC ('signoff help timing', corners and parasitics): its SPEF of
# each corner is the nominal extraction with the capacitance unit scaled,
# 1.12 pF at the slow corner and 0.88 pF at the fast one. A level that sets
# ECO_RC_SCALE (corner and capacitance factor, in pairs) reads its ECO's
# extraction so at each corner of the session, from a scaled copy beside
# it; otherwise one SPEF serves every corner.
proc read_eco_spef {spef} {
  if {![env_var_exists_and_non_empty ECO_RC_SCALE]} {
    read_spef $spef
    return
  }
  set scales [dict create {*}$::env(ECO_RC_SCALE)]
  set in [open $spef r]
  set text [read $in]
  close $in
  foreach corner $::env(CORNERS) {
    if {![dict exists $scales $corner]} {
      error "ECO_RC_SCALE: no factor for corner $corner"
    }
    set scale [dict get $scales $corner]
    if {![regsub -line {^\*C_UNIT\s+\S+\s+PF\s*$} $text "*C_UNIT $scale PF" scaled]} {
      error "$spef: no *C_UNIT line in pF"
    }
    set copy "[file rootname $spef]_$corner.spef"
    set out [open $copy w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $copy
    puts "ECO parasitics: [file tail $copy] at corner $corner, capacitance x $scale"
  }
}
