source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl
read_design 4_cts

set block [ord::get_db_block]
set ::clock_tree_built 1
load_scenes
set_wire_rc -clock -layer M5
file delete $report_dir/route_slack.txt $report_dir/congestion.rpt $report_dir/congestion_repaired.rpt \
  $report_dir/route_drc.rpt

# global route
# Signals stay on M2 to M7; M8 and M9 carry the supply mesh alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set routing_reserve 0.25
set_global_routing_layer_adjustment $signal_layers $routing_reserve
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global $report_dir/route_slack.txt

# repair on global routes
set setup_margin 0
global_route -start_incremental
repair_design

# The trees of constant ports get their slew repair again on global routes, where their wires first show.
set slew_margin 20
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
if {$slvt_swap_share > 0} {
  swap_to_slvt $slvt_swap_share $slvt_swap_bar
  repair_timing -setup -setup_margin $setup_margin
}
# hold repair may use the kit's delay cells, as after the tree
unset_dont_use [hold_delay_cells]
if {$route_hold_margin ne ""} {
  repair_hold $route_hold_margin
}

# Sign-off takes the ports' clock reference, the register nearest the mean arrival, with one corner loaded.
# Behind the register clock gates its reference at FF came 22 ps earlier than this session's (run signoff-4),
# so a path from an input port gets a delay cell at its endpoint while its hold slack here is under 25 ps. The
# cells go in ahead of detailed routing: added in the ECO round, the router did not converge around them.
set port_hold_margin 25
set port_hold_cells 0
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $port_hold_margin \
    -group_path_count 10000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $endpoint] \
    -buffer_name port_hold_$port_hold_cells -net_name port_hold_net_$port_hold_cells
  incr port_hold_cells
}
puts "route: $port_hold_cells delay cells on paths from input ports"
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes repaired $report_dir/route_slack.txt
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_limits.txt

# A trial of a floorplan or placement setting is judged on the repaired global routes: with STOP_AFTER set to
# global_route the stage writes that database and ends before detailed routing.
if {[env_or STOP_AFTER ""] eq "global_route"} {
  write_db $build_dir/5_global_route.odb
  puts "route: stopped after global routing (STOP_AFTER)"
  # a trial's reports on these repaired global routes
  if {[env_or TRIAL_REPORTS ""] ne ""} {
    source $flow_dir/trial_reports.tcl
    set setup_bar [env_or TRIAL_SETUP_BAR 20]
    set trial_dir $::env(TRIAL_REPORTS)/global_route
    file delete -force $trial_dir
    file mkdir $trial_dir
    trial_reports $trial_dir
    trial_hold_cells $trial_dir
    puts "trial reports in $trial_dir"
  }
  exit
}

# Detailed routing is started only on a clean global route with setup nearly met. The router stops by itself
# where an edge lacks tracks; edges that only eat into the reserve are counted here for the record.
proc marker_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
  return $count
}
puts "global routes: [marker_count $report_dir/congestion_repaired.rpt] gcell edges into the reserve"
# Detailed routing recovered 42 ps of the global routes' setup (run route-6d: -41.3 ps repaired on global
# routes, +0.4 ps on the routed wires), since the global router's estimates take each net's detours at their
# worst; a start within 5% of the period is taken as nearly met.
set setup_tolerance 0.05
set main_scene [lindex $::scene_names 0]
set setup_slack [worst_slack_of $main_scene max]
set period [get_property [get_clocks clk] period]
if {$setup_slack < -$setup_tolerance * $period} {
  fail [format "setup slack %.1f ps in %s is too far from met for detailed routing" $setup_slack $main_scene]
}

# antennas
# The kit has no antenna rules, so the check is expected to find nothing.
set antenna_count [check_antennas -report_file $report_dir/antenna_global.rpt]
puts "antenna violations on global routes: $antenna_count"

# fill
# Fill goes in before detailed routing, so that the router sees the decap cells' metal.
# The platform's fill cells in every threshold voltage, since each gap is filled to the implant beside it.
set fill_cells {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "detailed routing: [marker_count $report_dir/route_drc.rpt] violations left"
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations after detailed routing: $antenna_count"
global_connect
write_db $build_dir/5_route.odb

# timing on extracted wires, after the database is written, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_scenes routed $report_dir/route_slack.txt
