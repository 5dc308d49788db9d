# Phase offset patch

source [file join [file dirname [info script]] setup.tcl]
read_corner_libraries
set ::clock_tree_built 1
open_stage start
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open [file join $report_dir eco_patch.rpt] w]

proc note {line} {
  puts "eco patch: $line"
  puts $::report $line
}

# Nets whose pins change lose their wires before the incremental route
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL" || [[$inst getMaster] isBlock]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Keep the routing capacity of release 1.1 and open an incremental route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Record the placement status of every cell of the release
set release_status {}
foreach inst [$block getInsts] {
  dict set release_status [$inst getName] [$inst getPlacementStatus]
}
note "[dict size $release_status] cells in the release database"

# Take the changed registers' data pins off their old cones
set old_nets {}
foreach root $eco_roots {
  lassign $root name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    touch [$iterm getNet]
    $iterm disconnect
  }
}
note "[llength $old_nets] data pins of changed registers taken off their cones"

# Remove the gates left without loads, with the antenna diodes on their nets
set removed 0
set removed_diodes 0
set stack $old_nets
while {[llength $stack] > 0} {
  set stack [lassign $stack net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set diodes {}
  set alive 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set alive 1
    }
  }
  if {$alive || ($driver ne "" && [is_register $driver])} {
    continue
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        lappend stack [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  foreach diode $diodes {
    odb::dbInst_destroy $diode
    incr removed_diodes
  }
  dict unset touched_nets $net_name
  odb::dbNet_destroy $net
}
note "$removed gates and $removed_diodes antenna diodes removed, left without loads"

# Create the new registers as their scan twins, and the new clock gate
set new_cells {}
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master
  if {[dict exists $eco_scan_master_map $master]} {
    set master [dict get $eco_scan_master_map $master]
    lappend new_registers $name
  } else {
    set gate_name $name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
}
note "[llength $new_registers] new scan registers and the gate $gate_name"

# Map the cone nets: leaves to the nets of the database, the rest new
set cone_nets {}
foreach leaf $eco_leaves {
  lassign $leaf net_name kind name pin
  switch -- $kind {
    register - block {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "no leaf of kind $kind"
    }
  }
  dict set cone_nets $net_name $net
}
proc cone_net {name} {
  if {![dict exists $::cone_nets $name]} {
    dict set ::cone_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $::cone_nets $name]
}

# Copy the cone gates
foreach gate $eco_gates {
  lassign $gate name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net_name} $connections {
    set net [cone_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $inst
}
note "[llength $eco_gates] cone gates copied, [llength $eco_leaves] leaves"

# Join the changed registers' data pins to their new cones
foreach root $eco_roots {
  lassign $root name pin net_name
  set net [cone_net $net_name]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

# Place each new cell amid the cells it connects to, then legalize among the locked release
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lappend points [center $other_inst]
      }
    }
  }
  return $points
}
proc move_to_middle {inst points} {
  if {[llength $points] == 0} {
    return
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  $inst setLocation [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
  $inst setPlacementStatus PLACED
}
proc lock_release {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::release_status [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_release {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::release_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::release_status [$inst getName]]
    }
  }
}
proc legalize {} {
  lock_release
  detailed_placement -max_displacement $::eco_max_displacement
  unlock_release
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    move_to_middle $inst [neighbours $inst]
  }
}
set unplaced 0
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced new cells have no placed neighbour"
}
connect_supplies
lock_release
global_placement -incremental -density $eco_place_density -keep_resize_below_overflow 0
unlock_release
legalize
note "[llength $new_cells] new cells placed among the locked cells of the release"

# Find the nearest cell of a list whose pin net has room for more loads
proc nearest_tap {names pin point} {
  set best ""
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [load_count $net] >= $::eco_max_fanout} {
      continue
    }
    set gap [distance [center $inst] $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net $name]
    }
  }
  if {$best eq ""} {
    error "no tap with room on pin $pin among [llength $names] cells"
  }
  return $best
}

