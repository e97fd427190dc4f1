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
} else {
  set tier_x [snap_up $core_margin_x $site_width]
  set tier_channel [expr {($corner_x - $tier_x - 3 * $pair_width) / 3}]
  if {$tier_channel < $smallest_channel - 1e-6} {
    fail [format "bank channels of %.2f um are under %.1f um" $tier_channel $smallest_channel]
  }
  set tier_channel [snap_down $tier_channel $site_width]
  set tier_width [expr {3 * ($pair_width + $tier_channel)}]
  set tier_y [snap_down [expr {$corner_y - $bank_height / 2}] $macro_grid]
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
  }
  west_leg {
    set buffer_x [snap_down [expr {$corner_x - $egress_strip - 2 * $buffer_pair_width}] $site_width]
    set buffer_y [snap_down [expr {$die_height - $core_margin_y - $buffer_height}] $macro_grid]
    if {$buffer_y < $tier_y + $bank_height} {
      fail "trajectory buffer meets the bank tier"
    }
    place_pair [lindex $buffers 0] [lindex $buffers 1] $buffer_x $buffer_y $buffer_channel
    place_pair [lindex $buffers 2] [lindex $buffers 3] [expr {$buffer_x + $buffer_pair_width}] $buffer_y $buffer_channel
  }
  west_leg_south_buffer {
    set buffer_x $corner_x
    set buffer_y [snap_down [expr {$corner_y - $egress_strip - $buffer_height}] $macro_grid]
    place_pair [lindex $buffers 0] [lindex $buffers 1] $buffer_x $buffer_y $buffer_channel
    place_pair [lindex $buffers 2] [lindex $buffers 3] [expr {$buffer_x + $buffer_pair_width}] $buffer_y $buffer_channel
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# strip between the bank tier and the notch
# The rows between the banks' tops and the notch are walled in by the macros below and the notch above, and the
# wires between lane 1 and the middle of the block run along them. Cells placed there left the global routes
# overfull, and the routes' detours there moved the worst slack by tens of ps with any change of the netlist
# (runs/notch_strip.rst), so the global placer keeps out. The blockage is soft because the strip's taps stand in
# it, and the legalizer and the repairs may still use its rows.
if {$tier_form eq "south_strip"} {
  set strip [list $corner_x [expr {$tier_y + $bank_height + $macro_halo}] \
    [expr {$tier_x + $tier_width + $macro_halo}] $corner_y]
  if {[lindex $strip 1] < $corner_y} {
    create_blockage -soft -region $strip
    puts [format "strip between the bank tier and the notch kept clear: %.2f %.2f %.2f %.2f" {*}$strip]
  }
}

# pins
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}

# pin order file
set pin_file [env_or PIN_ORDER $flow_dir/pins.txt]
# edge: start x y, step along it, step into the die, length
set edges [dict create \
  west [list 0 0 0 1 1 0 $die_height] \
  south [list 0 0 1 0 0 1 $die_width] \
  north [list 0 $die_height 1 0 0 -1 $corner_x] \
  east [list $die_width 0 0 1 -1 0 $corner_y] \
  notch_west [list $corner_x $corner_y 0 1 -1 0 [expr {$die_height - $corner_y}]] \
  notch_south [list $corner_x $corner_y 1 0 0 -1 [expr {$die_width - $corner_x}]]]
set planned {}
set group ""
set line_number 0
set handle [open $pin_file]
foreach line [split [read $handle] "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} continue
  set where "$pin_file:$line_number"
  if {[lindex $words 0] eq "group"} {
    lassign $words keyword group edge layer position pitch
    if {[llength $words] != 6 || ![string is double -strict $position] || ![string is double -strict $pitch]} {
      fail "$where: a group line reads group NAME EDGE LAYER START PITCH"
    }
    if {![dict exists $edges $edge]} {
      fail "$where: no edge $edge, only [dict keys $edges]"
    }
    continue
  }
  if {$group eq "" || [llength $words] > 2} {
    fail "$where: a pin line reads NAME or NAME START, after a group line"
  }
  lassign $words name start
  if {$start ne ""} {
    if {![string is double -strict $start]} {
      fail "$where: start $start is not a number"
    }
    set position $start
  }
  set names [list $name]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$bus\[$bit\]"
    }
  }
  foreach pin $names {
    lappend planned [list $pin $group $edge $layer $position]
    set position [expr {$position + $pitch}]
  }
}
close $handle

