source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

# A change of metal alone on a signed-off layout. The ECO's connection changes, a Tcl file named by ECO_CHANGES,
# move pins onto spare cells, tie cells and existing nets with the procedures below. No cell is added, removed,
# moved or resized, fill stays, and only the nets whose pins change are routed again.
set eco_changes [env_or ECO_CHANGES ""]
if {$eco_changes eq "" || ![file isfile $eco_changes]} {
  fail "no connection changes: ECO_CHANGES names '$eco_changes'"
}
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

# the free spare cell of a master pattern nearest to a point (in database units), whose input A still takes its
# group's tie net
proc nearest_free_spare {pattern x y} {
  set found ""
  set best 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]]} continue
    lassign [centre_of $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best} {
      set best $distance
      set found $inst
    }
  }
  if {$found eq ""} {
    fail "no free spare cell of $pattern"
  }
  return $found
}

# A connection changes only with the cell's dont_touch lifted for the edit.
set ::eco_reconnected {}
proc reconnect {iterm net} {
  lappend ::eco_reconnected $iterm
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

# the ECO's connection changes
source $eco_changes
if {![llength $::eco_reconnected]} {
  fail "the connection changes in $eco_changes changed no pin"
}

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
foreach iterm [lsort -unique $::eco_reconnected] {
  set net [$iterm getNet]
  lassign [centre_of [$iterm getInst]] x y
  puts $report [format "pin %s/%s at %.2f %.2f um on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [um $x] [um $y] [expr {$net eq "NULL" ? "no net" : [$net getName]}]]
}
close $report
puts "eco: [llength $changed] nets routed again"
