source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl
read_design 6_eco

set block [ord::get_db_block]
set ::clock_tree_built 1
load_scenes

# layout and netlist
# Both are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v

# abstract
# The router's abstract obstructs the notch on every layer and leaves gaps between the drawn shapes over the L.
# It is cut to the L and closed over the L on each routing layer in use, with every pin cleared by the spacing
# that its layer asks of a wide shape, so that the chip can place in the notch and route to the pins alone.
write_abstract_lef $report_dir/final_drawn.lef
set die [$block getDieArea]
set notch [list [um [expr {[$die xMax] / 2}]] [um [expr {[$die yMax] / 2}]] [um [$die xMax]] [um [$die yMax]]]
set clearances {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend clearances [$layer getName]=[um [$layer getSpacing [$die dx] [$die dx]]]
  }
}
if {[catch {exec [env_or PYTHON python3] $flow_dir/abstract_lef.py $report_dir/final_drawn.lef $build_dir/final.lef \
    --notch {*}$notch --clearance {*}$clearances 2>@1} message]} {
  fail "abstract: $message"
}
puts $message

# constraints of each mode, with the tree's latency in the port budgets
set main_mode [file rootname [file tail [lindex [mode_files] 0]]]
write_sdc -mode $main_mode $build_dir/final.sdc
foreach file [lrange [mode_files] 1 end] {
  set mode [file rootname [file tail $file]]
  write_sdc -mode $mode $build_dir/final_$mode.sdc
}

# The timing views count the clock port's driving cell into every arc, so they are written from a copy
# without the driving cells.
set source [open $build_dir/final.sdc]
set target [open $build_dir/final_views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

# parasitics
# The final timing and the views take the open extractor's parasitics of the DEF written above. The router's own
# extraction gives the routed wires about 9% more capacitance from the same rules, which read hold at FF up to
# 2.9 ps better than the sign-off (runs/hold_difference.rst).
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $lef_dir/$bank_macro.lef $lef_dir/$buffer_macro.lef
set ::env(EXTRACT_LEFS) $lefs
set ::env(EXTRACT_DEF) $build_dir/final.def
set ::env(EXTRACT_SPEF) [list $build_dir/final_ss.spef $build_dir/final_ff.spef]
set ::env(PLATFORM_DIR) $platform_dir
set extract_log $report_dir/extract.log
if {[catch {exec [env_or OPENROAD openroad] -no_splash -no_init -exit $flow_dir/extract.tcl >& $extract_log}]} {
  fail "extraction: see $extract_log"
}
foreach scene $::scene_names {
  read_spef -corner $scene $build_dir/final_[lindex [split $scene _] end].spef
}

# reports by mode and corner
file delete $report_dir/final_slack.txt
report_scenes final $report_dir/final_slack.txt
foreach scene $::scene_names {
  set file $report_dir/final_$scene.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $file
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $file
  report_clock_skew -scenes $scene -digits 1 >> $file
}
with_constants_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.txt
}
set port_skew [check_clock_balance $report_dir/final_clocks.txt]
if {$port_skew > 0} {
  puts [format "WARNING: a port register is %.1f ps past the port skew bar" $port_skew]
}
report_design_area
