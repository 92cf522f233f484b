# ===========================================================================
# eco_extract.tcl : parasitics of a routed level for its ECO
# ===========================================================================

# Extraction rewrites the wires of the database that it reads into a form
# that the detailed router cannot take up again (DRT-1010), so it runs in a
# session of its own and only its SPEF is kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# Routing before the ECO, against which the ECO's routing is checked
file mkdir $::env(ECO_RESULTS)
write_def $::env(ECO_RESULTS)/6_1_eco_before.def
source [file join [file dirname [info script]] pin_boxes.tcl]
write_pin_boxes $::env(ECO_RESULTS)/6_1_eco_before.pins

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_1_eco_before.spef
