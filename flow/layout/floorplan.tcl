# Floorplan

source [file join [file dirname [info script]] setup.tcl]
read_libraries slow
open_stage netlist

# Drop the synthesis buffers, which were chosen before the cells had places
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Count cell area, each register at its scan twin's size
proc scan_area {master} {
  if {[dict exists $::scan_flop_map [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $::scan_flop_map [$master getName]]]
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [scan_area [$inst getMaster]]}]
  } else {
    set cell_area [expr {$cell_area + [scan_area [$inst getMaster]]}]
  }
}
puts [format "netlist: cells %.0f um2 with scan registers, macros %.0f um2" $cell_area $macro_area]

source [file join $flow_dir floorplan_$design.tcl]

# Lay tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
foreach layer {TopMetal1 TopMetal2} {
  make_tracks $layer
}

# Place pins by side
set port_names {}
foreach bterm [$block getBTerms] {
  lappend port_names [$bterm getName]
}
set placed_ports [dict keys $fixed_pins]
set free_ports 0
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach name $port_names {
      if {[string match $pattern $name] && $name ni $placed_ports} {
        lappend names $name
        lappend placed_ports $name
      }
    }
  }
  puts "pins: [llength $names] on the $side side"
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names $names -region [dict get $pin_regions $side]
    incr free_ports [llength $names]
  }
}
foreach name $port_names {
  if {$name ni $placed_ports} {
    error "port $name has no side in pin_sides"
  }
}
# A fixed pin is {x y} on the horizontal pin layer, or {x y layer}
foreach {name location} $fixed_pins {
  set layer $pin_layer_horizontal
  if {[llength $location] > 2} {
    set layer [lindex $location 2]
  }
  place_pin -pin_name $name -layer $layer -location [lrange $location 0 1] -force_to_die_boundary
}
puts "pins: [dict size $fixed_pins] fixed, $free_ports placed by the pin placer"
if {$free_ports > 0} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
}

report_design_area
save_stage 1_floorplan
