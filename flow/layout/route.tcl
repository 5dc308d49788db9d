# Routing

source [file join [file dirname [info script]] setup.tcl]
read_corner_libraries
open_stage 7_scan_clock
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

# Put an antenna diode beside each input of a hardened block and beside each gate that such a block drives.
# The block's abstract carries no antenna areas, so the router cannot see how much of its inner wire hangs on
# the top's nets.
set diodes 0
set diode_master [$db findMaster $antenna_cell]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $antenna_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pins [list $iterm]
    } else {
      set pins {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
          lappend pins $load
        }
      }
    }
    foreach pin $pins {
      set box [$pin getBBox]
      set diode [odb::dbInst_create $block $diode_master "antenna_diode_$diodes"]
      # A held constant net takes its diode too: its hold is lifted for the connection alone
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm $antenna_pin] connect $net
      $net setDoNotTouch $held
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
if {$diodes > 0} {
  puts "route: $diodes antenna diodes beside block pins"
  connect_supplies
  detailed_placement
}

# Give the global router the capacity that detailed routing can use
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file [file join $report_dir congestion.rpt]

# Repair limits and timing on the global routes, and route the changed nets again
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
global_route -congestion_report_file [file join $report_dir congestion.rpt]

# Report timing at global route, and stop before detailed routing if it is far off
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
  > [file join $report_dir groute_setup.rpt]
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 3 \
  > [file join $report_dir groute_hold.rpt]
set setup_slack [worst_slack -max]
set summary [format "global route: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  $setup_slack [total_negative_slack -max] [worst_slack -min]]
puts $summary
set file [open [file join $report_dir groute_summary.rpt] w]
puts $file $summary
close $file
if {$setup_slack < -$route_slack_limit} {
  error "setup misses by more than $route_slack_limit ns at global route"
}

# Repair antennas on the global routes, then route in detail
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
detailed_placement
connect_supplies
detailed_route -output_drc [file join $report_dir route_drc.rpt] \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
check_antennas -report_file [file join $report_dir antenna.rpt]

save_stage 8_route
