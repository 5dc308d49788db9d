# Floorplan and scan check

set flow_dir [file join [file dirname [file normalize [info script]]] layout]
set design $::env(DESIGN)
set layout_dir [file normalize $::env(LAYOUT_DIR)]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : [file join $layout_dir 6_place.def]}]
source [file join $flow_dir kit.tcl]
source [file join $flow_dir settings_$design.tcl]

# Targets of the floorplan and scan
set target_utilization 0.62
set utilization_tolerance 0.03
set max_channel 60.0
set min_aspect 1.45
set max_aspect 1.55
set band_outside_share 0.01
set signal_top_layer Metal5
set supply_top_layer(vrs_slice) TopMetal1
set supply_top_layer(lualaba_vrs) TopMetal2
set chain_count 8
set clock_corner_distance 100.0
set interface_sides(vrs_slice) {
  west {core_clk core_rst_n slice_id* bc_* cfg_* scan_en scan_in* scan_out*}
  east {ret_* sts_*}
}
set interface_sides(lualaba_vrs) {
  west {rx_*}
  north {reg_* stage_pos* sweep_pulse}
  east {vox_*}
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
puts "check: $design from $def_file"

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set failures 0

proc result {ok name text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc level {layer_name} {
  return [[[[ord::get_db] getTech] findLayer $layer_name] getRoutingLevel]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Sort the instances
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match *decap* [$master getName]]} {
    lappend cells $inst
  }
}
result [expr {$unplaced == 0}] placement "$unplaced instances without a place"

# Measure utilization over the core
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
if {$design eq "vrs_slice"} {
  result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  puts [format "info utilization: %.1f%% of the core" [expr {100 * $utilization}]]
}