# every port exactly once
set errors {}
set listed [dict create]
foreach entry $planned {
  set pin [lindex $entry 0]
  if {[dict exists $listed $pin]} {
    lappend errors "$pin is listed twice"
  } elseif {$pin ni $ports} {
    lappend errors "$pin is not a port of the netlist"
  }
  dict set listed $pin 1
}
foreach port $ports {
  if {![dict exists $listed $port]} {
    lappend errors "port $port is missing"
  }
}

# pin shapes on the tracks, clear of the edge ends, the notch and the macro halos
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halos [list [$inst getName] [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
    [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
set notch_layers [dict create notch_west $pin_layer_horizontal notch_south $pin_layer_vertical]
set tracks [dict create]
set shapes {}
foreach entry $planned {
  lassign $entry pin group edge layer position
  lassign [dict get $edges $edge] x0 y0 along_x along_y inward_x inward_y length
  set tech_layer [[$db getTech] findLayer $layer]
  if {$tech_layer eq "NULL" || $tech_layer eq "" || [$tech_layer getType] ne "ROUTING"} {
    lappend errors "$pin: $layer is not a routing layer"
    continue
  }
  set across [expr {$along_y ? "HORIZONTAL" : "VERTICAL"}]
  if {[$tech_layer getDirection] ne $across} {
    lappend errors "$pin: $layer does not run across the $edge edge"
    continue
  }
  if {[dict exists $notch_layers $edge] && $layer ne [dict get $notch_layers $edge]} {
    lappend errors "$pin: the $edge edge takes pins on [dict get $notch_layers $edge] only"
    continue
  }
  if {![dict exists $tracks $layer]} {
    set grid [$block findTrackGrid $tech_layer]
    set coordinates [expr {$along_y ? [$grid getGridY] : [$grid getGridX]}]
    dict set tracks $layer [list [um [lindex $coordinates 0]] \
      [um [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]]]
  }
  lassign [dict get $tracks $layer] origin track
  set edge_start [expr {$along_y ? $y0 : $x0}]
  set along [expr {$origin + $track * round(($edge_start + $position - $origin) / $track)}]
  set offset [expr {$along - $edge_start}]
  if {$offset < $pin_edge_margin - 1e-6 || $offset > $length - $pin_edge_margin + 1e-6} {
    lappend errors [format "%s at %.3f um is off the %s edge, which takes pins from %.1f to %.3f um" \
      $pin $offset $edge $pin_edge_margin [expr {$length - $pin_edge_margin}]]
    continue
  }
  set width [um [$tech_layer getWidth]]
  if {$along_y} {
    set x [expr {$x0 + $inward_x * $pin_length / 2}]
    set y $along
    set size [list $pin_length $width]
  } else {
    set x $along
    set y [expr {$y0 + $inward_y * $pin_length / 2}]
    set size [list $width $pin_length]
  }
  set box [list [expr {$x - [lindex $size 0] / 2}] [expr {$y - [lindex $size 1] / 2}] \
    [expr {$x + [lindex $size 0] / 2}] [expr {$y + [lindex $size 1] / 2}]]
  foreach keepout [concat [list [list notch {*}$notch]] $halos] {
    lassign $keepout owner kx0 ky0 kx1 ky1
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $kx1 - 1e-6 && $kx0 < $bx1 - 1e-6 && $by0 < $ky1 - 1e-6 && $ky0 < $by1 - 1e-6} {
      lappend errors [format "%s at %.3f um on the %s edge lies in the keep-out of %s" $pin $offset $edge \
        [expr {$owner eq "notch" ? "the notch" : "macro $owner"}]]
    }
  }
  lappend shapes [list $pin $edge $layer $offset $x $y $size $track]
}

# pins of one edge and layer keep the minimum distance
set edge_layers [dict create]
foreach shape $shapes {
  dict lappend edge_layers "[lindex $shape 1] [lindex $shape 2]" $shape
}
dict for {edge_layer members} $edge_layers {
  set previous ""
  foreach shape [lsort -real -index 3 $members] {
    if {$previous ne ""} {
      set distance [expr {[lindex $shape 3] - [lindex $previous 3]}]
      if {$distance < $pin_min_tracks * [lindex $shape 7] - 1e-6} {
        lappend errors [format "%s and %s on the %s edge are %.3f um apart, under %d tracks of %s" \
          [lindex $previous 0] [lindex $shape 0] [lindex $shape 1] $distance $pin_min_tracks [lindex $shape 2]]
      }
    }
    set previous $shape
  }
}
if {[llength $errors]} {
  fail "pin order $pin_file:\n  [join $errors "\n  "]"
}

# place, then read back
foreach shape $shapes {
  lassign $shape pin edge layer offset x y size
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size
}
foreach shape $shapes {
  lassign $shape pin edge layer offset x y
  set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
  set placed_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set placed_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {abs($placed_x - $x) > 1e-3 || abs($placed_y - $y) > 1e-3} {
    fail [format "%s was placed at %.3f %.3f, not at %.3f %.3f" $pin $placed_x $placed_y $x $y]
  }
}
puts "pins: [llength $shapes] placed from $pin_file"

# pin order for integration
write_pin_order $build_dir/pin_order.txt

source $flow_dir/scan_insert.tcl

# lane areas
# The lanes' areas of the Specification's first floorplan are kept on the block as bands for the power grid,
# which is denser under them. The placement guides below are separate from these bands.
set flop_area 0.0
set lane_area [dict create]
set lane_members [dict create]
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
  }
}
# a lane's cell area is estimated as its share of the flip-flop area times the whole netlist's cells per
# flip-flop area
set logic_factor [expr {$flop_area > 0 ? ($cell_area + $scan_growth) / $flop_area : 1.0}]

