source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

# The functional change reaches the release layout as a patch: the router changes the netlist until every
# register, macro and output port takes the signal of the new netlist, and keeps the cells that still serve.
# Start cells stay where they are, new cells go among the cells that they connect, and only changed nets are
# routed again.
read_design 0_start

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
load_scenes
set target [env_or ECO_TARGET $build_dir/target.v]
set cuts_file [env_or ECO_CUTS $build_dir/cuts.txt]
set chains_file [env_or ECO_CHAINS $build_dir/scan_chains.txt]
foreach file [list $target $cuts_file $chains_file] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {[info procs netlist_patch] eq ""} {
  fail "the patch needs the router's netlist update, and no hook file provides netlist_patch"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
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

# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}
puts "eco: start with [dict size $start_cells] cells"

set fill_cells {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# The constant trees keep their cells through the repairs, and the patch may have to reconnect a cell in them.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept [$inst getName]
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    fail "net [$net getName] is under dont_touch"
  }
}

# patch
set changed_nets [netlist_patch $target]
puts "eco: the patch changed $changed_nets nets"

# new gates
# The patch puts a new gate near its inputs. Each is moved to the centre of the cells that it connects, its
# drivers and its loads, a few rounds over, so that gates in a row of new ones spread along it.
set new_gates {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_gates $inst
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_gates {
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set output [$iterm isOutputSignal]
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne $inst && ($output ? [$other isInputSignal] : [$other isOutputSignal])} {
          set box [[$other getInst] getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr loads
        }
      }
    }
    if {$loads} {
      $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
      $inst setPlacementStatus PLACED
    }
  }
}
puts "eco: [llength $new_gates] new gates moved among the cells that they connect"

# kept cells of the new netlist
# Their outputs stood as inputs in the patch's target, so that it could not fold them into its logic. Each input
# now takes the cell's output, and the cell is placed where its load is.
set cut_count 0
set cut_cells {}
set handle [open $cuts_file]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  # names keep their escapes, so the line is split by hand
  lassign [regexp -all -inline {\S+} $line] name master_name port
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend cut_cells $inst
  set output [output_of $inst]
  if {$port ne "-"} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "the patch left no input $port for $name"
    }
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    $output connect $net
    $net rename [regsub {u_(high|low)$} $name value]
    incr cut_count
  }
}
close $handle
foreach bterm [$block getBTerms] {
  if {[string match cut_input_* [$bterm getName]]} {
    fail "input [$bterm getName] of the patch's target is left"
  }
}
puts "eco: [llength $cut_cells] kept cells put back, $cut_count of them driving logic"

# each pair of kept cells side by side, beside the load of the one in use
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst $cut_cells {
  set name [$inst getName]
  regsub {u_(high|low)$} $name {} stem
  set anchor ""
  foreach other $cut_cells {
    if {[string equal -length [string length $stem] $stem [$other getName]]} {
      set net [[output_of $other] getNet]
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set anchor [pin_location $load]
          }
        }
      }
    }
  }
  if {$anchor eq ""} {
    fail "kept cell $name has no load beside it"
  }
  lassign $anchor x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# new registers
