source [file join [file dirname [info script]] setup.tcl]

# A metal change of the revision: each named bit takes the other tie cell of its pair, and only the wires of
# the bit's net are routed again. Cells, places and fill stay as they are.
set layout_dir [env_or LAYOUT_DIR build/eco]
set bits [env_or REVISION_BITS 0]
read_db $layout_dir/final.odb
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
foreach bit $bits {
  set high [$block findInst "u_ring.revision_bit\\\[$bit\\\].u_tie.u_high"]
  set low [$block findInst "u_ring.revision_bit\\\[$bit\\\].u_tie.u_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    fail "revision bit $bit has no tie cell pair"
  }
  set high_pin [$high findITerm H]
  set low_pin [$low findITerm L]
  if {[$high_pin getNet] ne "NULL"} {
    set net [$high_pin getNet]
    set from $high_pin
    set to $low_pin
  } else {
    set net [$low_pin getNet]
    set from $low_pin
    set to $high_pin
  }
  if {$net eq "NULL"} {
    fail "revision bit $bit drives nothing"
  }
  $high setDoNotTouch 0
  $low setDoNotTouch 0
  $from disconnect
  $to connect $net
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "revision: bit $bit now from [[$to getInst] getName], net [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc $build_dir/revision_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
write_def $build_dir/final.def
