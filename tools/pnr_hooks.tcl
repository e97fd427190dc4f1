# Router-specific steps that the layout scripts call by a neutral name. The layout stages source this file when
# PNR_HOOKS names it (tools.mk does), and fail where a setting asks for a step that no hook file provides.

# routed_repair: slew, capacitance, setup and hold repair on the extracted, routed database, with detailed
# routing and extraction after each round; a round that makes timing or limits worse is taken back.
#   rules         extraction rules file
#   setup_margin  setup slack aimed for, in the constraints' time unit
#   hold_margin   hold slack aimed for
#   slew_margin   slew and capacitance margin in percent of the limits
#   route_args    options for detailed routing (layers, violation report)
#   hold_args     options for its hold repair (hold_repair_args), or none
proc routed_repair {rules setup_margin hold_margin slew_margin route_args {hold_args {}}} {
  set extra {}
  if {[llength $hold_args]} {
    lappend extra -hold_args $hold_args
  }
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin] \
    -route_args $route_args {*}$extra
}

# balance_clock_tree: evens out the built clock trees against their skew, on placement estimates, judging each
# round by the worst slack of the data paths
#   max_skew  limit on skew, in the constraints' time unit
proc balance_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# clock_tree_skew_args: the tree builder's options for the skew that it may build on purpose for data paths
#   skew  skew on purpose allowed, in the constraints' time unit; empty leaves the builder's default
proc clock_tree_skew_args {skew} {
  if {$skew eq ""} {
    return {}
  }
  return [list -useful_skew $skew -may_skew $skew]
}

# hold_repair_args: the repair's options that pad each end that misses hold to the margin and no further, and
# leave the ends that meet the margin as they are
proc hold_repair_args {} {
  return {-hold_beyond 0 -hold_missed_only}
}

# netlist_patch: changes the loaded design until its registers, macros and output ports take the signals of a
# new netlist, keeping every cell that still serves; new cells get a place near their loads, not a legal one
#   netlist  Verilog of the new netlist
proc netlist_patch {netlist} {
  return [update_netlist $netlist]
}
