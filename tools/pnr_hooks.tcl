# Router-specific steps that the layout scripts call by a neutral name. The layout stages source this file when
# PNR_HOOKS names it (tools.mk does), and fail where a setting asks for a step that no hook file provides.

# routed_repair: slew, capacitance, setup and hold repair on the extracted, routed database, with detailed
# routing and extraction after each round; a round that makes timing or limits worse is taken back.
#   rules         extraction rules file
#   setup_margin  setup slack aimed for, in the constraints' time unit
#   hold_margin   hold slack aimed for
#   slew_margin   slew and capacitance margin in percent of the limits
#   route_args    options for detailed routing (layers, violation report)
proc routed_repair {rules setup_margin hold_margin slew_margin route_args} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin] \
    -route_args $route_args
}
