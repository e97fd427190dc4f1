source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

# Release 1.3 is a change of metal alone on the release 1.2 layout. Spare cells take the new logic and the
# revision takes its other tie cells. No cell is added, removed, moved or resized, fill stays, and only the nets
# whose pins change are routed again.
read_design 0_start

set block [ord::get_db_block]
set ::clock_tree_built 1
load_scenes

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name"
  }
  return $inst
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  return $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A connection changes only with the cell's dont_touch lifted for the edit.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}
puts "eco: start with [dict size $start_cells] cells, fill included"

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
set gate ""
set best 1e18
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match NOR2* [[$inst getMaster] getName]]} continue
  if {![string match spare_*_low [[net_of [pin_of $inst A]] getName]]} continue
  lassign [centre_of $inst] x y
  set distance [expr {hypot($x - $target_x, $y - $target_y)}]
  if {$distance < $best} {
    set best $distance
    set gate $inst
  }
}
if {$gate eq ""} {
  fail "no free spare NOR2"
}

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

# what changed
set added {}
set removed {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
if {[llength $added] || [llength $removed] || [llength $resized] || [llength $moved]} {
  fail "cells changed: added $added, removed $removed, resized $resized, moved $moved"
}
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend changed $net
  }
}

# routing of the changed nets alone
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_metal.rpt
detailed_route -output_drc $report_dir/eco_metal_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
global_connect
check_placement -verbose
write_db $build_dir/6_eco.odb

# timing on the sign-off extractor's parasitics, as in the finishing stage
write_def $report_dir/eco_metal.def
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $lef_dir/$bank_macro.lef $lef_dir/$buffer_macro.lef
set ::env(EXTRACT_LEFS) $lefs
set ::env(EXTRACT_DEF) $report_dir/eco_metal.def
set ::env(EXTRACT_SPEF) [list $report_dir/eco_metal_ss.spef $report_dir/eco_metal_ff.spef]
set ::env(PLATFORM_DIR) $platform_dir
if {[catch {exec [env_or OPENROAD openroad] -no_splash -no_init -exit $flow_dir/extract.tcl >& $report_dir/eco_metal_extract.log}]} {
  fail "extraction: see $report_dir/eco_metal_extract.log"
}
foreach scene $::scene_names {
  read_spef -corner $scene $report_dir/eco_metal_[lindex [split $scene _] end].spef
}
file delete $report_dir/eco_metal_slack.txt
report_scenes metal $report_dir/eco_metal_slack.txt

# record
set report [open $report_dir/eco_metal.txt w]
puts $report "cells_added 0"
puts $report "cells_removed 0"
puts $report "cells_resized 0"
puts $report "cells_moved 0"
puts $report "nets_changed [llength $changed]"
foreach net $changed {
  puts $report "net [$net getName] [llength [net_pins $net]] pins"
}
foreach iterm [concat [list [pin_of $gate Y]] $moved_loads] {
  lassign [centre_of [$iterm getInst]] x y
  puts $report [format "pin %s/%s at %.2f %.2f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [um $x] [um $y]]
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $moved_loads {
  lassign [centre_of [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
lassign [centre_of $gate] x y
set offset [expr {hypot($sum_x / [llength $moved_loads] - $x, $sum_y / [llength $moved_loads] - $y)}]
puts $report [format "spare %s %s %.1f um from its %d loads' centre" [$gate getName] [[$gate getMaster] getName] \
  [um $offset] [llength $moved_loads]]
close $report
puts "eco: [llength $changed] nets routed again"
