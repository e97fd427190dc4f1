set flow_dir [file dirname [file normalize [info script]]]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

source [env_or SETTINGS $flow_dir/settings.tcl]

set build_dir [env_or BUILD_DIR build/pnr]
set thread_count [env_or THREADS 4]
set netlist [env_or NETLIST build/synth/retimer.v]
set sdc_file [env_or SDC constraints/func.sdc]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

set_thread_count $thread_count

# the router's own steps, by neutral names, where the tool set provides them
if {[env_or PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}

# libraries
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$bank_macro.lef
read_lef $lef_dir/$buffer_macro.lef

foreach vt {RVT LVT SLVT} {
  foreach lib [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/$lib
  }
}
read_liberty $lib_dir/$bank_macro.lib
read_liberty $lib_dir/$buffer_macro.lib

proc read_design {stage} {
  global build_dir netlist sdc_file platform_dir
  if {$stage eq ""} {
    read_verilog $netlist
    link_design retimer
  } else {
    read_db $build_dir/$stage.odb
  }
  # a constraint that names nothing stops the stage
  global report_dir
  log_begin $report_dir/read_sdc.log
  read_sdc $sdc_file
  log_end
  set log [open $report_dir/read_sdc.log]
  set unmatched [lsearch -all -inline -regexp [split [read $log] "\n"] {not found|does nothing|matches nothing}]
  close $log
  if {[llength $unmatched]} {
    fail "constraints that match nothing:\n[join $unmatched \n]"
  }
  source $platform_dir/setRC.tcl
  # the platform leaves M8 and M9 without resistance, which the grid analysis needs
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# pin order for integration: each signal pin with its edge, layer and centre, along each edge from its start
proc write_pin_order {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set corner_x [expr {[$die xMax] / 2}]
  set out [open $file w]
  puts $out "# port edge layer x_um y_um, along each edge from its start"
  set listed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} continue
    set box [lindex [$bpin getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] == [$die xMin]} {
      lappend listed [list west $y [$bterm getName] [[$box getTechLayer] getName] $x $y]
    } elseif {[$box yMin] == [$die yMin]} {
      lappend listed [list south $x [$bterm getName] [[$box getTechLayer] getName] $x $y]
    } elseif {[$box xMax] == $corner_x} {
      lappend listed [list notch_west $y [$bterm getName] [[$box getTechLayer] getName] $x $y]
    } else {
      lappend listed [list notch_south $x [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
  foreach entry [lsort -index 0 [lsort -real -index 1 $listed]] {
    lassign $entry edge key name layer x y
    puts $out [format "%-18s %-12s %s %9.3f %9.3f" $name $edge $layer $x $y]
  }
  close $out
}
