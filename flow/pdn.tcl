source [file join [file dirname [info script]] setup.tcl]
read_design 1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set corner_x [expr {$die_width / 2}]
set corner_y [expr {$die_height / 2}]
# strap offsets count from the core's corner
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bands of strap density
# The bank channels, and on a south tier the crossbar paths above them, get thin straps to leave tracks for the
# crossbar; the lane areas get dense ones. Bands are intervals of x for vertical layers and of y for horizontal
# ones, and the thin bands win where they meet dense ones.
set thin_x {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $bank_macro || [$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set left [um [$box xMax]]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin]
        && [um [$other_box xMin]] > $left && [um [$other_box xMin]] - $left < 3 * $bank_channel} {
      lappend thin_x [list $left [um [$other_box xMin]]]
    }
  }
}
set dense_x {}
set dense_y {}
foreach name {lanes_north lanes_east} {
  set property [odb::dbStringProperty_find $block $name]
  if {$property eq "NULL" || $property eq ""} continue
  lassign [$property getValue] x0 y0 x1 y1
  lappend dense_x [list $x0 $x1]
  if {$name eq "lanes_north"} {
    lappend dense_y [list $y0 $y1]
  }
}

proc band_of {position thin dense} {
  foreach band $thin {
    if {$position >= [lindex $band 0] && $position <= [lindex $band 1]} {
      return thin
    }
  }
  foreach band $dense {
    if {$position >= [lindex $band 0] && $position <= [lindex $band 1]} {
      return dense
    }
  }
  return normal
}

# straps of one layer, run by run, each run of one band with its own width and pitch
# A run keeps a micron from its ends, so that the mesh above, which reaches half its width (1.0 um) past the
# last strap it meets, stays inside the die.
proc add_straps {layer length origin thin dense styles} {
  set margin 1.0
  set runs {}
  set start 0.0
  set kind [band_of 0.0 $thin $dense]
  for {set x 0.5} {$x < $length} {set x [expr {$x + 0.5}]} {
    set band [band_of $x $thin $dense]
    if {$band ne $kind} {
      lappend runs [list $start $x $kind]
      set start $x
      set kind $band
    }
  }
  lappend runs [list $start $length $kind]
  foreach run $runs {
    lassign $run low high band
    lassign [dict get $styles $band] width spacing pitch
    set room [expr {$high - $low - 2 * $width - $spacing - 2 * $margin}]
    if {$room < 0} continue
    set pairs [expr {int(floor($room / $pitch)) + 1}]
    set offset [expr {$low + $margin + ($room - ($pairs - 1) * $pitch) / 2 + $width / 2 - $origin}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset $offset -number_of_straps [expr {2 * $pairs}] -starts_with POWER
  }
}

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_straps M5 $die_width $core_x $thin_x $dense_x {
  thin {0.12 0.072 5.4}
  normal {0.216 0.072 5.4}
  dense {0.216 0.072 2.7}
}
add_straps M6 $die_height $core_y {} $dense_y {
  normal {0.288 0.096 5.4}
  dense {0.288 0.096 2.7}
}
add_straps M7 $die_width $core_x $thin_x $dense_x {
  thin {0.288 0.096 10.8}
  normal {0.544 0.096 10.8}
  dense {0.544 0.096 5.4}
}

# the M8 and M9 mesh, with a VDD and a VSS strap on M9 under every bump pad of the 50 um lattice and another
# pair halfway between
# With one pair every 25 um, the drop at 1.25 times the workload's power reached 3.08% of the slow corner's supply
# on VSS, between the bumps under the notch's south edge, where the current of the east lanes and the crossbar
# flows sideways through the mesh. The pairs now stand every 12.5 um. Wider straps (2.0 um, the layers' widest)
# were tried: they end half their width past the last strap beneath them, which put M8 into the notch.
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 12.5
# No mesh strap may lie near an edge of the notch or of the die that it runs along: a strap of one layer ends
# half its width past the farthest strap of the other layer that it meets, so the M9 straps' positions decide
# where M8 ends at the x edges, and the M8 straps' positions where M9 ends at the y edges. Each strap keeps its
# own width and 0.3 um from those edges. The M9 pairs, which carry the bumps, lie under the 16 um pads of the
# lattice; the M8 pairs go where the y edges leave room. Both positions repeat every pitch.
proc mesh_clear {centre edges pitch width spacing} {
  set margin 0.3
  foreach edge $edges {
    foreach strap_centre [list $centre [expr {$centre + $width + $spacing}]] {
      set offset [expr {fmod($edge - $strap_centre + 100 * $pitch, $pitch)}]
      if {$offset < $width + $margin || $offset > $pitch - $width - $margin} {
        return 0
      }
    }
  }
  return 1
}
proc mesh_centre {low high edges pitch width spacing} {
  for {set centre $low} {$centre + 1.5 * $width + $spacing <= $high + 1e-6} {set centre [expr {$centre + 0.05}]} {
    if {[mesh_clear $centre $edges $pitch $width $spacing]} {
      return $centre
    }
  }
  fail "no position of the mesh between $low and $high um keeps clear of the edges $edges"
}
set m9_centre [mesh_centre [expr {25.0 - 8.0 + $mesh_width / 2}] [expr {25.0 + 8.0}] [list $corner_x $die_width] \
  $mesh_pitch $mesh_width $mesh_spacing]
set m8_centre [mesh_centre [expr {$mesh_width / 2}] [expr {2 * $mesh_width + $mesh_spacing + $mesh_pitch}] \
  [list $corner_y $die_height] $mesh_pitch $mesh_width $mesh_spacing]
puts [format "mesh: first VDD strap on M9 centred at x %.2f um, on M8 at y %.2f um, pitch %.1f um" $m9_centre \
  $m8_centre $mesh_pitch]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$m8_centre - $core_y}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$m9_centre - $core_x}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids: M5 straps over the M4 supply pins
