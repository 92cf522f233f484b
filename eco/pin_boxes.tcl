# ===========================================================================
# pin_boxes.tcl : pin boxes of every routed net, for split_nets.py
# ===========================================================================

proc write_pin_boxes {path} {
  set channel [open $path w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      puts $channel "[$net getName]\t[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $channel
}
