# Reports of a trial at another core period, sourced by flow/trial_paths.tcl on the tree stage and by the
# routing stage when it stops after global routing with TRIAL_REPORTS set.

# The reports of one estimate of the wires, in a folder of their own.
proc trial_reports {dir} {
  global block setup_bar
  set summary [open $dir/summary.txt w]
  set fields {input_pins slew capacitance fanout}
  set period [get_property [get_clocks clk] period]
  puts $summary "period $period"
  puts $summary "instances [llength [$block getInsts]]"

  # setup ends under the bar, one path to each, in the core clock's modes at SS
  foreach scene {func_ss bist_ss} {
    puts $summary "worst_setup $scene [worst_slack_of $scene max]"
    report_checks -scenes $scene -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $setup_bar -sort_by_slack -format full -fields $fields -digits 2 > $dir/${scene}_max.rpt
  }

  # hold at FF before repair, every mode
  foreach scene {func_ff bist_ff shift_ff} {
    puts $summary "worst_hold $scene [worst_slack_of $scene min]"
    report_checks -scenes $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack -format full -fields $fields -digits 2 > $dir/${scene}_min.rpt
  }

  # port paths: the worst setup path from each group of inputs and to each group of outputs, in func at SS
  set port_groups [list \
    ingest_in [get_ports {in_tdata[*] in_tvalid in_tlast in_tuser[*]}] \
    result_ready_in [get_ports out_tready] \
    result_out [get_ports {out_tdata[*] out_tvalid out_tlast out_tuser}] \
    ingest_ready_out [get_ports in_tready]]
  set ports_file $dir/ports_max.rpt
  set port_out [open $ports_file w]
  close $port_out
  foreach {name ports} $port_groups {
    set port_out [open $ports_file a]
    puts $port_out "group $name"
    close $port_out
    if {[string match *_in $name]} {
      set range [list -from $ports]
    } else {
      set range [list -to $ports]
    }
    report_checks -scenes func_ss -path_delay max {*}$range -group_path_count 1 -endpoint_path_count 1 \
      -format full -fields $fields -digits 2 >> $ports_file
  }

  # clock spread between the lanes' request registers and the banks' macro clock pins
  foreach scene {func_ss func_ff} {
    set corner [lindex [split $scene _] end]
    set arrivals {}
    foreach pin [get_pins -quiet {lane[*].u_lane.request_*/CLK}] {
      set value [rise_latency $pin $scene clk]
      if {$value eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals $value
      puts $summary [format "arrival %s request %s %.2f" $corner [get_full_name $pin] $value]
    }
    if {[llength $arrivals] == 0} {
      fail "no lane request registers"
    }
    set macros 0
    foreach pin [get_pins -quiet {bank[*].u_bank.u_sram.u_macro/clk}] {
      set value [rise_latency $pin $scene clk]
      if {$value eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      incr macros
      puts $summary [format "arrival %s bank %s %.2f" $corner [get_full_name $pin] $value]
    }
    if {$macros != 6} {
      fail "$macros bank macros, not 6"
    }
  }

  # leakage by threshold voltage in the first scene (func at SS), and the SLVT share of the instances
  set slvt 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  puts $summary "slvt_cells $slvt"
  set leakage [dict create R 0.0 L 0.0 SL 0.0]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    set power [sta::instance_power $inst [sta::cmd_scene]]
    dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex $power 2]}]
  }
  puts $summary "leakage_scene [sta::cmd_scene]"
  foreach vt {R L SL} {
    puts $summary [format "leakage_uw %s %.3f" $vt [expr {[dict get $leakage $vt] * 1e6}]]
  }
  close $summary
}

proc cell_sources {name} {
  set cell [get_cells $name]
  set input_pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set ports {}
  foreach start [get_fanin -to $input_pin -startpoints_only] {
    if {[get_property $start is_port]} {
      lappend ports [get_name $start]
    }
  }
  return [expr {[llength $ports] ? [join [lsort -unique $ports] ,] : "registers"}]
}
# The routing stage's delay cells on the ends of input ports, then hold repair to the ECO stage's margin on this
# session's copy, and the cells that it adds.
proc trial_hold_cells {dir} {
  global block eco_hold_margin
  set summary [open $dir/hold_repair.txt w]
  set before [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name 1
    if {[string match port_hold_* $name]} {
      puts $summary [format "port_hold_cell %s %s %s" $name [[$inst getMaster] getName] [cell_sources $name]]
    }
  }
  unset_dont_use [hold_delay_cells]
  repair_hold $eco_hold_margin
  set_dont_use [hold_delay_cells]
  foreach scene {func_ff bist_ff shift_ff} {
    puts $summary "repaired_hold $scene [worst_slack_of $scene min]"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} continue
    puts $summary [format "hold_cell %s %s %s" $name [[$inst getMaster] getName] [cell_sources $name]]
  }
  close $summary
}