define_pdn_grid -name macros -macro -cells [list $bank_macro $buffer_macro] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0 -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# straps clear of the pins
# A strap that runs into the die's edge beside a pin of its layer leaves the router no room to turn the pin's
# wire. Each such pin gets a keep-out on its layer, reaching a micron and a half into the die and the clearance
# to either side, for the time that the grid is built: the grid ends its straps short of it. The keep-outs are
# then taken away, so that they bind only the grid.
set strap_clearance 0.3
set pin_reach 1.5
set strap_layers {M5 M6 M7}
set keepouts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ni $strap_layers} continue
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      if {[$layer getDirection] eq "VERTICAL"} {
        set region [list [expr {$x0 - $strap_clearance}] $y0 [expr {$x1 + $strap_clearance}] [expr {$y1 + $pin_reach}]]
      } else {
        set region [list $x0 [expr {$y0 - $strap_clearance}] [expr {$x1 + $pin_reach}] [expr {$y1 + $strap_clearance}]]
      }
      lappend keepouts [odb::dbObstruction_create $block $layer {*}[lmap value $region {dbu $value}]]
    }
  }
}
puts "pins kept clear of the straps: [llength $keepouts]"

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# bump pads
# Bumps stand on a 50 um lattice from (25, 25); the block owns those whose centre lies over the L, and VDD takes
# the points whose indices add up to an even number. Each pad becomes a supply pin on the part of its net's M9
# strap that lies under the 16 um pad.
set bump_file [open $build_dir/bumps.txt w]
puts $bump_file "# net x_um y_um: pad centre; then the pin boxes on M9 under the pad (x0 y0 x1 y1 um)"
set bump_count [dict create VDD 0 VSS 0]
for {set i 0} {25.0 + 50 * $i < $die_width} {incr i} {
  for {set j 0} {25.0 + 50 * $j < $die_height} {incr j} {
    set x [expr {25.0 + 50 * $i}]
    set y [expr {25.0 + 50 * $j}]
    if {$x > $corner_x && $y > $corner_y} continue
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set net [$block findNet $net_name]
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set x0 [expr {max([um [$box xMin]], $x - 8.0)}]
        set x1 [expr {min([um [$box xMax]], $x + 8.0)}]
        set y0 [expr {max([um [$box yMin]], $y - 8.0)}]
        set y1 [expr {min([um [$box yMax]], $y + 8.0)}]
        if {$x1 - $x0 > 1.0 && $y1 - $y0 > 1.0} {
          lappend boxes [list $x0 $y0 $x1 $y1 [$box getTechLayer]]
        }
      }
    }
    if {![llength $boxes]} {
      puts "WARNING: no $net_name strap under the bump at $x $y"
      continue
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
      $bterm setIoType INOUT
      $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    set line [format "%s %.3f %.3f" $net_name $x $y]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 layer
      odb::dbBox_create $bpin $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
      append line [format "  %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
    }
    $bpin setPlacementStatus FIRM
    puts $bump_file $line
    dict incr bump_count $net_name
  }
}
close $bump_file
puts "bumps: [dict get $bump_count VDD] VDD, [dict get $bump_count VSS] VSS"

# every supply pin on its net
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
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
