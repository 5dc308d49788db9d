# Scan register swap

source [file join [file dirname [info script]] setup.tcl]
read_libraries slow
open_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Collect the registers first, since the swap replaces instances
set registers {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

# Rebuild each register as its scan twin under the same name and in the same fence
foreach inst $registers {
  set name [$inst getName]
  set group [$inst getGroup]
  set scan_master [$db findMaster [dict get $scan_flop_map [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
}
puts "scan: [llength $registers] registers swapped, enable on [$scan_enable getName]"

report_design_area
save_stage 2_scan_swap