# Check macro orientation, edges and grid
set grid [expr {round([$tech getManufacturingGrid])}]
set keepouts {}
if {$design eq "vrs_slice"} {
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams $inst
    }
  }
  result [expr {[llength $srams] == 4}] srams "[llength $srams] instances of $sram_master"
  set row_y {}
  foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]

    # Count signal pins off the south edge of the placed macro
    set north_pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      if {[$pin_box yMin] - [$box yMin] > 1000} {
        incr north_pins
      }
    }
    result [expr {$north_pins == 0}] orientation "$name in [$inst getOrient], $north_pins signal pins off its south edge"
    set gap [um [expr {[$core yMax] - [$box yMax]}]]
    result [expr {$gap >= 0 && $gap < 3.78}] north_edge [format "%s %.3f um below the core's north edge" $name $gap]
    lassign [$inst getLocation] x y
    result [expr {$x % $grid == 0 && $y % $grid == 0}] grid "$name at [um $x] [um $y]"
    lappend row_y [$box yMin]
    lappend keepouts [list $name \
      [expr {[$box xMin] - round($sram_halo_side * 1000)}] [expr {[$box yMin] - round($sram_halo_south * 1000)}] \
      [expr {[$box xMax] + round($sram_halo_side * 1000)}] [$box yMax]]
  }
  result [expr {[llength [lsort -unique $row_y]] == 1}] sram_row "SRAMs in one row"
} else {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slices [list [$inst getName] [[$inst getBBox] yMin] $inst]
    }
  }
  result [expr {[llength $slices] == 4}] slices "[llength $slices] instances of $slice_master"
  set slices [lsort -integer -decreasing -index 1 $slices]
  set previous ""
  foreach entry $slices {
    lassign $entry name y inst
    set box [$inst getBBox]
    result [expr {[$inst getOrient] eq "R0"}] orientation "$name in [$inst getOrient]"
    lassign [$inst getLocation] lx ly
    result [expr {$lx % $grid == 0 && $ly % $grid == 0}] grid "$name at [um $lx] [um $ly]"
    if {$previous ne ""} {
      set channel [um [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
      result [expr {$channel >= 0 && $channel <= $max_channel}] channel [format "%.2f um between %s and %s" $channel [$previous getName] $name]
    }
    set previous $inst
    lappend keepouts [list $name \
      [expr {[$box xMin] - round($slice_halo * 1000)}] [expr {[$box yMin] - round($slice_halo * 1000)}] \
      [expr {[$box xMax] + round($slice_halo * 1000)}] [expr {[$box yMax] + round($slice_halo * 1000)}]]
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {$aspect >= $min_aspect && $aspect <= $max_aspect}] aspect [format "die %.0f x %.0f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

  # Check that the cells of each band's modules stand in their band around the stack. Cells that the flow adds have
  # no module and stand where they serve. Repair and legalization move a few cells after the fences come down, so a
  # small share may stand outside.
  set stack_left [$die xMax]
  set stack_right 0
  set stack_top 0
  foreach entry $slices {
    set box [[lindex $entry 2] getBBox]
    set stack_left [expr {min($stack_left, [$box xMin])}]
    set stack_right [expr {max($stack_right, [$box xMax])}]
    set stack_top [expr {max($stack_top, [$box yMax])}]
  }
  set band_boxes [list \
    west [list [$die xMin] [$die yMin] $stack_left [$die yMax]] \
    north [list $stack_left $stack_top [$die xMax] [$die yMax]] \
    northeast [list $stack_left $stack_top [$die xMax] [$die yMax]] \
    east [list $stack_right [$die yMin] [$die xMax] [$die yMax]]]
  foreach {band box} $band_boxes {
    set members 0
    set outside 0
    foreach inst $cells {
      set name [$inst getName]
      set matched ""
      foreach other $band_order {
        foreach pattern [set ${other}_band_modules] {
          if {$matched eq "" && [string match $pattern $name]} {
            set matched $other
          }
        }
      }
      if {$matched eq "" && [string first . $name] > 0} {
        set matched west
        foreach pattern $split_modules {
          if {[string match $pattern $name]} {
            set matched ""
          }
        }
      }
      if {$matched ne $band} {
        continue
      }
      incr members
      set cell_box [$inst getBBox]
      lassign $box x0 y0 x1 y1
      if {[$cell_box xMin] < $x0 || [$cell_box yMin] < $y0 || [$cell_box xMax] > $x1 || [$cell_box yMax] > $y1} {
        incr outside
      }
    }
    result [expr {$members > 0 && $outside <= $band_outside_share * $members}] band \
      "$band band: $outside of $members cells outside it"
  }
}

# Check that keep-outs hold no cells
foreach keepout $keepouts {
  lassign $keepout name x0 y0 x1 y1
  set inside 0
  foreach inst $cells {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      incr inside
    }
  }
  result [expr {$inside == 0}] keepout "$inside cells in the halo of $name"
}

# Check pin sides by interface
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      return inside
    }
  }
  return none
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {side patterns} $interface_sides($design) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr counted
        set placed [pin_side $bterm]
        if {$placed ne $side} {
          lappend wrong "$name on $placed, not $side"
        }
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [level $signal_top_layer]} {
        lappend wrong "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {[llength $wrong] == 0}] pin_sides "$counted interface pins, [llength $wrong] misplaced [lrange $wrong 0 4]"
if {$design eq "lualaba_vrs"} {
  set west_of_band {}
  foreach bterm [$block getBTerms] {
    foreach pattern [dict get $interface_sides(lualaba_vrs) north] {
      if {[string match $pattern [$bterm getName]] && [[[lindex [$bterm getBPins] 0] getBBox] xMin] < $stack_left} {
        lappend west_of_band [$bterm getName]
      }
    }
  }
  result [expr {[llength $west_of_band] == 0}] north_pins \
    "[llength $west_of_band] north pins west of the north band [lrange $west_of_band 0 4]"
  set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set distance [um [expr {max([$box xMin], [$box yMin])}]]
  result [expr {$distance <= $clock_corner_distance}] clock_pin [format "core_clk %.1f um from the southwest corner" $distance]
}

# Check routing layers in the settings and in any wiring
result [expr {$signal_layer_max eq $signal_top_layer}] signal_layers "settings route signals up to $signal_layer_max"
set high_signal 0
set high_supply 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set layer [[$box getBlockVia] getTopLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $supply_top_layer($design)]} {
          incr high_supply
        }
      }
    }
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $signal_top_layer]} {
          incr high_signal
        }
      }
    }
  }
}
result [expr {$high_signal == 0}] signal_wiring "$high_signal signal shapes above $signal_top_layer"
result [expr {$high_supply == 0}] supply_wiring "$high_supply supply shapes above $supply_top_layer($design)"

# Trace the scan chains from port to port
set scan_masters [dict values $scan_flop_map]
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set next NULL
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set passes 0
      foreach pattern $::clock_path_cells {
        if {[string match $pattern [[$inst getMaster] getName]]} {
          set passes 1
        }
      }
      if {!$passes} {
        return "cell [$inst getName]"
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return none
}

# Find the scan inputs that a net reaches through buffers, and through the hold delay cells of a routed layout
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master_name in $::scan_masters && $pin eq "SCD"} {
        lappend found [list register $inst]
      } elseif {$master_name eq $::lockup_cell && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match "$::scan_in_port\\\[*" $pin]} {
        lappend found [list block $inst $pin]
      } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name] ||
                [string match sg13g2_dlygate* $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_total 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_total
  }
}
set plain 0
foreach inst $cells {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    incr plain
  }
}
result [expr {$plain == 0}] scan_registers "$scan_total scan registers, $plain plain registers left"

