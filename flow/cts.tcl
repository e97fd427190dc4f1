source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl
read_design 3_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $report_dir/cts_slack.txt

# lane boxes
# The placer keeps every cell outside a box's group out of the box, so with the boxes in place the tree's leaf
# buffers stood outside the lanes that they clock, up to 52 um from their registers (run signoff-6). The boxes
# have done their work once the lanes are placed.
if {$release_lane_boxes} {
  set released 0
  foreach region [$block getRegions] {
    if {![string match lane_guide_* [$region getName]]} continue
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
  }
  puts "cts: $released lane boxes released ahead of the tree"
}

# a buffer at every port that switches
buffer_ports -inputs -outputs

# clock gates of the macros
# The tree builder starts a gated branch early, so that the macro behind the gate meets the registers, and that
# leaves the gate's enable about 80 ps short against the gate's own setup. Each such gate is taken off the clock
# for the tree, moved beside its macro's clock pin and hung after it on the tree net two levels above the leaf
# nearest that pin: the enable then comes near a register's latency, and the macro, a gate and a buffer
# further on, is clocked within about 20 ps of the registers. A gate on the leaf itself put the macros 70 to
# 100 ps late and took four times the hold buffers.
set macro_gates {}
foreach gate [get_cells -filter "is_clock_gate == 1" *] {
  set loads [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only -only_cells]
  set macros [lmap cell $loads {expr {[get_property $cell is_macro] || [get_property $cell is_memory]}}]
  if {1 ni $macros} continue
  set clock_pin [get_pins -of_objects $gate -filter "is_clock == 1 && direction == input"]
  set iterm [$block findITerm [get_full_name $clock_pin]]
  set macro_pin ""
  foreach load [[[$block findITerm [get_full_name [get_pins -of_objects $gate -filter "direction == output"]]] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set macro_pin $load
    }
  }
  lappend macro_gates [list $iterm [get_name [lindex [get_property $clock_pin clocks] 0]] $macro_pin]
  $iterm disconnect
}
puts "[llength $macro_gates] clock gates of macros are left out of the tree"

# clock tree
# The platform prices clock wires at 51 ohm/um, while the tree's trunks run on M4 to M7; M5, at 19 ohm/um, is
# nearer to them.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_slew 60
# A gated group's registers stand wherever their logic pulls them. Without a bound on a cluster's span, one leaf
# of a lane's scorer spread over 41 x 21 um with 166 um of wire, and its registers saw 93 ps of clock slew at
# TT after routing against the limit of 60 ps (run signoff-4). A bound of 20 um took a third more buffers.
set clock_cluster_diameter 35
set macro_clock_buffer BUFx4_ASAP7_75t_SL
set skew_args {}
if {$tree_skew_on_purpose ne ""} {
  if {[info procs clock_tree_skew_args] eq ""} {
    fail "tree_skew_on_purpose needs the tree builder's skew options, and no hook file provides clock_tree_skew_args"
  }
  set skew_args [clock_tree_skew_args $tree_skew_on_purpose]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$skew_args

# each gate goes back on its own clock's tree
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Registers behind a register clock gate see the clock only while their group loads, so a macro's gate is
# hung only on the free part of the tree.
proc free_tree_driver {inst} {
  set driver $inst
  while {$driver ne ""} {
    if {[is_gate $driver]} {
      return 0
    }
    set input [$driver getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [driver_of [$input getNet]]
  }
  return 1
}

proc leaf_drivers {clock} {
  set drivers {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend drivers $driver
    }
  }
  return [lmap driver [lsort -unique $drivers] {expr {[free_tree_driver $driver] ? $driver : [continue]}}]
}

set gate_levels_up 2
set leaves_of [dict create]
foreach entry $macro_gates {
  lassign $entry iterm clock macro_pin
  if {![dict exists $leaves_of $clock]} {
    dict set leaves_of $clock [leaf_drivers $clock]
  }

  # the gate and its buffer stand beside the macro's clock pin, and hang on the leaf nearest to it
  set pin_box [$macro_pin getBBox]
  set macro_box [[$macro_pin getInst] getBBox]
  set offset [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $offset}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  set y [$pin_box yMin]
  [$iterm getInst] setLocation $x $y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf [dict get $leaves_of $clock] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set driver $nearest
  for {set level 0} {$level < $gate_levels_up} {incr level} {
    set net [[$driver getFirstInput] getNet]
    set upper [driver_of $net]
    if {$upper eq "" || [[$upper getMaster] getType] ne "CORE" || [is_gate $upper]} break
    set driver $upper
  }
  $iterm connect $net
  puts [format "clock gate %s on %s" [[$iterm getInst] getName] [$net getName]]
}

# The gates are x1 cells and too weak for a macro's clock pin and its wire, so each gets a buffer beside it.
set count 0
foreach entry $macro_gates {
  set gate [[lindex $entry 0] getInst]
  set gated_net ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set gated_net [[$iterm getNet] getName]
    }
  }
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $macro_clock_buffer -net $gated_net -location [list [um $x] [um $y]] \
    -buffer_name macro_clock_buffer_$count -net_name macro_clock_$count
  incr count
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew.txt
report_clock_latency -digits 1 >> $report_dir/cts_skew.txt

# port budgets now count from the built tree
set ::clock_tree_built 1
load_scenes
estimate_parasitics -placement
report_scenes tree $report_dir/cts_slack.txt

# The tree is evened out against its own skew where a limit is set, before any repair sees it.
if {$tree_balance_skew > 0} {
  if {[info procs balance_clock_tree] eq ""} {
    fail "tree_balance_skew needs the router's tree balancing, and no hook file provides balance_clock_tree"
  }
  balance_clock_tree $tree_balance_skew
  estimate_parasitics -placement
  report_clock_skew -digits 1 >> $report_dir/cts_skew.txt
  report_scenes balanced $report_dir/cts_slack.txt
}

# trees of constant ports
# Case analysis holds these ports in every mode, so the timer sees no slew on their buffer trees, and setup
# repair would shrink them for area. Each tree is repaired for slew with the case analysis lifted, with room
# for the wires to come, and is then kept as it is in this and the later stages.
set slew_margin 20
set constant_ports [with_constants_free {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}]
foreach port $constant_ports {
  set cells [buffer_tree [get_nets -of_objects $port]]
  if {[llength $cells]} {
    set_dont_touch $cells
  }
  puts "[get_name $port] is held in every mode; its tree of [llength $cells] cells is repaired and kept"
}

# timing repair at both corners and in every mode
set setup_margin 0
repair_timing -setup -setup_margin $setup_margin
if {$slvt_swap_share > 0} {
  swap_to_slvt $slvt_swap_share $slvt_swap_bar
  repair_timing -setup -setup_margin $setup_margin
}
# Hold repair may use the kit's delay cells, which the dont-use list bars elsewhere; after the tree they cut the
# hold cells by about a quarter.
if {$cts_hold_margin ne ""} {
  unset_dont_use [hold_delay_cells]
  repair_hold $cts_hold_margin
  set_dont_use [hold_delay_cells]
} else {
  puts "cts: no hold repair in this stage"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes repaired $report_dir/cts_slack.txt

set port_skew [check_clock_balance $report_dir/cts_clocks.txt]
if {$port_skew > 0} {
  puts [format "WARNING: a port register is %.1f ps past the port skew bar" $port_skew]
}
report_checks -path_delay max -group_path_count 10 -slack_max 0 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_limits.txt
report_design_area

write_db $build_dir/4_cts.odb
