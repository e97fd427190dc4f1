source [file join [file dirname [info script]] setup.tcl]
read_design ""

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27

# areas from the netlist
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    incr flop_count
  }
}
if {[llength $macros] != 10} {
  fail "expected ten macros, found [llength $macros]"
}
set area_report [file join [file dirname $netlist] area.txt]
if {[file exists $area_report]} {
  puts "synthesis area report:"
  puts [string trim [read [open $area_report]]]
}

# outline
set corner_x $notch_corner_x
set corner_y $notch_corner_y
set l_area [expr {$die_width * $die_height - ($die_width - $corner_x) * ($die_height - $corner_y)}]
puts [format "cells %.1f um2, scan growth %.1f um2 over %d flops, macros %.1f um2" \
  $cell_area $scan_growth $flop_count $macro_area]
puts [format "outline %.3f x %.3f um, notch corner %.3f %.3f, L %.1f um2, die %.1f um2" \
  $die_width $die_height $corner_x $corner_y $l_area [expr {$die_width * $die_height}]]

# bank tier form
if {$die_height >= $south_tier_height} {
  set tier_form south_strip
} elseif {$die_height >= $west_tier_height} {
  set tier_form west_leg
} elseif {$die_height >= $smallest_tier_height} {
  set tier_form west_leg_south_buffer
} else {
  fail [format "height %.3f um is under %.1f um, where no bank tier fits" $die_height $smallest_tier_height]
}
puts "bank tier: $tier_form"

# die, core and rows
# The core stays a row and a few sites inside the die, so that no rail or strap reaches past its edge.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# rows of the north half end at the notch
# The row under the notch ends there too, because its upper rail would lie on the notch's edge, where no strap
# can reach it.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[um [lindex $origin 1]] + $row_height < $corner_y - 1e-6} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
    [expr {round(($corner_x - $core_margin_x) / $site_width)}] [dbu $site_width]
}

# notch keep-out
set notch [list $corner_x $corner_y $die_width $die_height]
create_blockage -region $notch
# The pin layer that meets a notch edge at right angles keeps a gap of end-of-line spacing from that edge, since
# the router ends a pin's wire at the pin's outer end, which lies on the edge. Wires of that layer cross the gap
# only as stubs, so nothing of the block runs along the notch.
set notch_gap 0.1
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set region $notch
  if {$name eq $pin_layer_horizontal} {
    set region [list [expr {$corner_x + $notch_gap}] $corner_y $die_width $die_height]
  } elseif {$name eq $pin_layer_vertical} {
    set region [list $corner_x [expr {$corner_y + $notch_gap}] $die_width $die_height]
  }
  create_obstruction -region $region -layer $name
}

# macros by query
set banks {}
set buffers {}
set named [lmap inst $macros {list [$inst getName] $inst}]
foreach entry [lsort -dictionary -index 0 $named] {
  set inst [lindex $entry 1]
  switch [[$inst getMaster] getName] \
    $bank_macro {lappend banks $inst} \
    $buffer_macro {lappend buffers $inst} \
    default {fail "unexpected macro [$inst getName]"}
}
if {[llength $banks] != 6 || [llength $buffers] != 4} {
  fail "expected six $bank_macro and four $buffer_macro, found [llength $banks] and [llength $buffers]"
}

