# Clock tree

source [file join [file dirname [info script]] setup.tcl]
read_corner_libraries
open_stage 6_place

set db [ord::get_db]
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock before the tree is built. The tree builder would hang them on a macro tree
# of their own, apart from the read registers that they must lead.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
    foreach pin $sram_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}
puts "cts: [llength $srams] SRAMs taken off the clock"

# Split a list of {pin x y} into compact clusters of at most size pins, and of at most span database units from
# edge to edge where a span is given, by halving along the longer side
proc sink_clusters {sinks size {span 0}} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($span == 0 || $count == 1 || $width + $height <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set clusters [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {int(round(double($count) * ($clusters / 2) / $clusters))}]
  return [concat [sink_clusters [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [sink_clusters [lrange $sorted $first end] $size $span]]
}

# Give each clock gate one level of leaf buffers of its own, and stand the gate amid its registers. A gate drives a
# few close registers itself: the gate cell comes in one size only, and eight spread registers on it reached 186 ps of
# slew at the typical corner against the limit of 150.
# Left to the tree builder, a branch behind a gate came out three or four buffers deep, 0.6 to 0.9 ns at the slow
# corner, and that much less time for the gate's enable. The trees are then built on the clock roots alone, which
# keeps these branches as they are, and the builder balances them by their own delay.
set clock_roots {}
if {$gate_leaf_buffer ne ""} {

  # Copy a gate whose registers need more leaves than one gate should drive: the gate cell comes in one size only,
  # and its lead over its registers grows with its load. A copy takes neighbouring leaves, gate_leaves at most.
  # Bring back a register that placement left far from the other registers of its gate. One elastic buffer register
  # of lane 3 stood 1,400 um from its gate, pulled by its scan neighbours; its leaf ran that far, and the tree builder
  # delayed the rest of lane 3's tree to balance it (insertion 2.78 ns at slow against 2.7).
  set strays 0
  set stray_limit [expr {round(2 * $gate_leaf_span * [$block getDbUnitsPerMicron])}]
  foreach gate [$block getInsts] {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set registers {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend registers [$iterm getInst]
      }
    }
    if {[llength $registers] < 3} {
      continue
    }
    set xs [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 1}]]
    set middle [expr {[llength $registers] / 2}]
    set median_x [lindex $xs $middle]
    set median_y [lindex $ys $middle]
    foreach inst $registers {
      lassign [$inst getLocation] x y
      if {abs($x - $median_x) + abs($y - $median_y) > $stray_limit && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $median_x $median_y
        incr strays
      }
    }
  }
  if {$strays > 0} {
    detailed_placement
  }
  puts "cts: $strays registers brought back beside their gates' other registers"

  set copies 0
  set span [expr {round($gate_leaf_span * [$block getDbUnitsPerMicron])}]
  foreach gate [$block getInsts] {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set location [[$iterm getInst] getLocation]
        lappend sinks [list $iterm [lindex $location 0] [lindex $location 1]]
      }
    }
    set leaves [sink_clusters $sinks $cts_cluster_size $span]
    if {[llength $leaves] <= $gate_leaves} {
      continue
    }
    set clusters {}
    for {set first 0} {$first < [llength $leaves]} {incr first $gate_leaves} {
      lappend clusters [concat {*}[lrange $leaves $first [expr {$first + $gate_leaves - 1}]]]
    }
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set name [$gate getName]_copy$index
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "GCLK" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block ${name}_clock]
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      $copy setLocation {*}[$gate getLocation]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  connect_supplies
  puts "cts: $copies copies of clock gates that needed more than $gate_leaves leaves"

  set leaf_buffers 0
  set gates 0
  set unspanned 0
  foreach gate [$block getInsts] {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -of_objects [get_nets [[$output getNet] getName]] -filter "direction == input"] {
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      lappend sinks [list $pin [lindex $location 0] [lindex $location 1]]
      set sum_x [expr {$sum_x + [lindex $location 0]}]
      set sum_y [expr {$sum_y + [lindex $location 1]}]
    }
    $gate setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    incr gates
    # A gate drives a few close registers itself
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set sink_span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {[llength $sinks] <= $gate_direct_sinks && $sink_span <= $gate_direct_span} {
      continue
    }
    # The copies took at most gate_leaves leaves each, and the same split of their registers gives those leaves again
    # in nearly every case. Where it gives more than the fanout limit, the split without the span keeps the gate
    # within it.
    set clusters [sink_clusters $sinks $cts_cluster_size $span]
    if {[llength $clusters] > $cts_cluster_size} {
      set clusters [sink_clusters $sinks $cts_cluster_size]
      incr unspanned
    }
    foreach cluster $clusters {
      set name [string map {/ _ . _ [ _ ] _ \\ {}} [$gate getName]]_leaf
      insert_buffer -buffer_cell $gate_leaf_buffer -load_pins [lmap sink $cluster {lindex $sink 0}] \
        -buffer_name $name -net_name $name
      incr leaf_buffers
    }
  }
  detailed_placement
  puts "cts: $gates clock gates stood amid their registers, $leaf_buffers leaf buffers behind them, $unspanned split\
    without the span"

  # Find each clock's root, the net behind its clock mux where there is one
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1} {
        set first [[lindex $loads 0] getInst]
        if {[string match $clock_mux_cell [[$first getMaster] getName]]} {
          set net [[$first findITerm $clock_mux_output] getNet]
          if {[info exists clock_mux_move_pattern] && [string match $clock_mux_move_pattern [$first getName]]} {
            lappend moved_muxes [list $first $net]
          }
        }
      }
      lappend clock_roots [$net getName]
    }
  }

  # Stand a lane's clock mux amid the lane's clock sinks, so that the tree starts there and the port's buffer drives
  # the wire from the pin. Left beside its pin, lane 3's mux stood 550 um from its registers, the tree builder ran a
  # trunk of nine single buffers up to them, and the lane's insertion came to 2.89 ns at slow against 2.7.
  set muxes_moved 0
  if {[info exists moved_muxes]} {
    foreach entry $moved_muxes {
      lassign $entry mux net
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set location [[$iterm getInst] getLocation]
          set sum_x [expr {$sum_x + [lindex $location 0]}]
          set sum_y [expr {$sum_y + [lindex $location 1]}]
          incr count
        }
      }
      if {$count > 0} {
        $mux setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        $mux setPlacementStatus PLACED
        incr muxes_moved
      }
    }
    detailed_placement
  }
  puts "cts: $muxes_moved clock muxes stood amid their sinks"
  puts "cts: trees built on [llength $clock_roots] clock roots: $clock_roots"
}

