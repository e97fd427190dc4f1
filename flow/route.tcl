source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl
read_design 4_cts

set block [ord::get_db_block]
set ::clock_tree_built 1
load_scenes
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
file delete $report_dir/route_slack.txt

# global route
# Signals stay on M2 to M7; M8 and M9 carry the supply mesh alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global $report_dir/route_slack.txt

# repair on global routes
set setup_margin 0
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# the kit's hold buffers are kept from other repairs, but give hold repair a third of the cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes repaired $report_dir/route_slack.txt
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_limits.txt

# Detailed routing is started only on a clean global route with setup nearly met.
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
  return $count
}
set overflow [overflow_count $report_dir/congestion_repaired.rpt]
if {$overflow} {
  fail "global routes overflow on $overflow gcell edges, see $report_dir/congestion_repaired.rpt"
}
set setup_tolerance 0.02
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
set fill_cells {}
foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lappend fill_cells ${name}_ASAP7_75t_R
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations after detailed routing: $antenna_count"
global_connect
write_db $build_dir/5_route.odb

# timing on extracted wires, after the database is written, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes routed $report_dir/route_slack.txt