# Tap the reset and the scan enable for the new registers from the nearest branches of their trees
set scan_registers {}
set release_gates {}
foreach inst [$block getInsts] {
  if {![dict exists $release_status [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] in [dict values $eco_scan_master_map]} {
    lappend scan_registers [$inst getName]
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    lappend release_gates [$inst getName]
  }
}
foreach entry $eco_tree_pins {
  lassign $entry name pin alike
  set inst [find_inst $name]
  lassign [nearest_tap $alike $pin [center $inst]] gap net source
  [$inst findITerm $pin] connect $net
  touch $net
  note "$name $pin on [$net getName], the branch of $source, [format %.1f [expr {$gap / double($micron)}]] um away"
}
foreach name $new_registers {
  set inst [find_inst $name]
  if {[[$inst findITerm SCE] getNet] ne "NULL"} {
    continue
  }
  lassign [nearest_tap $scan_registers SCE [center $inst]] gap net source
  [$inst findITerm SCE] connect $net
  touch $net
  note "$name SCE on [$net getName], the branch of $source, [format %.1f [expr {$gap / double($micron)}]] um away"
}

# Clock the new registers through their gate and two leaf buffers of five registers, split along the longer side
set gate [find_inst $gate_name]
set points [lmap name $new_registers {center [find_inst $name]}]
move_to_middle $gate $points
lassign [nearest_tap $release_gates CLK [center $gate]] gap clock_net source
[$gate findITerm CLK] connect $clock_net
touch $clock_net
note "$gate_name CLK on [$clock_net getName], one level above the leaves as the gate $source,\
  [format %.1f [expr {$gap / double($micron)}]] um away"
set gated_net [odb::dbNet_create $block [string map {. _ \\ {} [ _ ] _} $gate_name]_clock]
[$gate findITerm GCLK] connect $gated_net
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
set ordered [lsort -command [list apply {{axis a b} {
  expr {[lindex [center [find_inst $a]] $axis] - [lindex [center [find_inst $b]] $axis]}
}} $axis] $new_registers]
set leaves {}
for {set first 0} {$first < [llength $ordered]} {incr first $eco_gate_leaf_registers} {
  set group [lrange $ordered $first [expr {$first + $eco_gate_leaf_registers - 1}]]
  set leaf_name [string map {. _ \\ {} [ _ ] _} $gate_name]_leaf[llength $leaves]
  set leaf [odb::dbInst_create $block [$db findMaster $gate_leaf_buffer] $leaf_name]
  set leaf_net [odb::dbNet_create $block ${leaf_name}_clock]
  [$leaf findITerm A] connect $gated_net
  [$leaf findITerm X] connect $leaf_net
  foreach name $group {
    [[find_inst $name] findITerm CLK] connect $leaf_net
  }
  move_to_middle $leaf [lmap name $group {center [find_inst $name]}]
  lappend new_cells $leaf
  lappend leaves $leaf
  note "$leaf_name drives [llength $group] registers: $group"
}
move_to_middle $gate [lmap leaf $leaves {center $leaf}]

# Follow a chain back from its scan output port, listing its registers and blocks
proc chain_elements {port} {
  set block [ord::get_db_block]
  set elements {}
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set input_port 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set input_port 1
      }
    }
    if {$input_port} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "the chain of $port ends on the undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$driver getMTerm] getName] -> bit
      lappend elements [list block [$inst getName]]
      set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      lappend elements [list register [$inst getName]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[$inst findITerm GATE_N] ne "NULL"} {
      lappend elements [list lockup [$inst getName]]
      set net [[$inst findITerm D] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lreverse $elements]
}
proc chain_lengths {} {
  set lengths {}
  for {set k 0} {$k < $::scan_chain_count} {incr k} {
    set registers 0
    foreach element [chain_elements "$::scan_out_port\[$k\]"] {
      if {[lindex $element 0] eq "register"} {
        incr registers
      }
    }
    lappend lengths $registers
  }
  return $lengths
}
set lengths_before [chain_lengths]

