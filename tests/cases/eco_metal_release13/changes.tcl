# Connection changes of release 1.3 (commit c1104b4, run eco13-1), written for the metal-only stage of the tree
# (flow/eco_metal.tcl), which sources this file with ECO_CHANGES. It serves as the test of that stage: applied to
# the release 1.2 layout eco-4 it must give eco13-1 byte for byte (see README.rst).

# foreground rule
# The queued sets carry ignore_past_flags and phase bit 5 of the frame set combined. The frame register's bit
# keeps its own hold path, and every other load of the bit moves to a spare NOR2 of the two registers' QN
# outputs, which gives their AND.
set ignore_register [find_inst {u_ingest.frame_config\[46\]$_DFFE_PP_}]
set phase_register [find_inst {u_ingest.frame_config\[29\]$_DFFE_PP_}]
set ignore_inverted [net_of [pin_of $ignore_register QN]]
set phase_inverted [net_of [pin_of $phase_register QN]]

# the inverter that restores the bit, and the loads of its output that lead away from the frame register
set ignore_net ""
foreach iterm [$ignore_inverted getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    if {$ignore_net ne ""} {
      fail "bit 46 of the frame set has two inverters"
    }
    set ignore_net [net_of [output_of $inst]]
  }
}
if {$ignore_net eq ""} {
  fail "bit 46 of the frame set has no inverter"
}
set register_d [net_of [pin_of $ignore_register D]]
set moved_loads {}
foreach iterm [$ignore_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set load [$iterm getInst]
  if {[net_of [output_of $load]] eq $register_d} continue
  lappend moved_loads $iterm
}
if {[llength $moved_loads] == 0} {
  fail "bit 46 of the frame set reaches no queued set"
}

# the nearest free spare NOR2 to the registers and the loads
set points [list [centre_of $ignore_register] [centre_of $phase_register]]
foreach iterm $moved_loads {
  lappend points [centre_of [$iterm getInst]]
}
set sum_x 0.0
set sum_y 0.0
foreach point $points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set target_x [expr {$sum_x / [llength $points]}]
set target_y [expr {$sum_y / [llength $points]}]
set gate [nearest_free_spare NOR2* $target_x $target_y]
lassign [centre_of $gate] gate_x gate_y
set best [expr {hypot($gate_x - $target_x, $gate_y - $target_y)}]

set tie_nets [list [net_of [pin_of $gate A]] [net_of [pin_of $gate B]]]
set late_net [odb::dbNet_create $block eco_ignore_past_flags_late]
reconnect [pin_of $gate A] $ignore_inverted
reconnect [pin_of $gate B] $phase_inverted
reconnect [pin_of $gate Y] $late_net
foreach iterm $moved_loads {
  reconnect $iterm $late_net
}
puts [format "eco: %s (%s) drives %d loads of %s, %.1f um from their centre" [$gate getName] \
  [[$gate getMaster] getName] [llength $moved_loads] [$ignore_net getName] [um $best]]

# revision 0x13
# Bit 0 takes the high tie cell of its pair.
set high [find_inst {u_ring.revision_bit\[0\].u_tie.u_high}]
set low [find_inst {u_ring.revision_bit\[0\].u_tie.u_low}]
set revision_net [net_of [pin_of $low L]]
if {[[pin_of $high H] getNet] ne "NULL"} {
  fail "revision bit 0 already takes its high tie cell"
}
reconnect [pin_of $low L] NULL
reconnect [pin_of $high H] $revision_net
puts "eco: revision bit 0 from [$high getName], net [$revision_net getName]"

