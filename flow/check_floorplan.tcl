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
result [expr {$chained == $scan_total}] scan_coverage "$chained of $scan_total scan registers on the chains"

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
exit 0
