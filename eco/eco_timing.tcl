# ===========================================================================
# eco_timing.tcl : setup sizing and hold repair of an ECO
# ===========================================================================

# Setup, by sizing only, since buffers added here would be timed without
# wire parasitics. The margin covers sign-off's slow extraction.
repair_timing -setup -setup_margin 0.45 -skip_buffering -skip_gate_cloning \
  -skip_last_gasp -verbose

# Hold
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent 2 -verbose

# repair_timing can leave a few endpoints at their margin (RSZ-0064). Each
# such endpoint with ample setup slack gets a delay cell at its own pin. The
# endpoints are collected first, since an insertion invalidates the paths.
proc hold_endpoints {margin args} {
  set pins {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin {*}$args] {
    lappend pins [$end pin]
  }
  return $pins
}

proc patch_hold {margin pins} {
  set patched 0
  foreach pin $pins {
    if {[$pin is_top_level_port] || [get_property $pin slack_min] >= $margin ||
        [get_property $pin slack_max] < 2.0} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
      -buffer_name eco_hold -net_name eco_hold_net
    incr patched
  }
  puts "ECO: $patched endpoints given a delay cell at the pin"
}
patch_hold $hold_margin [hold_endpoints $hold_margin]
