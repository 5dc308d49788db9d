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

# Place again for timing, from the first places
global_placement -timing_driven -skip_initial_place -density $place_density
puts "place: [place_read_registers] read registers back under their SRAM pins"

# Take the fences down once the cells stand in them. The router keeps every cell outside a fence that does not
# hold it, even in a fence left empty, so the port buffers, tie cells, repairs and clock trees would find no rows.
set fences 0
foreach region [[ord::get_db_block] getRegions] {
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

# Put a buffer on every port, then repair slew, load and fanout, the scan enable among them
estimate_parasitics -placement
buffer_ports
repair_design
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
