proc corner_libraries {corner} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach name [list \
        AO_${vt}_${corner}_nldm_211120.lib.gz \
        INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz \
        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend files $lib_dir/asap7sc7p5t_$name
    }
  }
  return $files
}

# the macros have a typical view only, which serves both corners
proc scene_libraries {corner} {
  global lib_dir bank_macro buffer_macro
  return [concat [corner_libraries $corner] $lib_dir/$bank_macro.lib $lib_dir/$buffer_macro.lib]
}

# modes from the constraint files beside the main one, the main one first
proc mode_files {} {
  global sdc_file
  set files [list $sdc_file]
  foreach file [lsort [glob -nocomplain [file join [file dirname $sdc_file] *.sdc]]] {
    if {[file normalize $file] ne [file normalize $sdc_file]} {
      lappend files $file
    }
  }
  return $files
}

# The libraries of another corner are read after the slow ones, which keep the pins and functions.
proc read_corner_libraries {corner} {
  if {$corner eq "SS" || [info exists ::libraries_read($corner)]} return
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  set ::libraries_read($corner) 1
}

# Every mode is timed at the slow and the fast corner in one session, so that each repair sees all of them.
proc load_scenes {{corners {ss ff}}} {
  global report_dir
  foreach corner $corners {
    read_corner_libraries [string toupper $corner]
  }
  set ::scene_names {}
  foreach file [mode_files] {
    set mode [file rootname [file tail $file]]
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [scene_libraries [string toupper $corner]]
      lappend ::scene_names ${mode}_$corner
    }
  }
  foreach file [mode_files] {
    set mode [file rootname [file tail $file]]
    set log_file $report_dir/read_sdc_$mode.log
    log_begin $log_file
    read_sdc -mode $mode $file
    log_end
    set log [open $log_file]
    set unmatched [lsearch -all -inline -regexp [split [read $log] "\n"] {not found|does nothing|matches nothing}]
    close $log
    if {[llength $unmatched]} {
      fail "constraints of mode $mode that match nothing:\n[join $unmatched \n]"
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [file rootname [file tail [lindex [mode_files] 0]]]
}

# slack by scene, one line each
proc report_scenes {label file} {
  set out [open $file a]
  foreach scene $::scene_names {
    set setup [worst_slack_of $scene max]
    set hold [worst_slack_of $scene min]
    set tns [total_negative_of $scene]
    set line [format "%-12s %-10s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $label $scene $setup $tns $hold]
    puts $out $line
    puts $line
  }
  close $out
}

proc worst_slack_of {scene side} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -format slack_only -digits 3]
  set worst 1e9
  foreach {- value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)} $text] {
    set worst [expr {min($worst, $value)}]
  }
  return $worst
}

proc total_negative_of {scene} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay max -format end \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -digits 3]
  set total 0.0
  foreach line [split $text "\n"] {
    if {[regexp {(-[0-9]+\.[0-9]+) \(VIOLATED\)} $line -> value]} {
      set total [expr {$total + $value}]
    }
  }
  return $total
}

# latency of the rising edge at a clock pin, midway between early and late
proc rise_latency {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Registers at ports and the macros' clock pins against the mean arrival of their clock's registers, in every
# scene. Sign-off holds port registers to 5% of the period or 30 ps from the mean, whichever is more; the
# return value is the worst excess over that bar.
proc check_clock_balance {file} {
  set macro_pins {}
  set sinks [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      lappend macro_pins $pin
    } elseif {![get_property $cell is_clock_gate]} {
      dict set sinks [get_full_name $cell] $pin
    }
  }

  # ports that case analysis holds in every mode start no path
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set port_registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $sinks $name]} {
      dict set port_registers $name [dict get $sinks $name]
    }
  }

  set out [open $file w]
  set worst -1e9
  foreach scene $::scene_names {
    foreach clock [get_clocks *] {
      set clock_name [get_name $clock]
      set latencies [dict create]
      dict for {name pin} $sinks {
        set value [rise_latency $pin $scene $clock_name]
        if {$value ne ""} {
          dict set latencies $name $value
        }
      }
      if {![dict size $latencies]} continue
      set values [dict values $latencies]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set off 0.0
      set off_name ""
      dict for {name pin} $port_registers {
        if {[dict exists $latencies $name] && abs([dict get $latencies $name] - $mean) > $off} {
          set off [expr {abs([dict get $latencies $name] - $mean)}]
          set off_name $name
        }
      }
      set bar [expr {max(0.05 * [get_property $clock period], 30.0)}]
      set worst [expr {max($worst, $off - $bar)}]
      puts $out [format "%-10s %-9s registers %6d mean %7.1f min %7.1f max %7.1f ps; port registers %4d, farthest %.1f of %.1f ps (%s)" \
        $scene $clock_name [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [dict size $port_registers] $off $bar $off_name]
      foreach pin $macro_pins {
        set value [rise_latency $pin $scene $clock_name]
        if {$value ne ""} {
          puts $out [format "%-10s %-9s macro %-50s %7.1f ps, %+6.1f from the mean" $scene $clock_name \
            [get_full_name [get_property $pin instance]] $value [expr {$value - $mean}]]
        }
      }
    }
  }
  close $out
  set out [open $file]
  puts [string trim [read $out]]
  close $out
  return $worst
}

