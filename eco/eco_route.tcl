# ===========================================================================
# eco_route.tcl : routing, antennas and fill of an ECO
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_results $::env(ECO_RESULTS)
read_db $eco_results/6_0_eco_grt.odb
if {![grt::have_routes]} {
  error "ECO: the database holds no global routes"
}
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
# A level's own RC corners where it names them (flow/common/rc_corners.tcl)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_report.tcl]

# ---------------------------------------------------------------------------
# Routed clock nets held
# ---------------------------------------------------------------------------
# The detailed router reads the wires of the double-width trunk nets at the
# default width and rewrote every one of them in the ECO, rerouting
# clknet_0_clk, which no ECO cell touches, on Metal3 in two pieces. Each
# such net that keeps its wire is held FIXED while the ECO routes, so the
# router routes around it, and is given back as ROUTED before the database
# is written. Nets that the ECO took up have no wire and are routed as
# usual.
source [file join [file dirname [info script]] clock_wires.tcl]
set held_clock_nets [set_clock_wires FIXED]
puts "ECO: [llength $held_clock_nets] routed clock nets with a non-default rule held fixed"

# ---------------------------------------------------------------------------
# Routing and antennas
# ---------------------------------------------------------------------------
set route_args [list -output_drc $eco_results/6_1_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
} else {
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
}
detailed_route {*}$route_args

# A large ECO left 72 violations that no later pass of the router cleared,
# among wires of the held clock nets that it may not rip up. The nets that
# the router's report names are taken up, held clock nets too, and routed
# again.
proc violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}

for {set round 1} {$round <= 2} {incr round} {
  set taken 0
  foreach name [violation_nets $eco_results/6_1_eco_drc.rpt] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set held_clock_nets [lsearch -all -inline -not -exact $held_clock_nets $net]
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  if {$taken == 0} {
    break
  }
  puts "ECO: $taken nets in routing violations taken up and routed again, round $round"
  detailed_route {*}$route_args
}

# Rerouted nets can break the antenna rule again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# ---------------------------------------------------------------------------
# Nets left in pieces
# ---------------------------------------------------------------------------
# The router reroutes neighbours of the ECO's cells too, and on the top it
# left the root clock net in two pieces without a report; sign-off's LVS
# found the open. Every net that the routing leaves in more pieces than the
# flow's routing did is routed again, and the ECO stops if one remains.
source [file join [file dirname [info script]] pin_boxes.tcl]
set split_script [file join [file dirname [info script]] split_nets.py]
set split_file   $eco_results/6_1_eco_split.txt
for {set round 1} {1} {incr round} {
  write_def $eco_results/6_1_eco_routed.def
  write_pin_boxes $eco_results/6_1_eco_routed.pins
  exec python3 $split_script $eco_results/6_1_eco_before $eco_results/6_1_eco_routed $split_file
  set channel [open $split_file]
  set split_names [split [string trim [read $channel]] "\n"]
  close $channel
  puts "ECO: [llength $split_names] nets in more pieces than before, round $round"
  if {[llength $split_names] == 0} {
    break
  }
  if {$round > 3} {
    error "ECO: nets still in pieces: $split_names"
  }
  foreach name $split_names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "ECO: split net $name not found"
    }
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route {*}$route_args
}
check_antennas
foreach net $held_clock_nets {
  if {[$net getWire] ne "NULL"} {
    set_wire_type $net ROUTED
  }
}

# ---------------------------------------------------------------------------
# Fill and result
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $eco_results/6_1_fill.odb

# Extracted after the database is written, since extraction rewrites wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_results/6_1_eco_after.spef
source [file join [file dirname [info script]] eco_spef.tcl]
read_eco_spef $eco_results/6_1_eco_after.spef
report_state after
