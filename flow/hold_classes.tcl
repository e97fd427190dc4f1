# Hold cells of a layout by the path that each one delays, at the fast corner.
# Each cell named hold<N> (or port_hold_<N>, with HOLD_CELLS=port) is followed through the chain of hold cells that it starts to the pins that the chain
# ends on; the worst hold path to each such pin, in the modes at the fast corner with the layout's extracted
# parasitics, gives the start, the end and the clock arrivals at both. One line a hold cell goes to
# $build_dir/reports/hold_cells.tsv, which flow/hold_classes.py sums by class.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

set layout_dir [env_or LAYOUT_DIR $build_dir]
set stage [env_or STAGE final]
set out_file [env_or OUT $report_dir/hold_cells.tsv]
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
load_scenes ff
set spef [env_or SPEF $layout_dir/final_ff.spef]
foreach scene $::scene_names {
  read_spef -corner $scene $spef
}
set block [ord::get_db_block]

proc cell_of {iterm} {
  return [[$iterm getInst] getName]
}

# the repair's hold cells by default; HOLD_CELLS=port gives the delay cells that the routing stage puts on paths
# from input ports (port_hold_<N>)
set hold_pattern [expr {[env_or HOLD_CELLS repair] eq "port" ? {^port_hold_[0-9]+$} : {^hold[0-9]+$}}]
proc is_hold_cell {inst} {
  return [regexp $::hold_pattern [$inst getName]]
}

# the pins that a hold cell's chain ends on, and the chain's cells
proc chain_ends {inst} {
  set ends {}
  set todo [list $inst]
  set chain {}
  while {[llength $todo]} {
    set todo [lassign $todo cell]
    lappend chain [$cell getName]
    set net ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold_cell $load]} {
        lappend todo $load
      } else {
        lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  return [list $ends $chain]
}

# kind of an end of a path: port, macro, scan input of a register, other register pin, clock gate
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return macro
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  set name [get_property $pin lib_pin_name]
  if {$name in {SI SE}} {
    return scan
  }
  if {[get_property $pin is_register_clock] || [llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]]} {
    return register
  }
  return logic
}

# the clock gate that a register's clock passes, or "free"
proc clock_branch {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property $pin instance]
  set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0]
  if {$clock_pin eq ""} {
    return none
  }
  set iterm [[ord::get_db_block] findITerm [get_full_name $clock_pin]]
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver getFirstInput]
    if {$input eq "NULL"} {
      return free
    }
    set net [$input getNet]
  }
  return free
}

proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_property $pin instance]
  return [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0]
}

set latency_cache [dict create]
proc latency_of {pin scene} {
  global latency_cache
  if {$pin eq ""} {
    return ""
  }
  set key "[get_full_name $pin] $scene"
  if {![dict exists $latency_cache $key]} {
    set value ""
    foreach clock {clk ring_clk} {
      set value [rise_latency $pin $scene $clock]
      if {$value ne ""} break
    }
    dict set latency_cache $key $value
  }
  return [dict get $latency_cache $key]
}

# the worst hold path to a pin over the fast scenes
set path_cache [dict create]
proc worst_hold_to {pin_name} {
  global path_cache
  if {[dict exists $path_cache $pin_name]} {
    return [dict get $path_cache $pin_name]
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  set result [list "" "" "" "" ""]
  set worst 1e9
  # a chain that ends on a logic cell's input is timed through that pin to the path's end
  foreach how {-to -through} {
    foreach scene $::scene_names {
      set paths [find_timing_paths $how $pin -path_delay min -scenes $scene -group_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$slack < $worst} {
          set worst $slack
          set start [get_property $path startpoint]
          set result [list $scene $start [get_property $path endpoint] $slack [get_property $path endpoint_clock_pin]]
        }
      }
    }
    if {$worst < 1e9} break
  }
  dict set path_cache $pin_name $result
  return $result
}

set out [open $out_file w]
puts $out [join {cell master chain_length end end_kind start start_kind scene slack_ps launch_ps capture_ps \
  launch_branch capture_branch} "\t"]
set count 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  lassign [chain_ends $inst] ends chain
  set end [lindex $ends 0]
  if {$end eq ""} {
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [llength $chain] - none - - - - - - - -] "\t"]
    continue
  }
  lassign [worst_hold_to $end] scene start end_pin slack capture_clock_pin
  if {$scene eq ""} {
    set end_obj [get_pins -quiet $end]
    if {$end_obj eq ""} {
      set end_obj [get_ports -quiet $end]
    }
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [llength $chain] $end [pin_kind $end_obj] \
      - untimed - - - - - -] "\t"]
    continue
  }
  set start_kind [pin_kind $start]
  set launch [latency_of [clock_pin_of $start] $scene]
  set capture [latency_of $capture_clock_pin $scene]
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] [llength $chain] [get_full_name $end_pin] \
    [pin_kind $end_pin] [get_full_name $start] $start_kind $scene [format %.1f $slack] $launch $capture [clock_branch $start] \
    [clock_branch $end_pin]] "\t"]
  incr count
}
close $out
puts "hold_classes: $count hold cells timed, written to $out_file"