# A new register takes the clock net of the register ahead of it in its chain, a leaf of the same clock gate's
# branch, in place of whichever equal clock net the patch chose.
set chain_order [dict create]
set previous ""
set handle [open $chains_file]
foreach line [split [read $handle] "\n"] {
  if {[string match "chain *" $line]} {
    set previous ""
  } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
    set name [string trim $line]
    dict set chain_order $name $previous
    set previous $name
  }
}
close $handle
set new_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $chain_order $name]} {
    fail "new register $name is in no chain"
  }
  set peer [$block findInst [dict get $chain_order $name]]
  if {$peer eq "NULL"} {
    fail "new register $name has no register ahead of it"
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect [[$peer findITerm CLK] getNet]
  lassign [$peer getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_registers $name
  puts "eco: new register $name on clock net [[$clock getNet] getName] of [$peer getName]"
}

# spare cells
# Groups on a grid over the core's L, each moved off the macros, hold a mix of the netlist's most used cells.
# Their inputs are tied low, their outputs open, and they stay out of the clock tree and the scan chains.
set die [$block getDieArea]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc off_macros {x y boxes clearance} {
  foreach box $boxes {
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
        && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      set moves [list \
        [list [expr {[$box xMin] - $clearance}] $y [expr {$x - [$box xMin] + $clearance}]] \
        [list [expr {[$box xMax] + $clearance}] $y [expr {[$box xMax] + $clearance - $x}]] \
        [list $x [expr {[$box yMin] - $clearance}] [expr {$y - [$box yMin] + $clearance}]] \
        [list $x [expr {[$box yMax] + $clearance}] [expr {[$box yMax] + $clearance - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
}
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set step_x [dbu $spare_pitch_x]
set step_y [dbu $spare_pitch_y]
set columns [expr {int(ceil(double([$core dx]) / $step_x))}]
set rows [expr {int(ceil(double([$core dy]) / $step_y))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
# A start that already holds spare cells keeps them and gets no more.
set start_spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr start_spares
  }
}
if {$start_spares} {
  set rows 0
  puts "eco: the start holds $start_spares spare cells and gets no more"
}
set tie_master [$db findMaster $spare_tie]
set spare_count 0
set group 0
set spare_cells {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    if {$x > $notch_x && $y > $notch_y} continue
    lassign [off_macros $x $y $macro_boxes [dbu 3.0]] x y
    if {$x > $notch_x && $y > $notch_y} {
      set x [expr {$notch_x - [dbu 3.0]}]
    }
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [output_of $tie] connect $tie_net
    lappend spare_cells $tie
    set index 0
    foreach {master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        fail "no spare master $master_name"
      }
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block $master spare_${group}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend spare_cells $inst
        incr index
      }
    }
    foreach inst [lrange $spare_cells end-$index end] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr spare_count [expr {$index + 1}]
    incr group
  }
}
puts "eco: $spare_count spare cells in $group groups on a grid of $columns by $rows"

# placement: start cells are locked, so that legalizing moves only new cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

foreach name $kept {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach inst [concat $cut_cells $spare_cells] {
  $inst setDoNotTouch 1
}

# what the patch did to the start cells
set added 0
set removed {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lassign [dict get $start_cells [$inst getName]] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized [$inst getName]
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved [$inst getName]
    }
  } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name ([lindex $entry 0])"
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
set report [open $report_dir/eco_patch.txt w]
puts $report "cells_added $added"
puts $report "cells_removed [llength $removed]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "nets_changed $rerouted"
puts $report "spare_cells $spare_count"
puts $report "spare_groups $group"
puts $report "new_registers [llength $new_registers]"
# each added cell against the centre of the cells that it drives
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || [string match spare_* $name]
      || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [pin_location $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
  }
  lassign [pin_location [output_of $inst]] x y
  if {$loads} {
    set offset [um [expr {hypot($sum_x / $loads - $x, $sum_y / $loads - $y)}]]
    puts $report [format "placed %s %s %.1f um from its %d loads' centre" $name [[$inst getMaster] getName] \
      $offset $loads]
  } else {
    puts $report [format "placed %s %s with no load" $name [[$inst getMaster] getName]]
  }
}
foreach name $removed {
  puts $report "removed $name"
}
foreach name $resized {
  puts $report "resized $name"
}
foreach name $moved {
  puts $report "moved $name"
}
close $report
if {[llength $moved]} {
  fail "[llength $moved] start cells moved: [lrange $moved 0 4]"
}
puts "eco: $added cells added, [llength $removed] removed, [llength $resized] resized, $rerouted nets to route"

# routing of the changed nets
set routing_args [list -output_drc $report_dir/eco_patch_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
global_route -end_incremental -congestion_report_file $report_dir/congestion_patch.rpt
detailed_route {*}$routing_args -verbose 1
write_db $build_dir/5_patch.odb

# repair on the extracted wires, as in the release's ECO stage, then fill
unset_dont_use [hold_delay_cells]
set hold_args {}
if {$hold_repair_exact} {
  set hold_args [hold_repair_args]
}
routed_repair $platform_dir/rcx_patterns.rules $eco_setup_margin $eco_hold_margin 15 $routing_args $hold_args
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/6_eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
read_spef $build_dir/6_eco.spef
file delete $report_dir/eco_slack.txt
report_scenes eco $report_dir/eco_slack.txt