set chained 0
set chained_spares {}
for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "$scan_in_port\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 chain "chain $k has no input port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set blocks {}
  set last_register ""
  set last_root ""
  set latch_since 0
  set problem ""
  set steps 0
  while {$problem eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object pin
    if {$kind eq "port"} {
      if {$object ne "$scan_out_port\[$k\]"} {
        set problem "ends at $object"
      }
      break
    }
    if {$kind eq "register"} {
      set root [clock_root [$object findITerm CLK]]
      if {$last_root ne "" && $root ne $last_root && !$latch_since} {
        set problem "no lockup between $last_root and $root"
      }
      set last_root $root
      set last_register [$object getName]
      if {[string match spare_* $last_register]} {
        lappend chained_spares $last_register
      }
      set latch_since 0
      incr length
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "lockup"} {
      set latch_since 1
      set net [[$object findITerm Q] getNet]
    } else {
      if {$pin ne "$scan_in_port\[$k\]"} {
        set problem "enters [$object getName] at $pin"
      }
      lappend blocks [$object getName]
      set last_register ""
      set last_root ""
      set net [[$object findITerm "$scan_out_port\[$k\]"] getNet]
    }
    if {$net eq "NULL" || [incr steps] > 1000000} {
      set problem "breaks after $length registers"
    }
  }
  if {$problem eq "" && $last_register ne "" && [string match $sync_first_stage_pattern $last_register]} {
    set problem "ends on the synchronizer stage $last_register"
  }
  if {$problem eq "" && $design eq "lualaba_vrs"} {
    set expected {}
    foreach entry [lsort -index 0 -dictionary $slices] {
      lappend expected [lindex $entry 0]
    }
    if {$blocks ne $expected} {
      set problem "passes the slices as {$blocks}"
    }
  }
  result [expr {$problem eq ""}] chain "chain $k: $length registers [llength $blocks] blocks $problem"
  incr chained $length
}

# Leave the spare flip-flops out of the coverage, because their scan input, scan enable and clock are tied low
set spare_registers 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $scan_masters && [string match spare_* [$inst getName]]} {
    incr spare_registers
  }
}
set chained [expr {$chained - [llength $chained_spares]}]
set scan_total [expr {$scan_total - $spare_registers}]
result [expr {$chained == $scan_total}] scan_coverage \
  "$chained of $scan_total scan registers on the chains, $spare_registers spare flip-flops left out"

# List the first faults of a part
proc faults {problems} {
  if {[llength $problems] == 0} {
    return "no faults"
  }
  set count [llength $problems]
  return "$count [expr {$count == 1 ? "fault" : "faults"}]: [join [lrange $problems 0 4] {, }]"
}

# Gather the spare groups by name
set spare_kinds [concat $spare_group_cells [list tiehi $tie_high_cell 1 tielo $tie_low_cell $spare_tie_lows]]
set group_size 0
foreach {kind master_name count} $spare_kinds {
  dict set kind_master $kind $master_name
  dict set kind_count $kind $count
  incr group_size $count
}
if {$design eq "lualaba_vrs"} {
  set band_names [lsort -unique [dict keys $band_boxes]]
  set spare_boxes [dict values $band_boxes]
} else {
  set band_names [list ""]
  set rows_top [$core yMax]
  foreach inst $macros {
    set rows_top [expr {min($rows_top, [[$inst getBBox] yMin] - round($sram_halo_south * 1000))}]
  }
  set spare_boxes [list [list [$core xMin] [$core yMin] [$core xMax] $rows_top]]
}
set groups [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_(?:([a-z]+)_)?\d+_\d+)_([a-z0-9]+)_(\d+)$} $name -> group band kind index] ||
      $band ni $band_names || ![dict exists $kind_master $kind] ||
      [dict get $kind_master $kind] ne [[$inst getMaster] getName] || $index >= [dict get $kind_count $kind]} {
    lappend strays $name
    continue
  }
  dict lappend groups $group $inst
}