# ports that case analysis holds in every mode, each with its value in every mode
proc constant_ports {} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    set values {}
    foreach file [mode_files] {
      set mode [file rootname [file tail $file]]
      set_mode $mode
      with_output_to_variable text [list report_constant $port]
      if {![regexp {case=([01])} $text -> value]} {
        set values {}
        break
      }
      lappend values $mode $value
    }
    if {[llength $values]} {
      lappend ports [list $port $values]
    }
  }
  set_mode [file rootname [file tail [lindex [mode_files] 0]]]
  return $ports
}

# The timer gives no slew to nets that case analysis holds, while sign-off checks their limits too. The script
# runs with that case analysis lifted in every mode.
proc with_constants_free {script} {
  set ports [constant_ports]
  foreach entry $ports {
    lassign $entry port values
    foreach {mode value} $values {
      set_mode $mode
      unset_case_analysis $port
    }
  }
  set_mode [file rootname [file tail [lindex [mode_files] 0]]]
  uplevel 1 $script
  foreach entry $ports {
    lassign $entry port values
    foreach {mode value} $values {
      set_mode $mode
      set_case_analysis $value $port
    }
  }
  set_mode [file rootname [file tail [lindex [mode_files] 0]]]
  return [lmap entry $ports {lindex $entry 0}]
}

proc buffer_tree {net} {
  set cells {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend cells $cell
      lappend cells {*}[buffer_tree [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
  return $cells
}

# the kit's delay cells that hold repair may use, in every threshold voltage
proc hold_delay_cells {} {
  global hold_cells
  set cells {}
  foreach name $hold_cells {
    lappend cells {*}[get_lib_cells */${name}_ASAP7_75t_*]
  }
  return $cells
}

# hold repair to a margin, padded no further than it where hold_repair_exact is set
proc repair_hold {margin} {
  global hold_repair_exact
  set args {}
  if {$hold_repair_exact} {
    if {[info procs hold_repair_args] eq ""} {
      fail "hold_repair_exact needs the repair's options for it, and no hook file provides hold_repair_args"
    }
    set args [hold_repair_args]
  }
  repair_timing -hold -hold_margin $margin {*}$args
}

# leakage of the standard cells by threshold voltage, in the first scene, for the record
proc report_power_leakage {label} {
  set leakage [dict create R 0.0 L 0.0 SL 0.0]
  set count [dict create R 0 L 0 SL 0]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    set power [sta::instance_power $inst [sta::cmd_scene]]
    dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex $power 2]}]
    dict incr count $vt
  }
  puts [format "leakage %s: RVT %d cells %.2f uW, LVT %d cells %.2f uW, SLVT %d cells %.2f uW" $label \
    [dict get $count R] [expr {[dict get $leakage R] * 1e6}] [dict get $count L] [expr {[dict get $leakage L] * 1e6}] \
    [dict get $count SL] [expr {[dict get $leakage SL] * 1e6}]]
}

# worst setup and hold slack over the scenes of a corner
proc worst_of_corner {corner side} {
  set worst 1e9
  foreach scene $::scene_names {
    if {[string match *_$corner $scene]} {
      set worst [expr {min($worst, [worst_slack_of $scene $side])}]
    }
  }
  return $worst
}

