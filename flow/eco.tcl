source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

# The round starts from the routed database and is written as a stage of its own, so that the finishing stage
# and the sign-off see the repaired layout and a rebuild gives the same result.
read_design 5_route

set block [ord::get_db_block]
set ::clock_tree_built 1
load_scenes
file delete $report_dir/eco_slack.txt

# parasitics extracted by the routing stage; the platform has one set of extraction rules for both corners
foreach scene $::scene_names {
  read_spef -corner $scene $build_dir/5_route.spef
}
report_scenes before $report_dir/eco_slack.txt

# what the repair may change, by net and by cell
proc layout_state {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# repair
# Hold is mended here alone, on the extracted wires; its margin covers the difference to sign-off's own timer
# and keeps hold at FF at 10 ps or more. The setup margin keeps what the hold cells take from the paths into the
# macros (settings).
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
set slew_margin 15
# The platform's fill cells in every threshold voltage, since each gap is filled to the implant beside it.
set fill_cells {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
remove_fillers
set routing_args [list -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]

# leaf buffers far from their loads
# Legalizing after the clock tree can leave a leaf buffer far from the registers it clocks. In run signoff-6 a
# BUFx4 51.9 um from its one register gave it 64.6 ps of clock slew at TT, against the limit of 60 ps; the next
# farthest leaf, 45.5 um from its loads' centre, met the limit. A leaf buffer farther than leaf_reach from that
# centre takes the tree's strongest buffer here, on the routed database, where only its own nets change: resized
# in the tree stage instead, it moved the repair on global routes by 22 ps (run route-14).
set leaf_reach 45.0
set strong_clock_buffer BUFx12_ASAP7_75t_SL
set far_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![llength $loads]
      || [[$driver getMaster] getName] eq $strong_clock_buffer} continue
  set sum_x 0.0
  set sum_y 0.0
  set leaf 1
  foreach inst $loads {
    if {[string match clkbuf_* [$inst getName]]} {
      set leaf 0
      break
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {!$leaf} continue
  lassign [$driver getLocation] x y
  set offset [um [expr {abs($sum_x / [llength $loads] - $x) + abs($sum_y / [llength $loads] - $y)}]]
  if {$offset > $leaf_reach} {
    puts [format "eco: clock buffer %s (%s) is %.1f um from its %d loads' centre" [$driver getName] \
      [[$driver getMaster] getName] $offset [llength $loads]]
    lappend far_leaves $driver
  }
}
if {[llength $far_leaves]} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $far_leaves} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach driver $far_leaves {
    replace_cell [get_cells [$driver getName]] $strong_clock_buffer
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach driver $far_leaves {
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$routing_args -verbose 1
}
puts "eco: [llength $far_leaves] leaf buffers far from their loads took $strong_clock_buffer"
switch $eco_repair {
  routed {
    # The router's repair on the routed database: it extracts, repairs slew, capacitance, setup and hold, routes
    # the changed nets, extracts again and takes back a round that makes things worse. Fill goes in after it,
    # into the gaps that the repair left; fill cells carry no signal pins.
    if {[info procs routed_repair] eq ""} {
      fail "eco_repair routed needs the router's routed repair, and no hook file provides routed_repair"
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    unset_dont_use [hold_delay_cells]
    set hold_args {}
    if {$hold_repair_exact} {
      set hold_args [hold_repair_args]
    }
    routed_repair $platform_dir/rcx_patterns.rules $setup_margin $hold_margin $slew_margin $routing_args $hold_args
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    if {$eco_power_recovery} {
      swap_threshold_voltage $setup_margin $hold_margin
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
  }
  incremental {
    set before [layout_state]
    set cells_before [dict create]
    foreach inst [$block getInsts] {
      dict set cells_before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    # Slew and capacitance first, with the case analysis lifted as in the earlier stages, since sign-off's
    # extraction gives some long nets more than this one.
    set constant_trees {}
    foreach entry [constant_ports] {
      set cells [buffer_tree [get_nets -of_objects [lindex $entry 0]]]
      if {[llength $cells]} {
        unset_dont_touch $cells
        lappend constant_trees [lindex $entry 0]
      }
    }
    with_constants_free {
      repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    }
    foreach port $constant_trees {
      set_dont_touch [buffer_tree [get_nets -of_objects $port]]
    }
    repair_timing -setup -setup_margin $setup_margin
    # hold repair may use the kit's delay cells, as after the tree
    unset_dont_use [hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

    # Cells that the repair left alone are locked, so that legalizing moves only new and resized ones.
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
          && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # nets whose pins changed or moved lose their wires and are routed again
    set after [layout_state]
    set touched 0
    dict for {name pins} $after {
      if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr touched
      }
    }
    # so do the signal nets that the routing stage left with a violation
    set drc_nets {}
    set report [open $report_dir/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && $net ne "" && ![$net isSpecial] && $name ni $drc_nets} {
          lappend drc_nets $name
        }
      }
    }
    close $report
    foreach name $drc_nets {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
    puts "eco: $touched nets to route again, [llength $drc_nets] of them for the routing stage's violations"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

    # Fill goes in ahead of detailed routing, as in the routing stage, so that the router sees the decap cells.
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route {*}$routing_args -verbose 1
    global_connect
  }
  default {
    fail "eco_repair $eco_repair is neither routed nor incremental"
  }
}

write_db $build_dir/6_eco.odb

# timing on extracted wires, after the layout is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
read_spef $build_dir/6_eco.spef
report_scenes eco $report_dir/eco_slack.txt
