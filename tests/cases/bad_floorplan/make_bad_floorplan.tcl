# Bad floorplans

set flow_dir [file join [file dirname [file normalize [info script]]] .. .. .. flow layout]
set design $::env(DESIGN)
set layout_dir [file normalize $::env(LAYOUT_DIR)]
source [file join $flow_dir kit.tcl]
source [file join $flow_dir settings_$design.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def [file join $layout_dir 6_place.def]
set block [ord::get_db_block]

# Move a pin to the wrong place: the bundle's valid from the slice's west edge to its east edge, or the register
# request from over the top's north band to over its west band
proc move_pin {name x_edge} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set y [$box yMin]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_edge $y [expr {$x_edge + $width}] [expr {$y + $height}]
  $bpin setPlacementStatus PLACED
}
set die [$block getDieArea]

if {$design eq "vrs_slice"} {
  # Flip the first SRAM so that its pins face north
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      $inst setPlacementStatus PLACED
      $inst setOrient MX
      $inst setPlacementStatus FIRM
      puts "flipped [$inst getName] to MX"
      break
    }
  }
  set box [lindex [[lindex [[$block findBTerm bc_valid] getBPins] 0] getBoxes] 0]
  move_pin bc_valid [expr {[$die xMax] - ([$box xMax] - [$box xMin])}]
  puts "moved bc_valid to the east edge"
} else {
  # Widen the die by a tenth, past the aspect limit
  $die set_xhi [expr {[$die xMax] + [$die dx] / 10}]
  odb::dbBlock_setDieArea $block $die
  puts "widened the die to [expr {[$die dx] / 1000.0}] um"

  # Move the register port's request pin over the west band
  move_pin reg_req 100000
  puts "moved reg_req over the west band"

  # Move the register port's cells into the southwest corner
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match u_regs.* [$inst getName]]} {
      $inst setLocation 10000 10000
      incr moved
    }
  }
  puts "moved $moved cells of u_regs to the southwest corner"
}

write_def $::env(BAD_DEF)
puts "wrote $::env(BAD_DEF)"
