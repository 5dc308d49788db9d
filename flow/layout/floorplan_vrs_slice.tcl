# Slice outline and SRAM row

# Find the SRAMs, west to east by bank
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] == 0} {
  error "no instance of $sram_master"
}
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

# Size the core: the SRAM row sets the width, the utilization the height
set sram_count [llength $srams]
set core_width [expr {$sram_count * $sram_width + ($sram_count - 1) * $sram_gap + 2 * $sram_end_margin}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {($cell_area * $place_growth + $macro_area) / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: SRAM gap %.2f um, die %.2f x %.2f um, core %.2f x %.2f um" \
  $sram_gap $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Turn the SRAMs so that their signal pins face south
set pin_y 0.0
set pin_count 0
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr pin_count
    }
  }
}
if {$pin_y / $pin_count < [$sram getHeight] / 2.0} {
  set sram_orientation R0
} else {
  set sram_orientation MX
}
puts "srams: [llength $srams] in $sram_orientation, pins facing south"

# Place the SRAM row flush with the core's north edge
set sram_y [expr {floor(($core_margin_y + $core_height - $sram_height) / 0.005) * 0.005}]
set x [expr {$core_margin_x + $sram_end_margin}]
foreach name $srams {
  set x [expr {$core_margin_x + ceil(($x - $core_margin_x) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $sram_orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "  %s at %.3f %.3f" $name $x $sram_y]
  set x [expr {$x + $sram_width + $sram_gap}]
}

# Keep the halos free of rows and cells
cut_rows -halo_width_x $sram_halo_side -halo_width_y $sram_halo_south
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {[microns [$box xMin]] - $sram_halo_side}] [expr {[microns [$box yMin]] - $sram_halo_south}] \
    [expr {[microns [$box xMax]] + $sram_halo_side}] [microns [$box yMax]]]
}

# Keep the pins in the logic band, below the SRAM halos
set band_top [expr {$sram_y - $sram_halo_south}]
set pin_regions [list west "left:$core_margin_y-$band_top" east "right:$core_margin_y-$band_top"]
set fixed_pins {}
