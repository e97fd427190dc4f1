# floorplan: outline
set die_width 273.024
set die_height 181.980
set notch_corner_x 136.512
set notch_corner_y 90.990
set core_margin_x 0.216
set core_margin_y 0.27
set target_utilisation 0.53
# The outline is rounded to two rows and two sites, which moves the L by up to 0.4%, so the start of placement is
# held to half a point of the target.
set utilisation_tolerance 0.005

# floorplan: bank tier form by die height
set south_tier_height 171.0
set west_tier_height 168.0
set smallest_tier_height 165.8
set smallest_channel 8.0

# floorplan: macros
set bank_macro fakeram_256x128
set buffer_macro fakeram_256x64
set bank_channel 12.0
set buffer_channel 12.0
set egress_strip 10.0
set macro_halo 1.08
# vertical gap between stacked macros: two halos
set buffer_stack_gap 2.16
set macro_grid 0.048

# floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30

# floorplan: pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.5
set pin_edge_margin 2.0
set pin_min_tracks 4

# floorplan: lane areas
# the power grid's dense bands, from the first floorplan
set west_strip 12.0
# placement guides: lane, free area (west or east of the bank tier), end of that area
set lane_guides {0 west 1.0 2 west 0.65 3 west 0.0 1 east 1.0}
set guide_density 0.60
# region type of the guides (the placer keeps other cells out of a guide's box whatever the type)
set guide_type SUGGESTED
# nets of more pins than this give a logic cell no lane
set guide_net_pins 40

# placement
set place_density_floor 0.50
set place_density_margin 0.20
set scan_chain_count 8
set ring_chain 7
set scan_leaf_fanout 32

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# the last violations: the router's repair on the routed database (routed), or the scripted incremental round
set eco_repair routed