# Build the trees. Copies of a clock mux would each load the clock port, past the fanout limit of 8.
if {[llength $clock_roots] > 0} {
  clock_tree_synthesis -clk_nets $clock_roots -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -no_gate_clones
} else {
  clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_gate_clones
}

# Put a buffer behind each clock port that drives a gate directly, as every switching port needs one
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_port_buffer \
        -buffer_name [$bterm getName]_port -net_name [$bterm getName]_port
      puts "cts: buffer behind port [$bterm getName]"
    }
  }
}

# Time the built trees with the port budgets that follow them
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Follow a clock pin up its tree, net by net, with the slow arrival at each net's driver
proc clock_branch {pin_name} {
  set branch {}
  set iterm [[ord::get_db_block] findITerm $pin_name]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set gated [expr {[[$driver getInst] findITerm GCLK] ne "NULL"}]
    lappend branch [list $net [get_property [get_pins $driver_name] arrival_max_rise] $gated]
    set net NULL
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set net [$term getNet]
      }
    }
  }
  return $branch
}

proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Tap each SRAM's clock from the branch of its read registers, ahead of them by the planned lead. The read path
# (clock to A_DOUT, wire and setup at RD) does not fit a period without that lead. The tap lies above every clock
# gate of the branch, because the SRAM clocks run free: a tap behind the read gate would stop port B too.
set lead_report [open [file join $report_dir cts_sram_lead.rpt] w]
foreach sram $srams {
  set sram_name [$sram getName]
  set read_clocks {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend read_clocks "[[$load getInst] getName]/CLK"
      }
    }
  }
  if {[llength $read_clocks] == 0} {
    error "no read register behind $sram_name"
  }
  set read_arrival 0.0
  foreach pin $read_clocks {
    set read_arrival [expr {$read_arrival + [clock_arrival $pin]}]
  }
  set read_arrival [expr {$read_arrival / [llength $read_clocks]}]

  # Climb from one read register past its last clock gate, until the branch is early enough
  set branch [clock_branch [lindex $read_clocks 0]]
  set free_from 0
  for {set index 0} {$index < [llength $branch]} {incr index} {
    if {[lindex $branch $index 2]} {
      set free_from [expr {$index + 1}]
    }
  }
  set tap ""
  foreach level [lrange $branch $free_from end] {
    lassign $level net arrival
    if {$read_arrival - $arrival >= [lindex $sram_clock_lead 0]} {
      set tap $net
      break
    }
  }
  if {$tap eq ""} {
    error "no branch of $sram_name reaches [lindex $sram_clock_lead 0] ns ahead of its read registers"
  }
  foreach pin $sram_clock_pins {
    [$sram findITerm $pin] connect $tap
  }
  estimate_parasitics -placement
  set lead [expr {$read_arrival - [clock_arrival "$sram_name/[lindex $sram_clock_pins 0]"]}]

  # Delay the tap where the branch leads by more than planned, and take back a cell that overshoots
  set delays 0
  while {$lead > [lindex $sram_clock_lead 1] && $delays < $sram_clock_delay_limit} {
    set pins {}
    foreach pin $sram_clock_pins {
      lappend pins [get_pins "$sram_name/$pin"]
    }
    insert_buffer -buffer_cell $sram_clock_delay_cell -load_pins $pins -buffer_name sram_clock_delay -net_name sram_clock_delay
    estimate_parasitics -placement
    set shorter_lead [expr {$read_arrival - [clock_arrival "$sram_name/[lindex $sram_clock_pins 0]"]}]
    if {$shorter_lead < [lindex $sram_clock_lead 0]} {
      set delay_net [[$sram findITerm [lindex $sram_clock_pins 0]] getNet]
      foreach term [$delay_net getITerms] {
        if {[$term isOutputSignal]} {
          set delay [$term getInst]
        }
      }
      set input_net [[$delay findITerm A] getNet]
      foreach pin $sram_clock_pins {
        [$sram findITerm $pin] disconnect
        [$sram findITerm $pin] connect $input_net
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      break
    }
    set lead $shorter_lead
    incr delays
  }
  set line [format "%s: tap %s, %d delay cells, clock %.3f ns, read registers %.3f ns, lead %.3f ns" \
    $sram_name [$tap getName] $delays [clock_arrival "$sram_name/[lindex $sram_clock_pins 0]"] $read_arrival $lead]
  puts "cts: $line"
  puts $lead_report $line
}
close $lead_report

# Repair setup, then hold at both corners with a margin for the SRAM inputs
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
check_placement -verbose -report_file_name [file join $report_dir cts_legality.rpt]

# Report the trees and timing at each corner
estimate_parasitics -placement
tee -file [file join $report_dir cts_area.rpt] {report_design_area}
set clock_report [file join $report_dir cts_clocks.rpt]
report_clock_latency -corner slow > $clock_report
report_clock_latency -corner fast >> $clock_report
report_clock_skew -corner slow >> $clock_report
report_clock_skew -hold -corner fast >> $clock_report
report_register_clocks [file join $report_dir cts_registers.rpt]
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
  > [file join $report_dir cts_setup.rpt]
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
  > [file join $report_dir cts_hold.rpt]
set summary [format "clock tree: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $summary
set file [open [file join $report_dir cts_summary.rpt] w]
puts $file $summary
close $file

save_stage 7_cts
