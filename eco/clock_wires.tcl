# ===========================================================================
# clock_wires.tcl : routed clock nets held fixed through ECO routing
# ===========================================================================

# The detailed router takes a net as fixed when its wire is encoded FIXED,
# and then never rips it up around a violation. The wire is decoded and
# encoded again with the new type, path by path, with its rules, vias and
# junctions as they were. The decoder's rectangle call takes references,
# which Tcl cannot pass, so patch rectangles are read from the raw stream,
# where each is opcode 14 followed by three operands, in decoding order.
# One decoder and one encoder serve every net: a swig object deleted and
# made again at the same address was freed twice.
set wire_decoder [odb::dbWireDecoder]
set wire_encoder [odb::dbWireEncoder]

proc set_wire_type {net type} {
  set wire [$net getWire]
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set names {path junction short vwire point point_ext via tech_via rect iterm bterm rule end}
  set ops {}
  for {set op [lindex $names [$decoder next]]} {$op ne "end"} {set op [lindex $names [$decoder next]]} {
    switch -- $op {
      path      { lappend ops [list path [$decoder getLayer]] }
      junction  { lappend ops [list junction [$decoder getJunctionValue]] }
      short     { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      vwire     { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]] }
      point     { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      point_ext { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      via       { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
      tech_via  { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      rect      { lappend ops [list rect {*}[lindex $rects 0]]
                  set rects [lrange $rects 1 end] }
      iterm     { lappend ops [list iterm [$decoder getITerm]] }
      bterm     { lappend ops [list bterm [$decoder getBTerm]] }
      rule      { lset ops end [linsert [lindex $ops end] end [$decoder getRule]] }
      default   { error "wire of [$net getName]: opcode $op not handled" }
    }
  }

  # A path's rule, when it has one, is the last item of its entry.
  set encoder $::wire_encoder
  $encoder begin $wire
  array set junction {}
  foreach entry $ops {
    set items [lrange $entry 1 end]
    switch -- [lindex $entry 0] {
      path {
        $encoder newPath [lindex $items 0] $type {*}[lrange $items 1 end]
      }
      junction {
        $encoder newPath $junction([lindex $items 0]) $type {*}[lrange $items 1 end]
      }
      short {
        $encoder newPathShort $junction([lindex $items 0]) [lindex $items 1] $type {*}[lrange $items 2 end]
      }
      vwire {
        $encoder newPathVirtualWire $junction([lindex $items 0]) [lindex $items 1] $type {*}[lrange $items 2 end]
      }
      point {
        lassign $items id x y
        set junction($id) [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $items id x y ext
        set junction($id) [$encoder addPoint $x $y $ext]
      }
      via {
        set junction([lindex $items 0]) [$encoder addVia [lindex $items 1]]
      }
      tech_via {
        set junction([lindex $items 0]) [$encoder addTechVia [lindex $items 1]]
      }
      rect {
        $encoder addRect {*}$items
      }
      iterm {
        $encoder addITerm [lindex $items 0]
      }
      bterm {
        $encoder addBTerm [lindex $items 0]
      }
    }
  }
  $encoder end
}

# Clock nets with a non-default rule that keep their wire, changed to TYPE.
# The router misreads only these, and an ordinary clock net has to stay
# movable: held fixed, a leaf net over the pin of an ECO delay cell was left
# shorted to the cell's input net. Returns the nets changed.
proc set_clock_wires {type} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      set_wire_type $net $type
      lappend nets $net
    }
  }
  return $nets
}
