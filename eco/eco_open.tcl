# ===========================================================================
# eco_open.tcl : routed level opened for an ECO, SRAM and electrical repair
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS)

# Parasitics extracted from the same database in a session of its own
source [file join [file dirname [info script]] eco_spef.tcl]
read_eco_spef $eco_results/6_1_eco_before.spef

source [file join [file dirname [info script]] eco_report.tcl]
report_state before

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

source [file join [file dirname [info script]] sram_outputs.tcl]

# Slew and load with margin. Fanout stays as the flow left it: the buffers
# that repair_design adds for fanout are single-strength, timed without
# wire parasitics, and on the extracted partition one of them cost the
# reset recovery paths 0.75 ns, so they are taken out again.
repair_design -slew_margin 20 -cap_margin 20
set fanout_buffers {}
foreach inst [$block getInsts] {
  if {[string match fanout* [$inst getName]] && ![dict exists $masters [$inst getName]]} {
    lappend fanout_buffers [$inst getName]
  }
}
if {[llength $fanout_buffers] > 0} {
  remove_buffers {*}$fanout_buffers
}
