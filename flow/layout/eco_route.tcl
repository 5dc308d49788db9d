# Detailed routing of the patch

source [file join [file dirname [info script]] setup.tcl]
read_corner_libraries
set ::clock_tree_built 1
open_stage eco_patch

set block [ord::get_db_block]
set route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1]

# Route the nets that the patch left without wires, around the routed ones
detailed_route -output_drc [file join $report_dir eco_route_drc.rpt] {*}$route_args
set violations [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
puts "eco route: $violations antenna violations after the first detailed route"

# Repair antennas on the rerouted nets and route the repairs, with the release's cells held in place
set rounds 0
while {$violations > 0 && $rounds < $eco_antenna_rounds} {
  repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
  set placed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  detailed_route -output_drc [file join $report_dir eco_route_drc.rpt] {*}$route_args
  set violations [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
  incr rounds
  puts "eco route: $violations antenna violations after antenna round $rounds"
}

# Repair setup of the new paths on the extracted wires, with the release's cells and untouched nets held
extract_parasitics -ext_model_file $extraction_rules -for_timing
puts [format "eco route: setup WNS %.3f ns at slow before the routed repair" [worst_slack -max]]
if {[worst_slack -max] < $eco_routed_setup_margin} {
  set new_cells [split [string trim [read [open [file join $report_dir eco_new_cells.txt]]]] \n]
  set touched_nets [split [string trim [read [open [file join $report_dir eco_touched_nets.txt]]]] \n]
  foreach name $new_cells {
    dict set patch_cells $name 1
  }
  foreach name $touched_nets {
    dict set patch_nets $name 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $patch_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  # Each round's routing writes the violation report again, so the report holds the last route's markers
  repair_routed_timing -rounds 3 -setup_margin $eco_routed_setup_margin -skip_hold \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -output_drc [file join $report_dir eco_route_drc.rpt] {*}$route_args]
  foreach inst $held {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  connect_supplies
  set violations [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
}

# Time the routed patch on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
set summary [format "eco route: setup WNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast, %d antenna violations" \
  [worst_slack -max] [worst_slack -min -corner slow] [worst_slack -min -corner fast] $violations]
puts $summary
set file [open [file join $report_dir eco_route_summary.rpt] w]
puts $file $summary
close $file
report_checks -path_delay max -corner slow -to [get_pins {u_sweep.sine_reg*/D}] -group_path_count 3 -digits 3 \
  > [file join $report_dir eco_route_sine.rpt]

save_stage eco_route