# Threshold voltage swap on a routed layout: logic cells in SLVT or LVT whose output has more setup slack than
# vt_swap_least_slack take the RVT cell of the same name, a batch at a time, most slack first; a batch that
# takes setup at SS under the setup margin or hold at FF under the hold margin is taken back and ends the swap.
# Clock tree cells, clock gates, dont-touch cells and the kit's delay cells stay.
proc swap_threshold_voltage {setup_margin hold_margin} {
  global vt_swap_least_slack vt_swap_batch
  report_power_leakage before
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL|HB|ICG)} $base]} continue
    set name [get_full_name $inst]
    if {[string match clkbuf_* $name] || [string match macro_clock_buffer_* $name] || [get_property $inst is_clock_gate]
        || [get_property $inst is_sequential]} continue
    set odb_inst [[ord::get_db_block] findInst $name]
    if {$odb_inst ne "NULL" && [$odb_inst isDoNotTouch]} continue
    set target [get_lib_cells -quiet */${base}_ASAP7_75t_R]
    if {$target eq ""} continue
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
    # outputs without a finite slack are on clock paths or untimed; they stay
    if {$worst >= 1e9 || $worst < $vt_swap_least_slack} continue
    lappend candidates [list $worst $name $master ${base}_ASAP7_75t_R]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "vt swap: [llength $candidates] cells with setup slack of $vt_swap_least_slack ps or more"
  # batches, most slack first; a batch that breaks a margin is taken back and tried again in halves, down to
  # a tenth of a batch, below which it is left out
  set queue {}
  for {set first 0} {$first < [llength $candidates]} {incr first $vt_swap_batch} {
    lappend queue [lrange $candidates $first [expr {$first + $vt_swap_batch - 1}]]
  }
  set swapped 0
  set refused 0
  while {[llength $queue]} {
    set queue [lassign $queue batch]
    foreach entry $batch {
      lassign $entry - name - target
      replace_cell [get_cells $name] $target
    }
    set setup [worst_of_corner ss max]
    set hold [worst_of_corner ff min]
    if {$setup >= $setup_margin && $hold >= $hold_margin} {
      incr swapped [llength $batch]
      continue
    }
    foreach entry $batch {
      lassign $entry - name master -
      replace_cell [get_cells $name] $master
    }
    set size [llength $batch]
    if {$size > $vt_swap_batch / 10} {
      set half [expr {$size / 2}]
      set queue [concat [list [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]] $queue]
    } else {
      incr refused $size
    }
  }
  puts "vt swap: $refused cells left as they were, since their swap broke a margin"
  puts [format "vt swap: %d cells to RVT; setup at SS %.1f ps, hold at FF %.1f ps" $swapped \
    [worst_of_corner ss max] [worst_of_corner ff min]]
  report_power_leakage after
}

# Threshold voltage swap for speed: logic cells and flip-flops in RVT or LVT whose output has less setup slack
# than the bar take the SLVT cell of the same name, least slack first, while SLVT cells stay within the share of
# the instances that the cap gives. Slack is taken again after each round, since a swap speeds its neighbours'
# paths too. Clock tree cells, clock gates, dont-touch cells, tie cells and the kit's delay cells stay.
proc swap_to_slvt {share bar {rounds 4}} {
  set block [ord::get_db_block]
  report_power_leakage "before the SLVT swap"
  set total [llength [$block getInsts]]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set slvt 0
    set candidates {}
    foreach inst [get_cells *] {
      set master [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} continue
      if {$vt eq "SL"} {
        incr slvt
        continue
      }
      if {[regexp {^(FILLER|DECAP|TAPCELL|TIE|HB|ICG)} $base]} continue
      set name [get_full_name $inst]
      if {[string match clkbuf_* $name] || [string match macro_clock_buffer_* $name]
          || [get_property $inst is_clock_gate]} continue
      set odb_inst [$block findInst $name]
      if {$odb_inst ne "NULL" && [$odb_inst isDoNotTouch]} continue
      set target [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {$target eq ""} continue
      set worst 1e9
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} {
          set worst [expr {min($worst, $slack)}]
        }
      }
      if {$worst >= $bar} continue
      lappend candidates [list $worst $name ${base}_ASAP7_75t_SL]
    }
    set room [expr {int(floor($share * $total)) - $slvt}]
    set candidates [lsort -real -increasing -index 0 $candidates]
    puts [format "slvt swap round %d: %d of %d instances in SLVT, room for %d; %d cells under %.1f ps" $round $slvt \
      $total $room [llength $candidates] $bar]
    if {$room <= 0 || ![llength $candidates]} break
    foreach entry [lrange $candidates 0 [expr {$room - 1}]] {
      lassign $entry - name target
      replace_cell [get_cells $name] $target
      incr swapped
    }
  }
  set slvt 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  puts [format "slvt swap: %d cells swapped; SLVT %d of %d instances (%.2f%%)" $swapped $slvt $total \
    [expr {100.0 * $slvt / $total}]]
  report_power_leakage "after the SLVT swap"
}
