set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# a register whose data comes from the other clock or a reset port, such as a synchronizer's first stage
proc is_crossing {inst domain} {
  global flop_domain
  set visited [dict create]
  set queue [list [[$inst findITerm D] getNet]]
  while {[llength $queue] && [dict size $visited] < 5000} {
    set queue [lassign $queue net]
    if {$net eq "" || $net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    set driver [driver_of $net]
    if {$driver eq ""} continue
    if {[string match *dbBTerm* $driver]} {
      if {[$driver getName] in {rst_n ring_rst_n}} {
        return 1
      }
      continue
    }
    set source [$driver getInst]
    if {[dict exists $flop_domain $source]} {
      if {[dict get $flop_domain $source] ne $domain} {
        return 1
      }
      continue
    }
    if {[[$source getMaster] isBlock]} continue
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return 0
}

# scan registers by domain
set flop_domain [dict create]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    clk {lappend core_flops $inst}
    ring_clk {lappend ring_flops $inst}
    default {fail "scan register [$inst getName] is clocked from '$port', neither clk nor ring_clk"}
  }
  dict set flop_domain $inst $port
}

# serpentine order over bands of the die, so that neighbours in a chain stand close together
set band [expr {10.0 * [$block getDbUnitsPerMicron]}]
proc serpentine {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Registers behind one clock gate stay together in a chain, so a chain crosses between a gated branch and the
# rest of the tree only at the group's ends. Shift links across branches need hold cells, since the gated
# branches arrive earlier at the fast corner. Groups take their place in the serpentine by their centre, and
# inside a group each register is followed by its nearest one: a serpentine inside each group doubled the
# chains' wire, since a group's registers spread as far as their logic.
proc clock_group {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [string match *dbITerm* $driver]} {
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
  }
  return ""
}

proc nearest_first {insts x y} {
  set left {}
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    lappend left [list $inst $inst_x $inst_y]
  }
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}

proc grouped_serpentine {insts} {
  global band
  set groups [dict create]
  set keyed {}
  foreach inst $insts {
    set group [clock_group $inst]
    if {$group eq ""} {
      lassign [$inst getLocation] x y
      set row [expr {int($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [list $inst]]
    } else {
      dict lappend groups $group $inst
    }
  }
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set row [expr {int($sum_y / [llength $members] / $band)}]
    set x [expr {round($sum_x / [llength $members])}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set ordered {}
  set x 0
  set y 0
  foreach entry [lsort -integer -index 0 $keyed] {
    set members [lindex $entry 2]
    if {[llength $members] > 1} {
      set members [nearest_first $members $x $y]
    }
    lappend ordered {*}$members
    lassign [[lindex $members end] getLocation] x y
  }
  return $ordered
}

# a chain never ends on a crossing register, whose output would then reach a port
proc settle_tail {chain domain} {
  for {set back 1} {$back <= [llength $chain]} {incr back} {
    set index [expr {[llength $chain] - $back}]
    if {![is_crossing [lindex $chain $index] $domain]} {
      set tail [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $tail]]
    }
  }
  fail "chain on $domain has no register that may end it"
}

set core_chains [expr {$scan_chain_count - 1}]
set ordered [grouped_serpentine $core_flops]
set chains {}
set total [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [settle_tail [lrange $ordered $first $last] clk]
}
if {![llength $ring_flops]} {
  fail "no scan register on ring_clk for chain $ring_chain"
}
lappend chains [settle_tail [grouped_serpentine $ring_flops] ring_clk]

# stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain clock length scan_in scan_out, then one register a line from scan_in to scan_out"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set domain [dict get $flop_domain [lindex $members 0]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "no scan_in or scan_out port for chain $chain"
  }

  set previous [$scan_in getNet]
  foreach inst $members {
    set shift_in [$inst findITerm SI]
    if {[$shift_in getNet] ne "NULL" && [$shift_in getNet] ne ""} {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL" || $previous eq ""} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$block makeNewNetName]"]
      $output connect $previous
    }
  }

  # the output port was tied low in the netlist: its tie goes, and a buffer drives it from the chain's end
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne ""} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $chain_file [format "chain %d %s %d %s %s" $chain $domain [llength $members] \
    [$scan_in getName] [$scan_out getName]]
  foreach inst $members {
    puts $chain_file "  [$inst getName]"
  }
  puts [format "scan chain %d on %s: %d registers" $chain $domain [llength $members]]
}
close $chain_file

# scan enable tree
# The enable is held by case analysis in the functional constraints, so the repair leaves its net alone; it gets
# a tree of buffers by location here, a level at a time, until the port drives no more than the leaf fanout.
set enable_buffer [$db findMaster BUFx4_ASAP7_75t_R]
for {set level 0} {$level < 8} {incr level} {
  set net [[$block findBTerm scan_en] getNet]
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set loads [$iterm getInst] $iterm
    }
  }
  if {[dict size $loads] <= $scan_leaf_fanout} break
  set ordered [serpentine [dict keys $loads]]
  set groups [expr {([llength $ordered] + $scan_leaf_fanout - 1) / $scan_leaf_fanout}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * [llength $ordered] / $groups}] \
      [expr {($group + 1) * [llength $ordered] / $groups - 1}]]
    set buffer [odb::dbInst_create $block $enable_buffer "scan_en_buffer_${level}_$group"]
    set branch [odb::dbNet_create $block "scan_en_branch_${level}_$group"]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      set iterm [dict get $loads $inst]
      $iterm disconnect
      $iterm connect $branch
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
    $buffer setPlacementStatus PLACED
  }
  puts "scan enable tree: level $level has $groups buffers"
}