# Splice the new registers into one link of a chain between two north-band registers, nearest to them
set stack_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
  }
}
proc in_north_band {inst} {
  if {[lindex [center $inst] 1] <= $::stack_top} {
    return 0
  }
  foreach pattern $::eco_chain_band_modules {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set middle [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
  [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
set link ""
foreach name $scan_registers {
  set inst [$block findInst $name]
  set scan_net [[$inst findITerm SCD] getNet]
  if {$scan_net eq "NULL" || ![in_north_band $inst]} {
    continue
  }
  foreach iterm [$scan_net getITerms] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" && [$source findITerm SCD] ne "NULL" \
        && [in_north_band $source]} {
      set cost [expr {[distance [center $source] $middle] + [distance [center $inst] $middle]}]
      if {$link eq "" || $cost < [lindex $link 0]} {
        set link [list $cost $source $inst]
      }
    }
  }
}
if {$link eq ""} {
  error "no chain link between two north-band registers"
}
lassign $link cost from_register to_register

# Order the new registers from the cut's start, each to the nearest one left
set order {}
set left $new_registers
set point [center $from_register]
while {[llength $left] > 0} {
  set best ""
  foreach name $left {
    set gap [distance [center [find_inst $name]] $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $name]
    }
  }
  set name [lindex $best 1]
  lappend order $name
  set left [lsearch -all -inline -not -exact $left $name]
  set point [center [find_inst $name]]
}

# Cut the link and make eleven
set previous_net [[$from_register findITerm Q] getNet]
foreach name $order {
  set inst [find_inst $name]
  [$inst findITerm SCD] connect $previous_net
  touch $previous_net
  set previous_net [[$inst findITerm Q] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "[string map {. _ \\ {} [ _ ] _} $name]_scan"]
    [$inst findITerm Q] connect $previous_net
  }
}
reconnect [$to_register findITerm SCD] $previous_net
set lengths_after [chain_lengths]
note "chain link [$from_register getName] to [$to_register getName] cut, [expr {[llength $order] + 1}] links made"
set chain_report [open [file join $report_dir eco_scan_chain.rpt] w]
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set line "chain $k: [lindex $lengths_before $k] registers before, [lindex $lengths_after $k] after"
  note $line
  puts $chain_report $line
  if {[lindex $lengths_before $k] != [lindex $lengths_after $k]} {
    set spliced $k
  }
}
puts $chain_report "spliced chain $spliced:"
foreach name [concat [list [$from_register getName]] $order [list [$to_register getName]]] {
  puts $chain_report "  $name"
}
close $chain_report

# Legalize the clock gate, its leaves and any cell that the taps moved
connect_supplies
legalize
check_placement -verbose -report_file_name [file join $report_dir eco_patch_legality.rpt]

# Check the fanout of the nets that the patch touched
set crowded 0
dict for {net_name flag} $touched_nets {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [load_count $net] > $eco_max_fanout} {
    note "net $net_name drives [load_count $net] loads, over $eco_max_fanout"
    incr crowded
  }
}
note "$crowded touched nets over the fanout limit"

# Time the patch on placement estimates, with the new paths at slow
proc time_patch {label} {
  set sine_pins [get_pins -quiet {u_sweep.sine_reg*/D}]
  set read_pins [get_pins -quiet {u_regs.read_data*/D}]
  set offset_pins [get_pins -quiet {u_sweep.phase_offset*/D}]
  set line [format "%s: setup WNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" $label \
    [worst_slack -max] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  note $line
  foreach {group pins} [list sine_reg $sine_pins read_data $read_pins phase_offset $offset_pins] {
    set path [find_timing_paths -path_delay max -corner slow -to $pins]
    set hold_path [find_timing_paths -path_delay min -corner fast -to $pins]
    note [format "%s: %s setup slack %.3f ns at slow, hold slack %.3f ns at fast" $label $group \
      [get_property $path slack] [get_property $hold_path slack]]
  }
  report_checks -path_delay max -corner slow -to $sine_pins -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 3 > [file join $::report_dir "eco_patch_${label}_sine.rpt"]
  report_checks -path_delay max -corner slow -to $read_pins -group_path_count 3 -digits 3 \
    > [file join $::report_dir "eco_patch_${label}_read.rpt"]
  report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -digits 3 \
    > [file join $::report_dir "eco_patch_${label}_hold.rpt"]
}
estimate_parasitics -placement
time_patch placement

# Size, buffer and rebuild the new paths that miss setup, with the release's cells and untouched nets held. Left
# free, the router's repair resized 1,963 cells, most on paths that met, and took out 1,424 buffers of the release;
# with -few_cells it judged the miss out of reach and changed nothing.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $release_status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
lock_release
repair_timing -setup -setup_margin $eco_setup_margin
unlock_release
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
connect_supplies
legalize
estimate_parasitics -placement
time_patch repaired

# Take the wires off every touched net and route them again globally
set unwired 0
dict for {net_name flag} $touched_nets {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
note "[dict size $touched_nets] nets touched, $unwired of them had wires"
global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]
estimate_parasitics -global_routing
time_patch global_route

# Stop before detailed routing where setup misses at global route
set slack_limit [expr {[info exists ::env(ECO_SLACK_LIMIT)] ? $::env(ECO_SLACK_LIMIT) : $eco_route_slack_limit}]
if {[worst_slack -max] < -$slack_limit} {
  close $report
  error "setup misses by [format %.3f [expr {-[worst_slack -max]}]] ns at global route, more than $slack_limit ns"
}

set file [open [file join $report_dir eco_touched_nets.txt] w]
puts $file [join [lsort [dict keys $touched_nets]] \n]
close $file

# List the patch's cells for the routed repair
set file [open [file join $report_dir eco_new_cells.txt] w]
foreach inst [$block getInsts] {
  if {![dict exists $release_status [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file
close $report
save_stage eco_patch
