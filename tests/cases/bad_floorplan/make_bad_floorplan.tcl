# Bad slice floorplan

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

# Move the bundle's valid pin from the west edge to the east edge
set bterm [$block findBTerm bc_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
set die [$block getDieArea]
set y [$box yMin]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus PLACED
puts "moved bc_valid to the east edge"

write_def $::env(BAD_DEF)
puts "wrote $::env(BAD_DEF)"
