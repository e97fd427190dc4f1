source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

# The round always starts from the final layout, so that it can be run again with the same result.
read_design final

set block [ord::get_db_block]
set ::clock_tree_built 1
load_scenes
file delete $report_dir/eco_slack.txt

# parasitics: sign-off's own where a run left them, else those of the finishing stage
set signoff_parasitics [env_or SIGNOFF_PARASITICS ""]
foreach corner {ss ff} {
  set spef_of($corner) $build_dir/final_$corner.spef
}
if {$signoff_parasitics ne ""} {
  foreach {corner name} {ss SS ff FF} {
    if {[file exists $signoff_parasitics/$name.spef]} {
      set spef_of($corner) $signoff_parasitics/$name.spef
    }
  }
}
foreach scene $::scene_names {
  set corner [lindex [split $scene _] end]
  puts "parasitics of $scene: $spef_of($corner)"
  read_spef -corner $scene $spef_of($corner)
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
remove_fillers
set before [layout_state]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
# On extracted parasitics the hold margin only covers the difference to sign-off's own timer.
set setup_margin 0
set hold_margin 5
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
# hold repair may use the kit's delay cells, as after the tree
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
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
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Fill goes in ahead of detailed routing, as in the routing stage, so that the router sees the decap cells.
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
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
global_connect

write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# timing on extracted wires, after the layout is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_scenes eco $report_dir/eco_slack.txt
