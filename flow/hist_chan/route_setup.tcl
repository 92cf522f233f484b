# ===========================================================================
# route_setup.tcl : capacity, drivers and diodes before routing
# ===========================================================================

# ---------------------------------------------------------------------------
# Routing capacity
# ---------------------------------------------------------------------------
# Each bank channel carries the pins of two SRAMs, 744 in all, and the
# bank's data and address nets run along it to reach them. With Metal2 held
# back by 0.65 and Metal3 by 0.50, as in the shared settings, the channels
# overflowed by thousands and the router spilled wires over the SRAMs, where
# only Metal5 is free. A region adjustment over the channels alone gave
# Metal3 a negative reduction (GRT-0053), so the layers are relaxed
# everywhere.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10

# Over the SRAMs only Metal5 is free, and nets from the bank channels to the
# readout band cross them there. With 10% held back, the route after hold
# repair overflowed by one track in four places over the even bank's inner
# SRAM (GRT-0232), while Metal5 as a whole was 13% used.
set_global_routing_layer_adjustment Metal5 0.00

# ---------------------------------------------------------------------------
# Drivers across SRAMs, SRAM input drivers and input diodes
# ---------------------------------------------------------------------------
# The scripts resize, move or add cells, and the detailed placement at the
# end of port_diodes.tcl legalizes them all.
source [file join [file dirname [info script]] crossing_drivers.tcl]
source [file join [file dirname [info script]] ../common/sram_drivers.tcl]
source [file join [file dirname [info script]] port_diodes.tcl]