proc lanes_area {lanes density} {
  global lane_area logic_factor
  set total 0.0
  foreach lane $lanes {
    set total [expr {$total + [dict get $lane_area $lane] * $logic_factor / $density}]
  }
  return $total
}

set north_lanes {0 1}
set east_lanes {2 3}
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
set band_density 0.60
set north_width [expr {$north_right - $west_strip}]
set north_height [expr {min([lanes_area $north_lanes $band_density] / $north_width, $die_height - $north_floor)}]
set east_height [expr {$corner_y - $row_height}]
set east_width [expr {min([lanes_area $east_lanes $band_density] / $east_height, $die_width - $east_left)}]
foreach {name box} [list \
    lanes_north [list $west_strip [expr {$die_height - $north_height}] $north_right $die_height] \
    lanes_east [list [expr {$die_width - $east_width}] 0 $die_width $east_height]] {
  odb::dbStringProperty_create $block $name [join $box]
  puts [format "grid band %s: %.1f %.1f %.1f %.1f" $name {*}$box]
}

# lane placement guides
# Each lane's cells are held to a box of their own. The router's placer keeps every cell outside a group out of
# the group's box, whatever the region type, so a box that held only a lane's registers kept the lane's logic
# out of it and tripled the wire. A guide therefore takes the whole lane: its registers by name, and each logic
# cell with a generated name by the lane that most of the named cells on its nets belong to (clock and scan
# pins and nets of more than guide_net_pins pins left out), round by round until no cell changes. A box is
# sized from the lane's cell area at guide_density and spans the width of the free area it stands in, at a
# height given as a share from its south end (0) to its north end (1) (lane_guides in the settings). The free areas are the core west of the bank
# tier and the core east of it, under the notch.
set unit_of [dict create]
set anchored 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set name [$inst getName]
  if {[regexp {^lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
    dict set unit_of $name lane$lane
    incr anchored
  } elseif {[regexp {^(u_\w+|bank\\?\[\d+\\?\])\.} $name -> unit]} {
    dict set unit_of $name $unit
    incr anchored
  }
}
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK SE SI clk}} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend members [$inst getName]
  }
  if {[llength $members] < 2 || [llength $members] > $guide_net_pins} continue
  foreach member $members {
    if {![dict exists $unit_of $member]} {
      dict lappend neighbours $member {*}$members
    }
  }
}
set pending [lsort -unique [lmap name [dict keys $neighbours] {
  expr {[dict exists $unit_of $name] ? [continue] : $name}
}]]
set rounds 0
while {[llength $pending]} {
  incr rounds
  set votes [dict create]
  foreach name $pending {
    set count [dict create]
    foreach other [dict get $neighbours $name] {
      if {$other ne $name && [dict exists $unit_of $other]} {
        dict incr count [dict get $unit_of $other]
      }
    }
    if {[dict size $count]} {
      dict set votes $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    }
  }
  if {![dict size $votes]} break
  dict for {name unit} $votes {
    dict set unit_of $name $unit
  }
  set pending [lmap name $pending {expr {[dict exists $votes $name] ? [continue] : $name}}]
}
set lane_cells [dict create]
set lane_cell_area [dict create]
dict for {name unit} $unit_of {
  if {![regexp {^lane(\d+)$} $unit -> lane]} continue
  set inst [$block findInst $name]
  dict lappend lane_cells $lane $inst
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $lane_cell_area $lane]} {
    set area [expr {$area + [dict get $lane_cell_area $lane]}]
  }
  dict set lane_cell_area $lane $area
}
puts [format "lane guides: %d named cells; cells by their nets in %d rounds, %d left to no unit" $anchored \
  $rounds [llength $pending]]

