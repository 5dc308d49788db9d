# Placement

source [file join [file dirname [info script]] setup.tcl]
read_libraries slow
open_stage 5_scan_stitch

# Stand each SRAM's read registers under its data pins. The read path is 7.54 ns of 7.81 with no logic and no
# wire to speak of before RD, and the placer alone drew one bank's registers so far east that repair buffered the
# pins. Done before the timing-driven placement, so that the bank's logic follows them, and again after it.
proc place_read_registers {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]
  set moved 0
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $::sram_master} {
      continue
    }
    set below [expr {[[$sram getBBox] yMin] - round($::sram_halo_south * [$block getDbUnitsPerMicron])}]
    foreach iterm [$sram getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if {![$load isInputSignal] || [$register findITerm CLK] eq "NULL"} {
          continue
        }
        set height [[$register getMaster] getHeight]
        set y [expr {$core_bottom + (($below - $height - $core_bottom) / $row_height) * $row_height}]
        $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
        $register setPlacementStatus PLACED
        incr moved
      }
    }
  }
  return $moved
}
puts "place: [place_read_registers] read registers under their SRAM pins"
set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

# Find the one scan input that a net drives
proc scan_load {net} {
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] in $::scan_masters && $pin eq "SCD"} {
      return [list register $inst]
    }
    if {[[$inst getMaster] getName] eq $::lockup_cell && $pin eq "D"} {
      return [list lockup $inst]
    }
    if {[[$inst getMaster] isBlock] && [string match "$::scan_in_port\\\[*" $pin]} {
      return [list block $inst]
    }
  }
  return {}
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan_length {run} {
  set length 0.0
  foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
    lassign [center $from] x0 y0
    lassign [center $to] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Find the clock gate that drives a register's clock pin, or nothing for a register on a free branch
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Order the registers of each chain again by band and place, between the elements that stitching fixed. Stitching
# sorts a clock domain's registers by height alone, so where the west band and the north band share rows the chains
# swing between them at nearly every register, and those wires filled the tracks at the bands' corner. A run of
# registers on one clock tree keeps its first and last register, so the lockup latches and the slices stay in place,
# and each synchronizer's first stage keeps its second stage behind it.
proc order_scan_chains {label} {
  set block [ord::get_db_block]
  set stack_left 1e9
  set stack_right 0
  set stack_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set stack_left [expr {min($stack_left, [microns [$box xMin]])}]
      set stack_right [expr {max($stack_right, [microns [$box xMax]])}]
      set stack_top [expr {max($stack_top, [microns [$box yMax]])}]
    }
  }
  set before 0.0
  set after 0.0
  for {set k 0} {$k < $::scan_chain_count} {incr k} {

    # Walk the chain from its input port, cutting it into runs of registers
    set net [[$block findBTerm "$::scan_in_port\[$k\]"] getNet]
    set runs {}
    set run {}
    while {1} {
      set load [scan_load $net]
      if {[llength $load] == 0} {
        error "scan chain $k breaks at net [$net getName]"
      }
      lassign $load kind object
      if {$kind ne "register"} {
        if {[llength $run] > 0} {
          lappend runs $run
        }
        set run {}
      }
      if {$kind eq "port"} {
        break
      } elseif {$kind eq "block"} {
        set net [[$object findITerm "$::scan_out_port\[$k\]"] getNet]
      } else {
        if {$kind eq "register"} {
          lappend run $object
        }
        set net [[$object findITerm Q] getNet]
      }
    }

    foreach run $runs {
      set before [expr {$before + [scan_length $run]}]
      if {[llength $run] < 4} {
        set after [expr {$after + [scan_length $run]}]
        continue
      }

      # Group each synchronizer's first stage with the register behind it
      set units {}
      for {set index 0} {$index < [llength $run]} {incr index} {
        set unit [list [lindex $run $index]]
        if {[string match $::sync_first_stage_pattern [[lindex $run $index] getName]] && $index < [llength $run] - 1} {
          incr index
          lappend unit [lindex $run $index]
        }
        lappend units $unit
      }
      set first [lindex $units 0]
      set last [lindex $units end]
      set units [lrange $units 1 end-1]

      # Keep the registers of one clock gate together, each at the centre of its group
      # Between registers of different gates the clock arrivals differ by up to a few tenths of a nanosecond, and
      # every scan link across them needed hold buffers.
      array unset group_x
      array unset group_y
      array unset group_count
      foreach unit $units {
        set gate [clock_gate_of [lindex $unit 0]]
        lassign [center [lindex $unit 0]] x y
        if {![info exists group_count($gate)]} {
          set group_count($gate) 0
          set group_x($gate) 0.0
          set group_y($gate) 0.0
        }
        incr group_count($gate)
        set group_x($gate) [expr {$group_x($gate) + $x}]
        set group_y($gate) [expr {$group_y($gate) + $y}]
      }

      # Sort by band, then snake along the band in strips
      set keyed {}
      set from_west 0
      foreach unit $units {
        set gate [clock_gate_of [lindex $unit 0]]
        lassign [center [lindex $unit 0]] own_x own_y
        set x $own_x
        set y $own_y
        if {$gate ne ""} {
          set x [expr {$group_x($gate) / $group_count($gate)}]
          set y [expr {$group_y($gate) / $group_count($gate)}]
        }
        if {$x < $stack_left} {
          set band 0
          set from_west 1
        } elseif {$y > $stack_top} {
          set band 3
        } elseif {$x > $stack_right} {
          set band 2
        } else {
          set band 1
        }
        lappend keyed [list $unit $band $x $y [expr {$own_x + $own_y}]]
      }
      set sorted {}
      foreach band {0 1 2 3} {
        set members {}
        foreach entry $keyed {
          if {[lindex $entry 1] != $band} {
            continue
          }
          lassign $entry unit band x y own
          if {$band == 3} {
            set along [expr {$from_west ? $x : -$x}]
            set across $y
          } else {
            set along $y
            set across $x
          }
          set strip [expr {int(floor($along / $::scan_strip))}]
          lappend members [list $unit $strip [expr {$strip % 2 ? -$across : $across}] $own]
        }
        foreach entry [lsort -integer -index 1 [lsort -real -index 2 [lsort -real -index 3 $members]]] {
          lappend sorted [lindex $entry 0]
        }
      }
      set order [concat $first {*}$sorted]
      lappend order {*}$last
      if {[llength $order] != [llength $run]} {
        error "scan chain $k: reordered run of [llength $order] registers, not [llength $run]"
      }

      # Connect each scan input to the output of the register before it
      foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        set scan_in [$inst findITerm SCD]
        set old [$scan_in getNet]
        set net [[$previous findITerm Q] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_order_[incr ::scan_order_nets]"]
          [$previous findITerm Q] connect $net
        }
        $scan_in disconnect
        $scan_in connect $net
        if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
          [lindex [$old getITerms] 0] disconnect
          odb::dbNet_destroy $old
        }
      }
      set after [expr {$after + [scan_length $order]}]
    }
  }
  puts [format "place: scan chains ordered %s, %.0f um of scan links before, %.0f um after" $label $before $after]
}

