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
set view_file $build_dir/${design}_$corner.lib
write_timing_model -scene views_$corner -library_name ${design}_$corner $view_file

# nominal conditions of the corner
# The model states 0.70 V and 25 C whatever the corner, so its nominal conditions, supply and operating
# conditions are taken from the kit's libraries of the corner, which must agree on their values. They do not
# agree on the name of the operating conditions, and the first library's name is kept.
proc library_conditions {file} {
  set channel [open $file rb]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $channel
  }
  set header [lrange [split [read $channel 65536] "\n"] 0 end-1]
  close $channel
  set first_cell [lsearch -regexp $header {^\s*cell\s*\(}]
  set text [join [lrange $header 0 [expr {$first_cell < 0 ? "end" : $first_cell}]] "\n"]
  set conditions {}
  foreach key {nom_process nom_temperature nom_voltage} {
    if {![regexp "\\m$key\\s*:\\s*(\[^;\\s\]+)\\s*;" $text -> value]} {
      fail "$file: no $key"
    }
    lappend conditions $key $value
  }
  if {![regexp {voltage_map\s*\(\s*"?VDD"?\s*,\s*([^)\s]+)\s*\)} $text -> supply]} {
    fail "$file: no voltage_map of VDD"
  }
  if {![regexp {operating_conditions\s*\(\s*"?([^)"\s]+)"?\s*\)\s*\{([^\}]*)\}} $text -> name group]} {
    fail "$file: no operating_conditions group"
  }
  foreach key {process temperature voltage} {
    if {![regexp "\\m$key\\s*:\\s*(\[^;\\s\]+)\\s*;" $group -> value]} {
      fail "$file: operating_conditions $name has no $key"
    }
    lappend conditions $key $value
  }
  return [list $conditions $supply $name]
}

set reference ""
foreach file [corner_libraries [string toupper $corner]] {
  lassign [library_conditions $file] conditions supply name
  if {$reference eq ""} {
    set reference [list $conditions $supply $name]
    set reference_file $file
  } elseif {[list $conditions $supply] ne [lrange $reference 0 1]} {
    fail "conditions of $file ($conditions, VDD $supply) differ from those of $reference_file\
      ([lrange $reference 0 1])"
  }
}
lassign $reference conditions supply name

set channel [open $view_file]
set text [read $channel]
close $channel
foreach key {nom_process nom_temperature nom_voltage} {
  if {[regsub -line "^(\\s*$key\\s*:\\s*)\[^;\]+;" $text "\\1[dict get $conditions $key];" text] != 1} {
    fail "$view_file: no single $key"
  }
}
if {[regsub -line {^(\s*voltage_map\(\s*"?VDD"?\s*,\s*)[^)]+\)} $text "\\1$supply)" text] != 1} {
  fail "$view_file: no single voltage_map of VDD"
}
set group [join [list \
  "  operating_conditions ($name) \{" \
  "    process : [dict get $conditions process];" \
  "    temperature : [dict get $conditions temperature];" \
  "    voltage : [dict get $conditions voltage];" \
  "  \}" \
  "  default_operating_conditions : $name;"] "\n"]
if {[regsub -line {^\s*voltage_map\(\s*"?VSS"?[^\n]*$} $text "&\n$group" text] != 1} {
  fail "$view_file: no single voltage_map of VSS"
}
set channel [open $view_file w]
puts -nonewline $channel $text
close $channel
puts "$view_file: operating conditions $name ([dict get $conditions voltage] V, [dict get $conditions temperature] C,\
  process [dict get $conditions process]) from $reference_file"
report_checks -path_delay min_max -format end -group_path_count 3 -digits 1
