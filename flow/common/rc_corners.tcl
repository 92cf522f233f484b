# ===========================================================================
# rc_corners.tcl : the platform's wire RC with sign-off's corner factors
# ===========================================================================

# Sign-off extracts the slow corner with maximum RC and the fast one with
# minimum RC ('signoff help timing', corners and parasitics), which its
# SPEF files give as 1.12 and 0.88 times the nominal capacitance. The
# platform's setRC.tcl gives every corner the nominal values, so the flow's
# repairs read the slow corner's wires as lighter than sign-off does. A
# level that names this file as LAYER_PARASITICS_FILE and sets RC_CORNER_SCALE
# (corner and capacitance factor, in pairs, one for each of CORNERS) has each
# command of setRC.tcl issued once for each corner, with its capacitance
# scaled by that corner's factor.
set rc_scales [dict create {*}$::env(RC_CORNER_SCALE)]
set rc_file   [file join $::env(PLATFORM_DIR) setRC.tcl]
set rc_in     [open $rc_file r]
set rc_lines  [split [read $rc_in] "\n"]
close $rc_in
set rc_commands 0
foreach corner $::env(CORNERS) {
  if {![dict exists $rc_scales $corner]} {
    error "RC_CORNER_SCALE: no factor for corner $corner"
  }
  set scale [dict get $rc_scales $corner]
  foreach line $rc_lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [split [regsub -all {\s+} $line " "] " "]
    if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
      error "$rc_file: unexpected line '$line'"
    }
    set at [lsearch -exact $words -capacitance]
    if {$at >= 0} {
      lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
    }
    {*}$words -corner $corner
    incr rc_commands
  }
  puts "RC corners: $corner with capacitance x $scale"
}
if {$rc_commands == 0} {
  error "$rc_file: no RC commands"
}
