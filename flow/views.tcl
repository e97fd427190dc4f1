source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

# One corner a session: with both loaded, every view would take the slow corner's clock to output.
set corner [env_or CORNER ss]
read_db $build_dir/final.odb
read_corner_libraries [string toupper $corner]
set_mode views
define_scene views_$corner -mode views -liberty [scene_libraries [string toupper $corner]]
read_sdc -mode views $build_dir/final_views.sdc
read_spef $build_dir/final_$corner.spef

set design [[ord::get_db_block] getName]
write_timing_model -scene views_$corner -library_name ${design}_$corner $build_dir/${design}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3 -digits 1
