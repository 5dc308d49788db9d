# Top outline and slice stack

# Find the slices, north to south by name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] == 0} {
  error "no instance of $slice_master"
}
set slice [$db findMaster $slice_master]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]

# Split the cell area between the bands by module
set east_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach pattern $east_band_modules {
    if {[string match $pattern [$inst getName]]} {
      set east_area [expr {$east_area + [scan_area [$inst getMaster]]}]
      break
    }
  }
}
set west_area [expr {$cell_area - $east_area}]

# Size the die: the stack sets the height, the area of each band its width
set stack_height [expr {[llength $slices] * $slice_height + ([llength $slices] - 1) * $slice_channel}]
set die_height [expr {$stack_height + 2 * $slice_stack_margin}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set band_height [expr {$die_height - 2 * $core_margin_y}]
set west_band_width [expr {max($west_band_width, $west_area * $place_growth / $band_utilization / $band_height + $core_margin_x + $slice_halo)}]
set east_band_width [expr {max($east_band_width, $east_area * $place_growth / $band_utilization / $band_height + $core_margin_x + $slice_halo)}]
set west_band_width [expr {ceil($west_band_width / $site_width) * $site_width}]
set die_width [expr {$west_band_width + $slice_width + $east_band_width}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
puts [format "bands: west %.0f um for %.0f um2, east %.0f um for %.0f um2" $west_band_width $west_area $east_band_width $east_area]
puts [format "outline: die %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
set core [$block getCoreArea]

# Stack the slices, the first at the north, each with its pins west and east
set x [expr {round($west_band_width / $site_width) * $site_width}]
set y [expr {$die_height - $slice_stack_margin - $slice_height}]
foreach name $slices {
  set y_grid [expr {floor($y / 0.005) * 0.005}]
  place_macro -macro_name $name -location [list $x $y_grid] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "  %s at %.3f %.3f" $name $x $y_grid]
  set y [expr {$y - $slice_channel - $slice_height}]
}

# Keep cells a little clear of the slices
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo

# Keep the channels for wires between the bands. The blockages are soft, so repair and the clock tree can still put
# repeaters there, but the global placer does not fill them with logic.
set stack_left [expr {$x - $slice_halo}]
set stack_right [expr {$x + $slice_width + $slice_halo}]
set edges [list [microns [$core yMax]]]
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  lappend edges [microns [$box yMax]] [microns [$box yMin]]
}
lappend edges [microns [$core yMin]]
# The margins above and below the stack reach the core edge, or their outer rows fill with logic of the bands.
set core_top [microns [$core yMax]]
set core_bottom [microns [$core yMin]]
foreach {top bottom} $edges {
  set high [expr {$top == $core_top ? $top : $top - $slice_halo}]
  set low [expr {$bottom == $core_bottom ? $bottom : $bottom + $slice_halo}]
  if {$high - $low > 0} {
    create_blockage -soft -region [list $stack_left $low $stack_right $high]
  }
}

# Give each interface its edge, and the clock the southwest corner
set pin_regions [list \
  west "left:[expr {$core_clock_pin_offset + 10}]-$die_height" \
  north "top:0-$west_band_width" \
  east "right:0-$die_height" \
  south "bottom:[expr {$core_clock_pin_offset + 10}]-$west_band_width"]
set fixed_pins [list core_clk [list 0 $core_clock_pin_offset]]