set free_areas [dict create]
if {$tier_form eq "south_strip"} {
  dict set free_areas west [list $core_margin_x $core_margin_y [expr {$tier_x - $macro_halo}] \
    [expr {$die_height - $core_margin_y}]]
  dict set free_areas east [list $east_left $core_margin_y [expr {$die_width - $core_margin_x}] \
    [expr {$corner_y - $core_margin_y}]]
}
set guide_report {}
foreach {lane area_name end} $lane_guides {
  if {![dict exists $lane_cells $lane]} {
    fail "lane guide for lane $lane, which has no cells"
  }
  if {![dict exists $free_areas $area_name]} {
    fail "lane guide for lane $lane names the free area $area_name, not one of [dict keys $free_areas] of\
      the $tier_form floorplan"
  }
  lassign [dict get $free_areas $area_name] x0 y0 x1 y1
  set need [expr {[dict get $lane_cell_area $lane] / $guide_density}]
  set height [expr {$need / ($x1 - $x0)}]
  if {![string is double -strict $end] || $end < 0 || $end > 1} {
    fail "lane guide for lane $lane: position $end is not a share from 0 (south end) to 1 (north end)"
  }
  set bottom [expr {$y0 + $end * ($y1 - $y0 - $height)}]
  set y1 [expr {$bottom + $height}]
  set y0 $bottom
  set box [list $x0 $y0 $x1 $y1]
  foreach {other other_box} $guide_report {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail [format "lane guides %s and %s overlap: the %s area is too small for both at density %.2f" \
        $lane $other $area_name $guide_density]
    }
  }
  lappend guide_report $lane $box
  set region [odb::dbRegion_create $block lane_guide_$lane]
  $region setRegionType $guide_type
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region lane_guide_$lane]
  foreach inst [dict get $lane_cells $lane] {
    $group addInst $inst
  }
  puts [format "lane guide %s: %d cells (%d registers) of %.0f um2 at density %.2f, in %.1f %.1f %.1f %.1f" \
    $lane [llength [dict get $lane_cells $lane]] [llength [dict get $lane_members $lane]] \
    [dict get $lane_cell_area $lane] $guide_density {*}$box]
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
set utilisation_missed [expr {abs($utilisation - $target_utilisation) > $utilisation_tolerance}]
if {$utilisation_missed && !$utilisation_miss_stops} {
  # a trial goes on and its record lists the miss; the floorplan check of a layout still fails it
  puts [format "MISS: utilisation %.4f (%.1f um2 over an L of %.1f um2) is outside %.3f to %.3f" $utilisation \
    $placed_area $l_area [expr {$target_utilisation - $utilisation_tolerance}] \
    [expr {$target_utilisation + $utilisation_tolerance}]]
  set summary [open $report_dir/floorplan.txt a]
  puts $summary "utilisation_missed 1"
  close $summary
} elseif {$utilisation_missed} {
  fail [format "utilisation %.4f (%.1f um2 over an L of %.1f um2) is outside %.3f to %.3f; the L that meets\
    the target is %.1f um2, so the outline in the settings must be derived again" $utilisation $placed_area $l_area \
    [expr {$target_utilisation - $utilisation_tolerance}] [expr {$target_utilisation + $utilisation_tolerance}] \
    [expr {$placed_area / $target_utilisation}]]
}

write_db $build_dir/1_floorplan.odb
