# The router's power estimate of a final layout at TT, by group, for judging layout trials against each other.
# It is no figure of the workload: the inputs toggle at a flat activity and the rest is propagated, so only
# the differences between layouts of the same netlist mean something; the sign-off's power at the workload
# is the figure of record.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

set layout_dir [env_or LAYOUT_DIR $build_dir]
read_db $layout_dir/final.odb
foreach file [corner_libraries TT] {
  read_liberty $file
}
set_mode func
define_scene func_tt -mode func -liberty [scene_libraries TT]
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
read_spef $layout_dir/final_ss.spef
set_power_activity -input -activity 0.1 -duty 0.5
report_power -scene func_tt -digits 4 > $report_dir/power_estimate.txt
report_power -scene func_tt -digits 4
