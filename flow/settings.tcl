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
# a start outside the tolerance stops the floorplan stage (1); a trial of another period records it and goes on
set utilisation_miss_stops 1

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

# hold repair
# The hold margin of each stage that repairs hold; a stage whose margin is empty repairs none. Hold is mended
# once, on the extracted routed wires of the ECO stage, each end that misses padded to the margin and no
# further. Repaired in the tree stage and again on global routes (15 ps each, release 1.0), the cells went in
# against estimates whose clock arrivals at FF were 20 to 40 ps off the routed ones, were resized by the slew
# repair and padded again: 3,975 hold cells, whose paths met hold by 50 ps at the median on the routed layout
# (runs/recovery.rst, route-15). Mended on the routed wires alone the layout took 645 (trial xG).
set cts_hold_margin ""
set route_hold_margin ""
set eco_hold_margin 12
# each end that misses hold is padded to the margin and no further (1), or as the repair chooses (0)
set hold_repair_exact 1
# the kit's delay cells that hold repair may use (the dont-use list bars them elsewhere)
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
# Setup slack that the routed repair of the ECO stage aims for, in ps: the hold cells that it adds sit on the
# paths into the macros, which also set the clock, and with no margin they left +3.4 ps (trial xG).
set eco_setup_margin 25
# After the routed repair, logic cells with setup slack to spare may take the regular threshold voltage of the
# same footprint (1), which leaves the wires as they are; cells go over in batches, most slack first, while
# setup keeps the ECO margin and hold at FF its margin. On the release 1.1 layout it moved 1,625 cells, cut the
# standard cells' leakage at SS by 8% and took 7 ps of setup and 18 minutes (trial zB), so it is left off.
set eco_power_recovery 0
set vt_swap_least_slack 40
set vt_swap_batch 400

# clock tree: skew limit and sinks per leaf cluster
# Leaves of 28 sinks in place of 20 took the tree from 1,147 to 1,014 buffers and the registers' spread at SS
# from 77 to 39 ps on the routed layout (trials yA and yD).
set clock_max_skew 30
set clock_cluster_size 28
# clock tree: the lane boxes serve global placement alone and are released ahead of the tree (1), so that clock
# and repair buffers may stand among the registers that they drive; with 0 they stay to the end. Released, the
# tree's skew on placement estimates fell from 82.5 to 30.2 ps and its wire from 42.5 to 29.6 mm (trial xE).
set release_lane_boxes 1
# clock tree: skew that the tree builder may build on purpose for data paths, in ps (empty: the builder's own
# choice); 0 left the tree as it was (trial xD)
set tree_skew_on_purpose ""
# clock tree: evening out of the built tree ahead of timing repair, as a limit on skew in ps (0: none); it
# widened the spread (trials xB and zC)
set tree_balance_skew 0

# threshold voltage swap for speed
# Cells whose output has less setup slack than the bar (ps) take SLVT in the placement, tree and routing stages
# (after each setup repair, the routing stage's on global routes), while
# SLVT cells stay within the share of the instances (0: no swap). Synthesis already mixes the threshold voltages,
# so the layout leaves it off; a trial turns it on.
set slvt_swap_share 0
set slvt_swap_bar 20

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# the last violations: the router's repair on the routed database (routed), or the scripted incremental round
set eco_repair routed

# functional ECO on the release layout
# spare cells: groups on a grid over the core, each a mix of the netlist's most used cells and a tie cell that
# holds their inputs low
set spare_pitch_x 34.0
set spare_pitch_y 30.0
set spare_mix {
  INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