set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set buffer_width [um [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [um [[[lindex $buffers 0] getMaster] getHeight]]

# each facing pair is MY (pins east), channel, R0 (pins west)
proc place_pair {first second x y channel} {
  set width [um [[$first getMaster] getWidth]]
  place_macro -macro_name [$first getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$second getName] -location [list [expr {$x + $width + $channel}] $y] \
    -orientation R0 -exact
}

set pair_width [expr {2 * $bank_width}]
if {$tier_form eq "south_strip"} {
  set tier_channel $bank_channel
  set tier_width [expr {3 * ($pair_width + $tier_channel)}]
  set tier_x [snap_down [expr {$corner_x - $tier_width / 2}] $site_width]
  set tier_y [snap_up $core_margin_y $macro_grid]
  set clock_x [expr {$tier_x + 1.5 * ($pair_width + $tier_channel)}]
} else {
  set tier_x [snap_up $core_margin_x $site_width]
  set tier_channel [expr {($corner_x - $tier_x - 3 * $pair_width) / 3}]
  if {$tier_channel < $smallest_channel - 1e-6} {
    fail [format "bank channels of %.2f um are under %.1f um" $tier_channel $smallest_channel]
  }
  set tier_channel [snap_down $tier_channel $site_width]
  set tier_width [expr {3 * ($pair_width + $tier_channel)}]
  set tier_y [snap_down [expr {$corner_y - $bank_height / 2}] $macro_grid]
  set clock_x [expr {$tier_x + 1.5 * ($pair_width + $tier_channel)}]
}
for {set pair 0} {$pair < 3} {incr pair} {
  place_pair [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]] \
    [expr {$tier_x + $pair * ($pair_width + $tier_channel)}] $tier_y $tier_channel
}

# trajectory buffer: pair 0 is macros 6 and 7, pair 1 macros 8 and 9
set buffer_pair_width [expr {2 * $buffer_width + $buffer_channel}]
switch $tier_form {
  south_strip {
    set buffer_x [snap_down [expr {$corner_x - $egress_strip - $buffer_pair_width}] $site_width]
    # The pairs stand one above the other with a gap of two halos: the lowest pin of the upper macros lies
    # 48 nm above their edge, nearer than the wide-metal spacing of 72 nm to the lower macros' obstruction,
    # so abutted macros leave that pin's wire in a spacing fault.
    set buffer_y [snap_down [expr {($corner_y + $die_height) / 2 - $buffer_height - $buffer_stack_gap / 2}] \
      $macro_grid]
    if {$buffer_y < $tier_y + $bank_height + $macro_halo} {
      fail "trajectory buffer meets the bank tier"
    }
    set upper_y [snap_up [expr {$buffer_y + $buffer_height + $buffer_stack_gap}] $macro_grid]
    if {$upper_y + $buffer_height > $die_height - $core_margin_y} {
      fail "trajectory buffer reaches past the core"
    }
    place_pair [lindex $buffers 0] [lindex $buffers 1] $buffer_x $buffer_y $buffer_channel
    place_pair [lindex $buffers 2] [lindex $buffers 3] $buffer_x $upper_y $buffer_channel
    set output_edge vertical
    set output_centre [expr {($buffer_y + $upper_y + $buffer_height) / 2}]
  }
  west_leg {
    set buffer_x [snap_down [expr {$corner_x - $egress_strip - 2 * $buffer_pair_width}] $site_width]
    set buffer_y [snap_down [expr {$die_height - $core_margin_y - $buffer_height}] $macro_grid]
    if {$buffer_y < $tier_y + $bank_height} {
      fail "trajectory buffer meets the bank tier"
    }
    place_pair [lindex $buffers 0] [lindex $buffers 1] $buffer_x $buffer_y $buffer_channel
    place_pair [lindex $buffers 2] [lindex $buffers 3] [expr {$buffer_x + $buffer_pair_width}] $buffer_y $buffer_channel
    set output_edge vertical
    set output_centre [expr {($buffer_y + $die_height) / 2}]
  }
  west_leg_south_buffer {
    set buffer_x $corner_x
    set buffer_y [snap_down [expr {$corner_y - $egress_strip - $buffer_height}] $macro_grid]
    place_pair [lindex $buffers 0] [lindex $buffers 1] $buffer_x $buffer_y $buffer_channel
    place_pair [lindex $buffers 2] [lindex $buffers 3] [expr {$buffer_x + $buffer_pair_width}] $buffer_y $buffer_channel
    set output_edge horizontal
    set output_centre [expr {$buffer_x + $buffer_pair_width}]
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set_pin_length -hor_length 0.5 -ver_length 0.5
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
proc ports_like {pattern} {
  global ports
  return [lsort -dictionary [lsearch -all -inline -regexp $ports $pattern]]
}
set input_ports [ports_like {^in_}]
set output_ports [ports_like {^out_}]
set ring_ports [ports_like {^ring_}]
set test_ports [ports_like {^(scan_|test_mode)}]
set clock_ports [ports_like {^(clk|rst_n)$}]
set assigned [concat $input_ports $output_ports $ring_ports $test_ports $clock_ports]
foreach port $ports {
  if {$port ni $assigned} {
    fail "port $port has no edge"
  }
}

# clock and reset at the south end of the middle bank channel
set track [expr {[um [[[$db getTech] findLayer $pin_layer_vertical] getPitch]]}]
set step 0
foreach port $clock_ports {
  set x [expr {0.012 + $track * round(($clock_x - 0.012) / $track) + $step * 4 * $track}]
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0.25] -pin_size {0.024 0.5}
  incr step
}

# output pins on the notch's inner edge, centred on the trajectory buffer
set count [llength $output_ports]
set span [expr {($count - 1) * $output_pin_pitch}]
set step 0
foreach port $output_ports {
  if {$output_edge eq "vertical"} {
    set y [expr {0.012 + 0.048 * round(($output_centre - $span / 2 + $step * $output_pin_pitch - 0.012) / 0.048)}]
    set y [expr {min(max($y, $corner_y + 1.0), $die_height - 1.0)}]
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list [expr {$corner_x - 0.25}] $y] \
      -pin_size {0.5 0.024}
  } else {
    set x [expr {0.012 + 0.048 * round(($output_centre - $span / 2 + $step * $output_pin_pitch - 0.012) / 0.048)}]
    set x [expr {min(max($x, $corner_x + 1.0), $die_width - 1.0)}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x [expr {$corner_y - 0.25}]] \
      -pin_size {0.024 0.5}
  }
  incr step
}

# the rest by edge
set margin $pin_edge_margin
exclude_io_pin_region -region top:[expr {$corner_x}]-[expr {$die_width}]
exclude_io_pin_region -region right:[expr {$corner_y}]-[expr {$die_height}]
if {$tier_form eq "south_strip"} {
  set ring_region bottom:$margin-[expr {$tier_x - $margin}]
  set test_region bottom:[expr {$tier_x + $tier_width + $margin}]-[expr {$die_width - $margin}]
} else {
  exclude_io_pin_region -region left:[expr {$tier_y - $macro_halo}]-[expr {$tier_y + $bank_height + $macro_halo}]
  set ring_region bottom:$margin-[expr {$clock_x - 5.0}]
  set test_region bottom:[expr {$corner_x + $margin}]-[expr {$die_width - $margin}]
}
set_io_pin_constraint -pin_names $input_ports -region left:$margin-[expr {$die_height - $margin}]
set_io_pin_constraint -pin_names $ring_ports -region $ring_region
set_io_pin_constraint -pin_names $test_ports -region $test_region
foreach bus {in_tdata ring_in_data ring_out_data scan_in scan_out} {
  set bits [lsort -dictionary [lsearch -all -inline -glob $ports "$bus\\\[*"]]
  if {[llength $bits] > 1} {
    set_io_pin_constraint -group -order -pin_names $bits
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_min_tracks -min_distance_in_tracks

# pin order for integration; written again by the power grid stage if that moves a pin
write_pin_order $build_dir/pin_order.txt

source $flow_dir/scan_insert.tcl

# lane areas
# The lanes' areas are kept on the block for the power grid. With placement_guides set, lane and west-strip
# registers are also held to them; the placer holds a group's registers inside its box and lets other cells in.
# Only registers keep their names in the netlist, so the logic follows its registers.
set flop_area 0.0
set lane_area [dict create]
set lane_members [dict create]
set strip_members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^SDFH} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set flop_area [expr {$flop_area + $area}]
  set name [$inst getName]
  if {[regexp {^lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
    dict lappend lane_members $lane $inst
    if {[dict exists $lane_area $lane]} {
      set area [expr {$area + [dict get $lane_area $lane]}]
    }
    dict set lane_area $lane $area
  } elseif {[regexp {^(u_ingest|u_ring|u_sync|u_bist|u_core_reset|u_ring_reset)\.} $name]} {
    lappend strip_members $inst
  }
}
set logic_factor [expr {$flop_area > 0 ? ($cell_area + $scan_growth) / $flop_area : 1.0}]

proc lane_box {name box lanes} {
  global block lane_members placement_guides
  lassign $box x0 y0 x1 y1
  odb::dbStringProperty_create $block $name [join $box]
  set members {}
  foreach lane $lanes {
    lappend members {*}[dict get $lane_members $lane]
  }
  if {$placement_guides} {
    make_guide $name $box $members
  }
  puts [format "%s: lanes %s in %.1f %.1f %.1f %.1f" $name $lanes $x0 $y0 $x1 $y1]
}

proc make_guide {name box members} {
  global block
  if {![llength $members]} return
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

proc lanes_area {lanes} {
  global lane_area logic_factor guide_density
  set total 0.0
  foreach lane $lanes {
    set total [expr {$total + [dict get $lane_area $lane] * $logic_factor / $guide_density}]
  }
  return $total
}

set north_lanes {}
set east_lanes {}
foreach lane [lsort -integer [dict keys $lane_members]] {
  if {$lane in {2 3}} {
    lappend east_lanes $lane
  } else {
    lappend north_lanes $lane
  }
}
switch $tier_form {
  south_strip {
    set north_right [expr {$buffer_x - $macro_halo}]
    set north_floor $corner_y
    set east_left [expr {$tier_x + $tier_width + $macro_halo}]
  }
  west_leg {
    set north_right [expr {$buffer_x - $macro_halo}]
    set north_floor [expr {$tier_y + $bank_height + $macro_halo}]
    set east_left $corner_x
  }
  west_leg_south_buffer {
    set north_right $corner_x
    set north_floor [expr {$tier_y + $bank_height + $macro_halo}]
    set east_left [expr {$buffer_x + 2 * $buffer_pair_width + $macro_halo}]
  }
}
set north_width [expr {$north_right - $west_strip}]
set north_height [expr {min([lanes_area $north_lanes] / $north_width, $die_height - $north_floor)}]
lane_box lanes_north [list $west_strip [expr {$die_height - $north_height}] $north_right $die_height] $north_lanes
set east_height [expr {$corner_y - $row_height}]
set east_width [expr {min([lanes_area $east_lanes] / $east_height, $die_width - $east_left)}]
lane_box lanes_east [list [expr {$die_width - $east_width}] 0 $die_width $east_height] $east_lanes
if {$placement_guides} {
  make_guide west_strip [list 0 0 $west_strip $die_height] $strip_members
}

# report
set tap_count 0
set tap_total 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set tap_total [expr {$tap_total + $area}]
  }
}
set utilisation [expr {$placed_area / $l_area}]
set summary [open $report_dir/floorplan.txt w]
foreach {label value} [list \
    die_width_um [format %.3f $die_width] \
    die_height_um [format %.3f $die_height] \
    die_area_um2 [format %.1f [expr {$die_width * $die_height}]] \
    notch_corner_x_um [format %.3f $corner_x] \
    notch_corner_y_um [format %.3f $corner_y] \
    l_area_um2 [format %.1f $l_area] \
    tier_form $tier_form \
    tier_channel_um [format %.3f $tier_channel] \
    cell_area_um2 [format %.1f $cell_area] \
    scan_growth_um2 [format %.1f $scan_growth] \
    tap_cells $tap_count \
    tap_area_um2 [format %.1f $tap_total] \
    macro_area_um2 [format %.1f $macro_area] \
    placed_area_um2 [format %.1f $placed_area] \
    utilisation [format %.4f $utilisation]] {
  puts $summary "$label $value"
  puts "$label $value"
}
close $summary
if {abs($utilisation - $target_utilisation) > $utilisation_tolerance} {
  fail [format "utilisation %.4f (%.1f um2 over an L of %.1f um2) is outside %.3f to %.3f; the L that meets\
    the target is %.1f um2, so the outline in the settings must be derived again" $utilisation $placed_area $l_area \
    [expr {$target_utilisation - $utilisation_tolerance}] [expr {$target_utilisation + $utilisation_tolerance}] \
    [expr {$placed_area / $target_utilisation}]]
}

write_db $build_dir/1_floorplan.odb
