# ===========================================================================
# hist_top_eco.tcl : setup, hold and electrical repair on the routed top
# ===========================================================================

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------
# The first routed top met setup by 0.15 ns in the flow and missed it by
# 0.10 ns at sign-off, where an a21oi_1 in the m_axis_tready path drove
# 84 fF of wire. Setup is sized to the same margin as in the partition,
# hold is repaired to 0.05 ns, and no hold buffer may take a path under
# 0.50 ns of setup slack.
set hold_margin  0.05
set setup_margin 0.50

source [file join [file dirname [info script]] eco_open.tcl]

# ---------------------------------------------------------------------------
# Wire buffers of the electrical repair
# ---------------------------------------------------------------------------
# repair_design splits long nets with single-strength buffers that it
# times without wire parasitics, and the long-net step below cannot see
# their new nets: on the top rebuilt for release 1.1 one such sg13g2_buf_1
# (wire6772) drove 975 um of wire and 321 fF at sign-off, against its
# 300 fF limit. Every buffer that the repair added in this session becomes
# an sg13g2_buf_4.
set sized 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] &&
      [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [$inst getName] sg13g2_buf_4
    incr sized
  }
}
puts "ECO: $sized repair buffers made sg13g2_buf_4"

# SRAM inputs with slow edges, as in the partition: the top rebuilt from a
# clean checkout for release 1.4 left u_point_fifo A_DIN[20] at 0.622 ns at
# sign-off, over the SRAM's 0.595 ns limit.
source [file join [file dirname [info script]] sram_inputs.tcl]

# Weak gates left on long wires, as in the partition: on release 1.4's top
# an sg13g2_a21oi_2 in the point merger drove 162 fF at 1.06 ns of
# transition on the m_axis_tready path, which sign-off read 0.12 ns short.
source [file join [file dirname [info script]] slow_drivers.tcl]
source [file join [file dirname [info script]] long_nets.tcl]

source [file join [file dirname [info script]] eco_timing.tcl]

# ---------------------------------------------------------------------------
# Input port paths
# ---------------------------------------------------------------------------
# Flat timing of both levels counts an input's budget from the mean clock
# arrival of every register, the partitions' included, which at the fast
# corner lies 0.20 ns ahead of the TDC lane registers; the top alone counts
# it from its own. Flat hold on tdc_stamp read -0.035 ns where the top read
# +0.035 ns, so register inputs behind input ports keep 0.10 ns more hold.
set port_margin [expr {$hold_margin + 0.10}]
set port_loads {}
foreach pin [hold_endpoints $port_margin -from [all_inputs -no_clocks]] {
  if {[string match */D [get_full_name $pin]]} {
    lappend port_loads $pin
  }
}
patch_hold $port_margin $port_loads

# ---------------------------------------------------------------------------
# Reset synchronizer inputs
# ---------------------------------------------------------------------------
# Shift mode times each reset port into the first stage of its synchronizer
# as data, which the functional constraints here leave untimed, and flat
# timing read hold -0.027 ns on those paths where the top read it met. Each
# flop input that a reset port reaches through buffers and inverters gets a
# delay cell at its pin.
set first_stages {}
foreach port [get_ports rst*] {
  set nets [list [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]]
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend first_stages [sta::find_pin [$iterm getName]]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
foreach pin $first_stages {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name eco_reset_hold -net_name eco_reset_hold_net
}
puts "ECO: [llength $first_stages] reset synchronizer inputs given a delay cell"

# Delay cells that repair put on SRAM inputs are moved beside those pins.
source [file join [file dirname [info script]] ../flow/common/sram_drivers.tcl]

source [file join [file dirname [info script]] eco_close.tcl]