# Check that every group is complete and stands in a band or in the rows
proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set problems {}
foreach name $strays {
  lappend problems "stray cell $name"
}
set group_boxes [dict create]
dict for {group members} $groups {
  set found [dict create]
  set xs {}
  set ys {}
  foreach inst $members {
    regexp {_([a-z0-9]+)_\d+$} [$inst getName] -> kind
    dict incr found $kind
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  dict for {kind count} $kind_count {
    if {![dict exists $found $kind] || [dict get $found $kind] != $count} {
      lappend problems "$group incomplete"
      break
    }
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  dict set group_boxes $group $box
  lassign $box x0 y0 x1 y1
  if {![inside [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $spare_boxes]} {
    lappend problems "$group outside the spare areas"
  }
}
result [expr {[dict size $groups] > 0 && [llength $problems] == 0}] groups \
  "[dict size $groups] groups of $group_size cells, [faults $problems]"

# Check that every spare input is on its own group's ties and that each tie serves its own group alone
set tie_pins [dict create $tie_high_cell $tie_high_pin $tie_low_cell $tie_low_pin]
set problems {}
set spare_inputs 0
set tie_nets 0
set most_loads 0
dict for {group members} $groups {
  set own [dict create]
  foreach inst $members {
    dict set own $inst 1
  }
  set high_nets {}
  set low_nets {}
  foreach inst $members {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $tie_pins $master_name]} {
      continue
    }
    set net [[$inst findITerm [dict get $tie_pins $master_name]] getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName] drives no net"
      continue
    }
    incr tie_nets
    if {$master_name eq $tie_high_cell} {
      lappend high_nets $net
    } else {
      lappend low_nets $net
    }
    set loads 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![dict exists $own $load]} {
        lappend problems "[$load getName] on [$net getName]"
      } elseif {[$iterm isOutputSignal] && $load ne $inst} {
        lappend problems "[$load getName] drives [$net getName]"
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      lappend problems "port [$bterm getName] on [$net getName]"
    }
    if {$loads > $tie_loads} {
      lappend problems "$loads loads on [$net getName]"
    }
    set most_loads [expr {max($most_loads, $loads)}]
  }
  foreach inst $members {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $tie_pins $master_name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr spare_inputs
      set pin [[$iterm getMTerm] getName]
      set level low
      foreach pattern $spare_high_pins {
        if {[string match $pattern "$master_name/$pin"]} {
          set level high
        }
      }
      if {[lsearch -exact [set ${level}_nets] [$iterm getNet]] < 0} {
        set net [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
        lappend problems "[$inst getName]/$pin on $net, not on its group's tie-$level"
      }
    }
  }
}
result [expr {[llength $problems] == 0 && $spare_inputs > 0}] spare_ties \
  "$spare_inputs spare inputs on $tie_nets tie nets of at most $most_loads loads, [faults $problems]"

# Check that no spare output has a load
set problems {}
set spare_outputs 0
dict for {group members} $groups {
  foreach inst $members {
    if {[dict exists $tie_pins [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr spare_outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
}
result [expr {[llength $problems] == 0 && $spare_outputs > 0}] spare_outputs \
  "$spare_outputs spare outputs, [faults $problems]"

# Check that the spare flip-flops and clock gates stand in no chain and take their clock from their own tie
set problems {}
foreach name $chained_spares {
  lappend problems "$name in a chain"
}
set spare_clocked 0
dict for {group members} $groups {
  foreach inst $members {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    incr spare_clocked
    set root [clock_root $clock]
    if {![string match "cell ${group}_tielo_*" $root]} {
      lappend problems "[$inst getName] clocked from $root"
    }
  }
}
result [expr {[llength $problems] == 0 && $spare_clocked > 0}] spare_flops \
  "$spare_clocked spare flip-flops and clock gates, [faults $problems]"

# Measure the distance from each cell's centre to the nearest group's box
# The top's band outlines are the band test's, from the die and the slice stack. They take in the strip between the
# west band's fence and the stack, where the flow places west band cells. Every cell of the slice is measured.
# Clock tree buffers, repair and hold buffers and their diodes stand in the channels between the slices and below the
# stack, outside every band. They are left out by name, because a fix on a net that crosses a channel is made at its
# ends. Any other cell outside the bands is measured like a band cell.
set channel_cells {^(clkbuf_\S+|rebuffer\d+|load_slew\d+|remap\d+|hold\d+|fanout\d+|antenna_diode_\d+|ANTENNA_\d+)$}
set reach [expr {$spare_reach * [$block getDbUnitsPerMicron]}]
set measured 0
set far {}
set left_out 0
set outside {}
set largest -1
set largest_cell ""
set largest_place {0 0}
set corners [concat {*}[dict values $group_boxes]]
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [$inst getName]
  if {$design eq "lualaba_vrs" && ![inside $x $y $spare_boxes]} {
    if {[regexp $channel_cells $name]} {
      incr left_out
      continue
    }
    lappend outside $name
  }
  incr measured
  set nearest Inf
  foreach {x0 y0 x1 y1} $corners {
    set dx [expr {max($x0 - $x, $x - $x1, 0)}]
    set dy [expr {max($y0 - $y, $y - $y1, 0)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  if {$nearest > $reach} {
    lappend far $name
  }
  if {$nearest > $largest} {
    set largest $nearest
    set largest_cell $name
    set largest_place [list [um $x] [um $y]]
  }
}
set problems {}
foreach name $far {
  lappend problems "$name over $spare_reach um"
}
result [expr {$measured > 0 && [dict size $group_boxes] > 0 && [llength $problems] == 0}] spare_spacing \
  [format "%d cells within %.1f um of a group, the farthest %s at %.1f %.1f, %d in the channels left out,\
    %d other cells outside the bands measured, %s" $measured [um $largest] $largest_cell {*}$largest_place $left_out \
    [llength $outside] [faults $problems]]

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
exit 0
