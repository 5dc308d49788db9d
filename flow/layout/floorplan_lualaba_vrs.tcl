# Top outline, slice stack and bands

# Find the slices, north to south by name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != $slice_count} {
  error "[llength $slices] instances of $slice_master, not $slice_count"
}
set slice [$db findMaster $slice_master]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]

# Split the cell area between the bands by module
proc band_of {name} {
  foreach band $::band_order {
    foreach pattern [set ::${band}_band_modules] {
      if {[string match $pattern $name]} {
        return $band
      }
    }
  }
  foreach pattern $::split_modules {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return west
}
set bands [concat west $band_order]
set unassigned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set band_name([$inst getName]) [band_of [$inst getName]]
    if {$band_name([$inst getName]) eq ""} {
      lappend unassigned $inst
    }
  }
}

# Give the other cells of a split module the band of most of their neighbours, over a few passes
for {set pass 0} {$pass < 4 && [llength $unassigned] > 0} {incr pass} {
  set still {}
  foreach inst $unassigned {
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[info exists band_name($other_name)] && $band_name($other_name) ne ""} {
          incr votes($band_name($other_name))
        }
      }
    }
    set best ""
    foreach band [array names votes] {
      if {$best eq "" || $votes($band) > $votes($best)} {
        set best $band
      }
    }
    if {$best eq ""} {
      lappend still $inst
    } else {
      set band_name([$inst getName]) $best
    }
  }
  set unassigned $still
}
foreach inst $unassigned {
  set band_name([$inst getName]) [lindex $band_order 0]
}
foreach band $bands {
  set band_area($band) 0.0
}
foreach name [array names band_name] {
  set band $band_name($name)
  set band_area($band) [expr {$band_area($band) + [scan_area [[$block findInst $name] getMaster]]}]
}
set area_factor [expr {$place_growth / $band_utilization}]
foreach band $bands {
  set band_need($band) [expr {$band_area($band) * $area_factor}]
  puts [format "bands: %s %.0f um2 of cells, %.0f um2 of rows" $band $band_area($band) $band_need($band)]
}

# Size the die around the stack
set outline [size_outline $band_need(west) $band_need(north) $band_need(northeast) $band_need(east)]
dict with outline {}
set die_width $width
set die_height $height
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
puts [format "outline: die %.2f x %.2f um, %.3f mm2, aspect %.3f" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
puts [format "bands: west %.1f um wide, north %.1f um tall, split at x %.1f um, east %.1f um wide" \
  [expr {$west_edge - $core_margin_x}] [expr {$core_top - $north_bottom}] $north_split [expr {$core_right - $east_edge}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# Stack the slices, the first at the north, each with its pins west and east
set y [expr {$stack_bottom + ($slice_count - 1) * ($slice_height + $slice_channel)}]
foreach name $slices {
  place_macro -macro_name $name -location [list $stack_left $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "  %s at %.3f %.3f" $name $stack_left $y]
  set y [expr {$y - $slice_channel - $slice_height}]
}

# Keep cells a little clear of the slices
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo

# Keep the channels between the slices and the one west of the stack for wires. The blockages are soft, so repair and
# the clock tree can still put repeaters there, but the global placer does not fill them with logic.
set stack_right [expr {$stack_left + $slice_width}]
foreach upper [lrange $slices 0 end-1] lower [lrange $slices 1 end] {
  set high [expr {[microns [[[$block findInst $upper] getBBox] yMin]] - $slice_halo}]
  set low [expr {[microns [[[$block findInst $lower] getBBox] yMax]] + $slice_halo}]
  create_blockage -soft -region [list [expr {$stack_left - $slice_halo}] $low [expr {$stack_right + $slice_halo}] $high]
}
create_blockage -soft -region [list $west_edge $stack_bottom [expr {$stack_left - $slice_halo}] $north_bottom]

# Fence the bands. Placement takes the fences down once the cells stand in them.
proc fence_box {region x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach band $bands {
  set region($band) [odb::dbRegion_create $block ${band}_band]
  set group($band) [odb::dbGroup_create $region($band) ${band}_band]
}
fence_box $region(north) $stack_left $north_bottom $north_split $core_top
fence_box $region(northeast) $north_split $north_bottom $core_right $core_top
fence_box $region(east) $east_edge $core_margin_y $core_right $north_bottom

# Fence each slice's copy of the bundle in a strip of the west band beside that slice's west pins. Placed by timing
# alone, the copies stood up to a slice away from their pins, and their wires ran along the band's edge, where the
# slices' pins already take most of the tracks.
set copy_width 0.0
foreach name $slices {
  set index [lsearch $slices $name]
  set slice_box [[$block findInst $name] getBBox]
  set pin_low 1e9
  set pin_high 0.0
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] == [$slice_box xMin]} {
      set pin_low [expr {min($pin_low, [microns [$box yMin]])}]
      set pin_high [expr {max($pin_high, [microns [$box yMax]])}]
    }
  }
  set copy_low($name) [expr {max($pin_low, [microns [$slice_box yMin]])}]
  set copy_high($name) [expr {min($pin_high, [microns [$slice_box yMax]])}]
  set copy_cells($name) {}
  set copy_area 0.0
  foreach inst [$block getInsts] {
    if {[string match [format $bundle_copy_pattern $index] [$inst getName]] ||
        [string match [format $slice_reset_pattern $index] [$inst getName]]} {
      lappend copy_cells($name) $inst
      set copy_area [expr {$copy_area + [scan_area [$inst getMaster]]}]
    }
  }

  # Stand the slice's reset register and the test-mode select behind it beside the slice's pins too
  # The reset release crosses the whole strip inside the slice in one cycle, so the top spends no more of it. Placed
  # freely, slice 0's register stood 270 um south of its slice.
  set reset_net [[[$block findInst $name] findITerm $slice_reset_pin] getNet]
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend copy_cells($name) [$iterm getInst]
      set copy_area [expr {$copy_area + [scan_area [[$iterm getInst] getMaster]]}]
    }
  }
  if {[llength $copy_cells($name)] == 0 || $copy_high($name) <= $copy_low($name)} {
    error "no bundle copy or no west pins for $name"
  }
  set copy_width [expr {max($copy_width, $copy_area * $area_factor / ($copy_high($name) - $copy_low($name)))}]
}
set copy_left [expr {$west_edge - ceil($copy_width / $site_width) * $site_width}]
puts [format "fence: bundle copies in strips %.1f um wide beside the slices' west pins" [expr {$west_edge - $copy_left}]]

