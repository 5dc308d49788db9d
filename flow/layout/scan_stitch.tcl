# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
read_libraries slow
open_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

# Follow a clock pin back through buffers and gates to the root of its tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set passes 0
    foreach pattern $::clock_path_cells {
      if {[string match $pattern $master_name]} {
        set passes 1
      }
    }
    if {!$passes} {
      return "cell [$inst getName]"
    }
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set net [$term getNet]
      }
    }
  }
  return "none"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Drop a tie or buffer whose output no longer reaches anything
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        return
      }
      set driver $term
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set upstream NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set upstream [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc connect_scan_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dead_driver $old
  }
  $iterm connect $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Collect the scan registers with their places and clock roots
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [clock_root [$inst findITerm CLK]]
  dict set registers [$inst getName] [list $x $y $root]
}
set roots {}
dict for {name info} $registers {
  dict incr roots [lindex $info 2]
}
puts "scan: [dict size $registers] registers on [dict size $roots] clock roots"
dict for {root count} $roots {
  puts "  $count on $root"
}

# Pair each synchronizer's first stage with the register that it feeds
set second_stage {}
dict for {name info} $registers {
  if {![string match $sync_first_stage_pattern $name]} {
    continue
  }
  set q_net [[$block findInst $name] findITerm Q]
  set q_net [$q_net getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  foreach term [$q_net getITerms] {
    set follower [$term getInst]
    if {[[$term getMTerm] getName] eq "D" && [dict exists $registers [$follower getName]]} {
      dict set second_stage $name [$follower getName]
    }
  }
}
puts "scan: [dict size $second_stage] synchronizer first stages kept ahead of their second"
set pool {}
set followers [dict values $second_stage]
dict for {name info} $registers {
  if {$name ni $followers} {
    lappend pool [list $name {*}$info]
  }
}

# Order the chains by place
set chain_order {}
set pieces {}
set count [llength $pool]
if {$scan_block_master eq ""} {
  # Cut bands from south to north, each running out east along its lower half and back west along its upper half
  set by_pin {}
  for {set k 0} {$k < $scan_chain_count} {incr k} {
    set box [[$block findBTerm "$scan_in_port\[$k\]"] getBBox]
    lappend by_pin [list $k [$box yMin]]
  }
  foreach entry [lsort -integer -index 1 $by_pin] {
    lappend chain_order [lindex $entry 0]
  }
  set pool [lsort -integer -index 2 $pool]
  for {set j 0} {$j < $scan_chain_count} {incr j} {
    set band [lrange $pool [expr {$j * $count / $scan_chain_count}] [expr {($j + 1) * $count / $scan_chain_count - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend pieces [concat $outward $back]
  }
} else {
  # Take clock root by clock root, the west band before the east, each from south to north, and cut equal pieces.
  # Keeping each band's registers together lets a chain cross between the bands once, not at every row.
  for {set k 0} {$k < $scan_chain_count} {incr k} {
    lappend chain_order $k
  }
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set sided {}
  foreach entry $pool {
    lappend sided [list {*}$entry [expr {[lindex $entry 1] > $middle}]]
  }
  set pool [lsort -integer -index 2 $sided]
  set pool [lsort -integer -index 4 $pool]
  set pool [lsort -index 3 $pool]
  for {set j 0} {$j < $scan_chain_count} {incr j} {
    lappend pieces [lrange $pool [expr {$j * $count / $scan_chain_count}] [expr {($j + 1) * $count / $scan_chain_count - 1}]]
  }
}

set scan_blocks {}
if {$scan_block_master ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_block_master} {
      lappend scan_blocks [$inst getName]
    }
  }
  set scan_blocks [lsort -dictionary $scan_blocks]
}

# Stitch each chain: port, registers, blocks, port
set lockups 0
set report [open [file join $report_dir scan_chains.rpt] w]
foreach k $chain_order piece $pieces {
  set elements {}
  foreach entry $piece {
    set name [lindex $entry 0]
    lappend elements [list register $name [lindex $entry 3]]
    if {[dict exists $second_stage $name]} {
      set follower [dict get $second_stage $name]
      lappend elements [list register $follower [lindex [dict get $registers $follower] 2]]
    }
  }
  foreach name $scan_blocks {
    lappend elements [list block $name "block $name"]
  }
  set length [expr {[llength $elements] - [llength $scan_blocks]}]
  puts $report "chain $k: $length registers, [llength $scan_blocks] blocks"
  puts "scan: chain $k with $length registers and [llength $scan_blocks] blocks"

  set net [port_net "$scan_in_port\[$k\]"]
  set previous ""
  set index 0
  foreach element $elements {
    lassign $element kind name root
    set inst [$block findInst $name]

    # Hold the data for half a cycle where the chain enters another clock tree
    if {$previous ne "" && ($root ne [lindex $previous 2] || $kind eq "block" || [lindex $previous 0] eq "block")} {
      set launch [$block findInst [lindex $previous 1]]
      if {[lindex $previous 0] eq "block"} {
        set launch_clock [[$launch findITerm $scan_block_clock_pin] getNet]
        set launch_pin [$launch findITerm "$scan_out_port\[$k\]"]
      } else {
        set launch_clock [[$launch findITerm CLK] getNet]
        set launch_pin [$launch findITerm Q]
      }
      set pin_box [$launch_pin getBBox]
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_${k}_$lockups"]
      set tie [odb::dbInst_create $block [$db findMaster $tie_high_cell] "scan_lockup_tie_${k}_$lockups"]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_${k}_$lockups"]
      [$tie findITerm $tie_high_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect $launch_clock
      set net [output_net [$latch findITerm Q] "scan_lockup_net_${k}_$lockups"]
      foreach cell [list $latch $tie] {
        $cell setLocation [$pin_box xMin] [$pin_box yMin]
        $cell setPlacementStatus PLACED
      }
      puts $report "  lockup [$latch getName] on [$launch_clock getName]"
      incr lockups
    }

    if {$kind eq "block"} {
      connect_scan_input [$inst findITerm "$scan_in_port\[$k\]"] $net
      set net [output_net [$inst findITerm "$scan_out_port\[$k\]"] "${name}_scan_out_$k"]
    } else {
      connect_scan_input [$inst findITerm SCD] $net
      set net [output_net [$inst findITerm Q] "scan_${k}_$index"]
    }
    incr index
    puts $report "  $kind $name"
    set previous $element
  }

  # Join the last element to the output port in place of its tie
  set out_port [$block findBTerm "$scan_out_port\[$k\]"]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    set old_name [$old getName]
    $out_port disconnect
    remove_dead_driver $old
    # Rename a tie net that keeps other loads, so that no net but the port's own carries the port's name.
    set kept [$block findNet $old_name]
    if {$kept ne "NULL"} {
      $kept rename "${scan_out_port}_tie_$k"
    }
  }
  $out_port connect $net
}
close $report
puts "scan: $lockups lockup latches"

# Legalize the lockups beside their launch pins and hold them there.
# The clock net on each latch would otherwise pull it into the middle of the die in the next global placement.
connect_supplies
if {$lockups > 0} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

save_stage 5_scan_stitch
