source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl
read_design 2_pdn

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# target density from the share of the rows that the cells fill
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set density [expr {min(0.85, max($place_density_floor, $cell_area / $row_area + $place_density_margin))}]
puts [format "cells fill %.1f%% of the rows; target density %.2f" [expr {100 * $cell_area / $row_area}] $density]

# global placement, scan chains, repair
# The placer routes its drafts and swells the cells where the routes crowd. With the strip under the notch kept
# clear as well, the routing stage's repaired slack moved by 75 ps over three netlists and three seeds, against
# 214 ps without either (runs/notch_strip.rst).
global_placement -timing_driven -routability_driven -density $density
source $flow_dir/scan_stitch.tcl
estimate_parasitics -placement
repair_design

# setup repair with ideal clocks; the clock tree stage repairs again on the real tree
repair_timing -setup
if {$slvt_swap_share > 0} {
  swap_to_slvt $slvt_swap_share $slvt_swap_bar
  repair_timing -setup
}
global_connect

# legal placement
detailed_placement
check_placement -verbose

# macros
set macros {}
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is in [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
        && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail "macro $name overlaps a placement blockage"
    }
  }
  lappend macros $inst
}

# supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are not on their nets"
}

# timing at the slow corner, functional mode
estimate_parasitics -placement
check_setup -unconstrained_endpoints -verbose > $report_dir/place_unconstrained.txt
set unconstrained [open $report_dir/place_unconstrained.txt]
set text [string trim [read $unconstrained]]
close $unconstrained
if {$text ne ""} {
  fail "unconstrained endpoints:\n[join [lrange [split $text \n] 0 20] \n]"
}
report_worst_slack -max -digits 1 > $report_dir/place_slack.txt
report_tns -max -digits 1 >> $report_dir/place_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/place_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $report_dir/place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -slack_max 0 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.txt
report_design_area
puts [string trim [read [open $report_dir/place_slack.txt]]]

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