# Give every constant net tie cells beside its loads, at most tie_loads loads each, and hold them
# Repair would otherwise give each tied pin a tie cell of its own (1,024 in the slice), buffer a constant of many
# loads as a tree (the top's tie-high net of 2,318 flip-flop resets took 389 buffers), and, in the routing stage,
# split a tied slice input's net again once its antenna diode joins it, which left the old tie cell driving the diode
# alone. Held nets and cells stay whole through every later repair. A net that reaches a port keeps its tie cell.
proc tie_clusters {loads size reach} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $width + $height <= $reach} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tie_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
    [tie_clusters [lrange $sorted $half end] $size $reach]]
}

# Take out the buffers and inverters that stand on a constant net, so that tie cells drive the last loads of each
# tree again. The timing-driven placement repairs long constant nets as it repairs any other, with buffers and pairs
# of inverters, and keeps them. A buffer of a constant drives the same constant, an inverter the other one: loads
# behind an odd number of inverters go to a tie cell of the other kind. A tree that reaches a port is left whole.
proc collapse_constant_buffers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_pins [dict create $::tie_high_cell $::tie_high_pin $::tie_low_cell $::tie_low_pin]
  set other [dict create $::tie_high_cell $::tie_low_cell $::tie_low_cell $::tie_high_cell]
  set removed 0
  set ties {}
  foreach inst [$block getInsts] {
    if {[dict exists $tie_pins [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  foreach tie $ties {
    set master [[$tie getMaster] getName]
    set root [[$tie findITerm [dict get $tie_pins $master]] getNet]
    if {$root eq "NULL"} {
      continue
    }
    set repeaters {}
    set nets [list [list $root 0]]
    set leaves {}
    set port 0
    for {set i 0} {$i < [llength $nets]} {incr i} {
      lassign [lindex $nets $i] net inverted
      if {[llength [$net getBTerms]] > 0} {
        set port 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set kind ""
        foreach pattern $::constant_buffer_cells {
          if {[string match $pattern $cell]} {
            set kind buffer
          }
        }
        foreach pattern $::constant_inverter_cells {
          if {[string match $pattern $cell]} {
            set kind inverter
          }
        }
        if {$kind ne "" && ![$inst isDoNotTouch]} {
          lappend repeaters $inst
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend nets [list [$pin getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
            }
          }
        } else {
          lappend leaves [list $iterm $inverted]
        }
      }
    }
    if {$port || [llength $repeaters] == 0} {
      continue
    }
    set opposite ""
    foreach leaf $leaves {
      lassign $leaf iterm inverted
      $iterm disconnect
      if {!$inverted} {
        $iterm connect $root
        continue
      }
      if {$opposite eq ""} {
        set opposite_master [dict get $other $master]
        set name "tie_opposite_[incr ::opposite_ties]"
        set cell [odb::dbInst_create $block [$db findMaster $opposite_master] $name]
        set opposite [odb::dbNet_create $block "${name}_net"]
        [$cell findITerm [dict get $tie_pins $opposite_master]] connect $opposite
        lassign [$tie getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      $iterm connect $opposite
    }
    foreach item [lrange $nets 1 end] {
      odb::dbNet_destroy [lindex $item 0]
    }
    foreach inst $repeaters {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "place: $removed buffers and inverters on constant nets taken out, $::opposite_ties tie cells of the other kind\
    for the loads behind an odd number of inverters"
}

proc localize_ties {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [expr {round($::tie_reach * [$block getDbUnitsPerMicron])}]
  set tie_pins [dict create $::tie_high_cell $::tie_high_pin $::tie_low_cell $::tie_low_pin]
  set ties {}
  foreach inst [$block getInsts] {
    if {[dict exists $tie_pins [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  set before 0
  set after 0
  set kept 0
  set largest 0
  foreach tie $ties {
    set master [$tie getMaster]
    set net [[$tie findITerm [dict get $tie_pins [$master getName]]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr before
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm $x $y]
      }
    }
    set largest [expr {max($largest, [llength $loads])}]
    if {[llength [$net getBTerms]] > 0 || [llength $loads] == 0} {
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      incr kept
      incr after
      continue
    }
    foreach cluster [tie_clusters $loads $::tie_loads $reach] {
      set name "tie_local_[incr ::local_ties]"
      set cell [odb::dbInst_create $block $master $name]
      set local [odb::dbNet_create $block "${name}_net"]
      [$cell findITerm [dict get $tie_pins [$master getName]]] connect $local
      foreach load $cluster {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $local
      }
      set xs [lmap load $cluster {lindex $load 1}]
      set ys [lmap load $cluster {lindex $load 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
      $local setDoNotTouch 1
      incr after
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
  puts "place: $before constant nets (largest $largest loads) now driven by $after tie cells of at most $::tie_loads\
    loads, $kept kept as they were (a port or no load), all held against repair"
}
# The areas that take spare groups, each {name xmin ymin xmax ymax} in database units. In the top, one per band: a
# band's outline is the box around its fence and every fence inside that box (the gate copies' fences beside the
# slices lie in the west band). In the slice, the logic rows below the SRAMs' south halos.
proc spare_areas {band_boxes} {
  set block [ord::get_db_block]
  set areas {}
  if {[dict size $band_boxes] > 0} {
    set outlines {}
    dict for {name boxes} $band_boxes {
      set xs {}
      set ys {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
      }
      lappend outlines [list $name [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    foreach outline $outlines {
      lassign $outline name x0 y0 x1 y1
      set inside 0
      foreach other $outlines {
        lassign $other other_name u0 v0 u1 v1
        if {$other_name ne $name && $x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1} {
          set inside 1
        }
      }
      if {!$inside} {
        regsub {_band$} $name "" band
        lappend areas [list $band $x0 $y0 $x1 $y1]
      }
    }
    return $areas
  }
  set core [$block getCoreArea]
  set top [$core yMax]
  set halo [expr {round($::sram_halo_south * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set top [expr {min($top, [[$inst getBBox] yMin] - $halo)}]
    }
  }
  return [list [list "" [$core xMin] [$core yMin] [$core xMax] $top]]
}

# Grid of one area: the fewest points, nx by ny at the centres of equal tiles, that leave no place in the area
# farther than spare_reach less spare_margin from its tile's centre, the margin standing for the spread of a group
proc spare_grid {width height} {
  set limit [expr {2.0 * ($::spare_reach - $::spare_margin)}]
  set best {}
  for {set nx 1} {$nx <= 64} {incr nx} {
    set tile_x [expr {double($width) / $nx}]
    if {$tile_x >= $limit} {
      continue
    }
    set ny [expr {int(ceil($height / sqrt($limit * $limit - $tile_x * $tile_x)))}]
    set ny [expr {max($ny, 1)}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  return $best
}

proc make_spare_groups {areas} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set groups 0
  set cells 0
  set area 0.0
  set tie_pins [dict create $::tie_high_cell $::tie_high_pin $::tie_low_cell $::tie_low_pin]
  foreach area_box $areas {
    lassign $area_box band x0 y0 x1 y1
    lassign [spare_grid [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]] nx ny
    set prefix [expr {$band eq "" ? "spare" : "spare_$band"}]
    puts [format "place: spare grid %s %d x %d over %.1f x %.1f um" $prefix $nx $ny \
      [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    for {set ix 0} {$ix < $nx} {incr ix} {
      for {set iy 0} {$iy < $ny} {incr iy} {
        set cx [expr {round($x0 + ($ix + 0.5) * ($x1 - $x0) / double($nx))}]
        set cy [expr {round($y0 + ($iy + 0.5) * ($y1 - $y0) / double($ny))}]
        set name "${prefix}_${ix}_${iy}"
        # Cells, then the ties, each tie net held like its cells
        set members {}
        foreach {kind master_name count} $::spare_group_cells {
          for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] "${name}_${kind}_$k"]
            lappend members $inst
          }
        }
        set ties {}
        foreach {kind master_name count} [list tiehi $::tie_high_cell 1 tielo $::tie_low_cell $::spare_tie_lows] {
          for {set k 0} {$k < $count} {incr k} {
            set tie [odb::dbInst_create $block [$db findMaster $master_name] "${name}_${kind}_$k"]
            set net [odb::dbNet_create $block "${name}_${kind}_${k}_net"]
            [$tie findITerm [dict get $tie_pins $master_name]] connect $net
            lappend ties $tie
            dict set tie_nets $kind $k $net
          }
        }
        # Each input on the group's own ties: the named pins high, every other input low, the lows dealt in turn
        set high 0
        set low 0
        foreach inst $members {
          set master_name [[$inst getMaster] getName]
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set pin [[$iterm getMTerm] getName]
            set high_pin 0
            foreach pattern $::spare_high_pins {
              if {[string match $pattern "$master_name/$pin"]} {
                set high_pin 1
              }
            }
            if {$high_pin} {
              $iterm connect [dict get $tie_nets tiehi [expr {$high / $::tie_loads}]]
              incr high
            } else {
              $iterm connect [dict get $tie_nets tielo [expr {$low % $::spare_tie_lows}]]
              incr low
            }
          }
        }
        # Stand the group's cells in three rows about the grid point, for detailed placement to legalize
        set all [concat $members $ties]
        set width 0
        foreach inst $all {
          incr width [[$inst getMaster] getWidth]
        }
        set row_width [expr {$width / 3 + 1}]
        set x [expr {$cx - $row_width / 2}]
        set y [expr {$cy - $row_height}]
        foreach inst $all {
          set w [[$inst getMaster] getWidth]
          if {$x + $w > $cx + $row_width / 2} {
            set x [expr {$cx - $row_width / 2}]
            incr y $row_height
          }
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr x $w
          incr cells
          set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
          if {[lsearch -exact $::spare_free_cells [[$inst getMaster] getName]] < 0} {
            $inst setDoNotTouch 1
          }
        }
        dict for {kind nets} $tie_nets {
          dict for {k net} $nets {
            $net setDoNotTouch 1
          }
        }
        unset tie_nets
        incr groups
      }
    }
  }
  puts [format "place: %d spare groups, %d cells, %.1f um2" $groups $cells $area]
}

# Place again for timing, from the first places
set scan_strip 20.0
set scan_order_nets 0
if {$scan_block_master ne ""} {
  order_scan_chains "by band"
}
global_placement -timing_driven -skip_initial_place -density $place_density
puts "place: [place_read_registers] read registers back under their SRAM pins"

# Move each lockup latch behind a block's scan output, and its tie, from the block's edge into the band west of it.
# Legalized from the pin, they stood in the mouths of the channels, and their long wires to the next block then ran
# in the few tracks between the band and the stack.
set moved 0
foreach latch [$block getInsts] {
  if {$scan_block_master eq "" || [[$latch getMaster] getName] ne $lockup_cell} {
    continue
  }
  set pin ""
  foreach iterm [[[$latch findITerm D] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $scan_block_master && [$iterm isOutputSignal]} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    continue
  }
  set x [expr {[[[$pin getInst] getBBox] xMin] - round(($slice_halo + $stack_west_channel + 20.0) * [$block getDbUnitsPerMicron])}]
  set y [[$pin getBBox] yMin]
  set cells {}
  foreach iterm [[[$latch findITerm RESET_B] getNet] getITerms] {
    lappend cells [$iterm getInst]
  }
  foreach cell $cells {
    $cell setPlacementStatus PLACED
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth]}] $y
  }
  incr moved
}
puts "place: $moved lockup latches moved beside the blocks' scan outputs"

# Stand every other lockup latch, and its tie, beside the register that launches into it. Stitching fixed them where
# that register stood after the first placement, and this placement moved the registers on. The latch takes its
# launch register's clock, so one left behind hung up to a millimetre of wire on that register's clock leaf, and
# the leaf's slew went past the limit.
set beside 0
foreach latch [$block getInsts] {
  if {[[$latch getMaster] getName] ne $lockup_cell} {
    continue
  }
  set launch ""
  foreach iterm [[[$latch findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set launch [$iterm getInst]
    }
  }
  if {$launch eq "" || [[$launch getMaster] isBlock]} {
    continue
  }
  lassign [$launch getLocation] x y
  foreach iterm [[[$latch findITerm RESET_B] getNet] getITerms] {
    set cell [$iterm getInst]
    $cell setPlacementStatus PLACED
    $cell setLocation $x $y
  }
  incr beside
}
puts "place: $beside lockup latches moved beside their launch registers"

# Take the fences down once the cells stand in them. The router keeps every cell outside a fence that does not
# hold it, even in a fence left empty, so the port buffers, tie cells, repairs and clock trees would find no rows.
set fences 0
set band_boxes {}
foreach region [[ord::get_db_block] getRegions] {
  set name [$region getName]
  foreach box [$region getBoundaries] {
    dict lappend band_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr fences
}
puts "place: $fences fences taken down"

# Local tie cells, now that the cells stand where they will stay, and before any repair can buffer a constant again
set local_ties 0
set opposite_ties 0
if {$tie_localize} {
  collapse_constant_buffers
  localize_ties
}

# Put a buffer on every port, then repair slew, load and fanout, the scan enable among them
estimate_parasitics -placement
buffer_ports
repair_design

# Drop tie cells that repair left without a load
# Repair moves the loads of a tie onto a neighbour that can serve them, and it can leave the emptied tie behind with
# its output open. Such a cell serves nothing, and its pin would stand in the timing as a driver without parasitics.
set idle_ties 0
set tie_pins [dict create $tie_high_cell $tie_high_pin $tie_low_cell $tie_low_pin]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_pins $master]} {
    continue
  }
  set net [[$inst findITerm [dict get $tie_pins $master]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr idle_ties
  }
}
puts "place: $idle_ties tie cells without a load removed"

# Spare groups on a grid over the bands (the top) or the logic rows (the slice), so that a later fix in the metal
# layers alone finds a group within spare_reach of any cell. Made here, after the scan stitch, the fences, the design
# repair and the tie sweep, so that no chain takes a spare flip-flop and no repair buffers a spare's tie.
# Legalize the design first and hold it while the groups are legalized into the free sites about their grid points.
# Legalized together, a group dropped on a full patch of the east band pushed functional flip-flops 300 um into a
# channel between the slices.
detailed_placement
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
make_spare_groups [spare_areas $band_boxes]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
improve_placement
connect_supplies
check_placement -verbose -report_file_name [file join $report_dir place_legality.rpt]

# Report area and slow-corner timing
estimate_parasitics -placement
tee -file [file join $report_dir place_area.rpt] {report_design_area}
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
  > [file join $report_dir place_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir place_limits.rpt]
set summary [format "placed: setup WNS %.3f ns, TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]
puts $summary
set file [open [file join $report_dir place_summary.rpt] w]
puts $file $summary
close $file

save_stage 6_place
