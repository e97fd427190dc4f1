set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
  fail "port scan_en has no net"
}

# swap each flop to its scan twin
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $name] && ![string match SDFH* $name]} {
      lappend others "[$inst getName] $name"
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL" || $twin eq ""} {
    fail "no scan twin for $name"
  }

  # the twin has two pins more, so the instance is made anew under its own name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

set scan_report [open $report_dir/scan_insert.txt w]
puts $scan_report "scan_flops $swapped"
puts $scan_report "other_registers [llength $others]"
foreach other $others {
  puts $scan_report "  $other"
}
close $scan_report
puts "scan insertion: $swapped flops swapped to scan twins, [llength $others] other registers"
if {[llength $others]} {
  fail "registers without a scan twin: [lrange $others 0 9]"
}