# Give the west band the rest of its area, with the gaps between the strips
fence_box $region(west) $core_margin_x $core_margin_y $copy_left $core_top
set gap_bottom $core_margin_y
foreach name [lreverse $slices] {
  fence_box $region(west) $copy_left $gap_bottom $west_edge $copy_low($name)
  set gap_bottom $copy_high($name)
}
fence_box $region(west) $copy_left $gap_bottom $west_edge $core_top

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $group($band_name([$inst getName])) addInst $inst
  }
}
foreach band $bands {
  puts "fence: [llength [$group($band) getInsts]] cells in the $band band"
}
foreach name $slices {
  set copy_region [odb::dbRegion_create $block ${name}_copy]
  fence_box $copy_region $copy_left $copy_low($name) $west_edge $copy_high($name)
  set copy_group [odb::dbGroup_create $copy_region ${name}_copy]
  foreach inst $copy_cells($name) {
    $group(west) removeInst $inst
    $copy_group addInst $inst
  }
  puts "fence: [llength $copy_cells($name)] cells of the bundle copy beside $name"
}

# Give each interface its edge, the north pins over the north band's own modules, the voxel stream beside the
# northeast band, and the clock the southwest corner
set pin_regions [list \
  west "left:[expr {$core_clock_pin_offset + 10}]-$die_height" \
  north "top:$stack_left-$north_split" \
  east "right:$north_bottom-$die_height" \
  south "bottom:[expr {$core_clock_pin_offset + 10}]-$west_edge"]
set fixed_pins [list core_clk [list 0 $core_clock_pin_offset]]

# Hold every signal pin where release 1.0's abstract has it, so that chip integration can take this release in place
# of that one. The summary of that abstract gives each pin's layer, side and centre along its edge.
if {[info exists released_pins_file] && $released_pins_file ne ""} {
  set summary [open $released_pins_file]
  set held 0
  foreach line [split [read $summary] \n] {
    if {[lindex $line 0] eq "size"} {
      if {abs([lindex $line 1] - $die_width) > 0.001 || abs([lindex $line 2] - $die_height) > 0.001} {
        error "release 1.0's outline is [lrange $line 1 2] um, this die $die_width x $die_height um"
      }
    }
    if {[lindex $line 0] ne "pin" || [lindex $line 6] eq "-"} {
      continue
    }
    lassign $line - name - - layer side position
    switch -- $side {
      west {set location [list 0 $position]}
      east {set location [list $die_width $position]}
      north {set location [list $position $die_height]}
      south {set location [list $position 0]}
      default {error "released pin $name has no single side: $side"}
    }
    dict set fixed_pins $name [concat $location $layer]
    incr held
  }
  close $summary
  puts "pins: $held held where release 1.0 has them"
}
