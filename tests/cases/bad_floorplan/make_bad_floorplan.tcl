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

# Spare groups
# Each edit below breaks one rule of the spare groups, in the first form for the slice and the second for the top.
proc pin {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    error "no instance [file dirname $name]"
  }
  return [$inst findITerm [file tail $name]]
}
proc delete_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  odb::dbInst_destroy $inst
}
proc delete_group {group} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match ${group}_* [$net getName]]} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no group $group"
  }
}
proc first_functional {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && ![string match spare_* [$inst getName]]} {
      return $inst
    }
  }
  error "no functional $master_name"
}

if {$design eq "vrs_slice"} {
  set incomplete spare_5_0
  set wrong_tie spare_6_0
  set loaded spare_8_0_inv_0/Y
  set clocked spare_9_0_sdff_0
} else {
  set incomplete spare_north_1_0
  set wrong_tie spare_north_2_0
  set loaded spare_northeast_3_0_buf_0/X
  set chained spare_west_0_4_sdff_1
}

# Delete one cell of a group
delete_cell ${incomplete}_xor2_0
puts "deleted ${incomplete}_xor2_0"

# Tie a low input to another group's tie-low (the slice), or to its own tie-high as a ninth load (the top)
set iterm [pin ${wrong_tie}_nor2_0/A]
$iterm disconnect
if {$design eq "vrs_slice"} {
  set net [[pin spare_7_0_tielo_0/L_LO] getNet]
} else {
  set net [[pin ${wrong_tie}_tiehi_0/L_HI] getNet]
}
$iterm connect $net
puts "connected ${wrong_tie}_nor2_0/A to [$net getName]"

# Load a spare output with a functional cell's input
set load [[first_functional sg13g2_nand2_1] findITerm A]
$load disconnect
set net [odb::dbNet_create $block bad_spare_load]
[pin $loaded] connect $net
$load connect $net
puts "connected $loaded to [[$load getInst] getName]/A"

# Clock a spare flip-flop from a functional register's clock (the slice), or splice one into a chain (the top)
set register [first_functional sg13g2_sdfrbpq_1]
if {$design eq "vrs_slice"} {
  set net [[$register findITerm CLK] getNet]
  [pin $clocked/CLK] disconnect
  [pin $clocked/CLK] connect $net
  puts "connected $clocked/CLK to the clock net [$net getName] of [$register getName]"
} else {
  set scan_in [$register findITerm SCD]
  set net [$scan_in getNet]
  $scan_in disconnect
  [pin $chained/SCD] disconnect
  [pin $chained/SCD] connect $net
  set link [odb::dbNet_create $block bad_spare_link]
  [pin $chained/Q] connect $link
  $scan_in connect $link
  puts "spliced $chained into the scan chain ahead of [$register getName]"
}

# Delete every group of the slice's west end, or of the top's east band
if {$design eq "vrs_slice"} {
  set far_groups {spare_0_0 spare_1_0 spare_2_0}
} else {
  set far_groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_east_\d+_\d+)_tiehi_0$} [$inst getName] -> group]} {
      lappend far_groups $group
    }
  }
}
foreach group $far_groups {
  delete_group $group
}
puts "deleted the spare groups [lsort -dictionary $far_groups]"

write_def $::env(BAD_DEF)
puts "wrote $::env(BAD_DEF)"
