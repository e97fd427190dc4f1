source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

# One corner a session, each mode a scene of it. The layout is read from LAYOUT_DIR and nothing is written
# there, since it may be another checkout's build.
set corner [string toupper [env_or CORNER SS]]
set path_delay [env_or PATH_DELAY max]
set layout_dir [env_or LAYOUT_DIR build/pnr]
set modes [env_or MODES "func bist"]
set paths_dir $build_dir

# layout and constraints
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_corner_libraries $corner
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty [scene_libraries $corner]
}
# The wires are read ahead of the constraints, because the port budgets are set from the mean clock arrival at
# the registers, which depends on them.
read_spef $layout_dir/final_[string tolower $corner].spef
foreach mode $modes {
  set file [file join [file dirname $sdc_file] $mode.sdc]
  set log_file $paths_dir/read_sdc_${mode}_$corner.log
  log_begin $log_file
  read_sdc -mode $mode $file
  log_end
  set log [open $log_file]
  set unmatched [lsearch -all -inline -regexp [split [read $log] "\n"] {not found|does nothing|matches nothing}]
  close $log
  if {[llength $unmatched]} {
    fail "constraints of mode $mode that match nothing:\n[join $unmatched \n]"
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc find_one {kind name} {
  set found [get_$kind -quiet $name]
  if {[llength $found] != 1} {
    fail "$kind $name names [llength $found] objects in the layout"
  }
  return $found
}

# paths to the listed endpoints
# Each line of an endpoint list holds the rank, the sign-off's slack, the start pin or port and the end pin or
# port. A register start is given by its output pin, so the path is taken from the cell through that pin.
foreach mode $modes {
  set scene ${mode}_$corner
  set list_file $paths_dir/${mode}_${corner}_$path_delay.ends
  if {![file exists $list_file]} {
    fail "no endpoint list $list_file"
  }
  set source [open $list_file]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  if {![llength $lines]} {
    fail "endpoint list $list_file is empty"
  }

  set report_file $paths_dir/${mode}_${corner}_$path_delay.rpt
  set out [open $report_file w]
  puts $out "worst $path_delay [worst_slack_of $scene $path_delay]"
  close $out
  foreach line $lines {
    lassign [split $line "\t"] rank - start end
    if {[llength [get_ports -quiet $start]]} {
      set from [list -from [find_one ports $start]]
    } else {
      set pin [find_one pins $start]
      set from [list -from [get_property $pin instance] -through $pin]
    }
    if {[llength [get_ports -quiet $end]]} {
      set to [find_one ports $end]
    } else {
      set to [find_one pins $end]
    }
    set out [open $report_file a]
    puts $out "path $rank"
    close $out
    report_checks -scenes $scene -path_delay $path_delay {*}$from -to $to -format full \
      -fields {input_pins slew capacitance fanout} -digits 2 >> $report_file
  }
  puts "$scene: [llength $lines] paths in $report_file"
}
