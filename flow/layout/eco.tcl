# Timing ECO on the routed layout, one mode a session
#
# Placement and routing repair hold in shift mode on placement estimates only, and in functional mode on global
# routes. This stage repairs what is left on extracted wires: it adds or sizes cells where a check misses, routes the
# touched nets again around the routed ones, extracts again and keeps a round only where it gains. It runs once with
# the shift constraints and then with the functional ones, and changes nothing where both are met by the margin.

source [file join [file dirname [info script]] setup.tcl]
read_corner_libraries
set mode $::env(ECO_MODE)
switch -- $mode {
  shift {set sdc $::env(SHIFT_SDC_FILE)}
  func {set sdc $::env(SDC_FILE)}
  default {error "no ECO mode $mode"}
}
set ::clock_tree_built 1
open_stage $::env(ECO_FROM) $sdc

set extract_args [list -ext_model_file $extraction_rules]
set route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 0]

# Time the layout as routed
proc eco_summary {label} {
  set line [format "eco %s %s: setup WNS %.3f ns, hold WNS %.3f ns at slow, %.3f ns at fast" $::mode $label \
    [worst_slack -max] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  puts $line
  return $line
}
extract_parasitics {*}$extract_args -for_timing
set before [eco_summary before]
set cells_before [llength [[ord::get_db_block] getInsts]]

# Repair where a check misses by less than the margin, at either corner
set margin [expr {$mode eq "shift" ? $eco_shift_hold_margin : $eco_hold_margin}]
if {[worst_slack -min] < $margin || [worst_slack -max] < 0} {
  repair_routed_timing -rounds $eco_rounds -hold_margin $margin -extract_args $extract_args -route_args $route_args
  connect_supplies
} else {
  puts "eco $mode: every check met by $margin ns, nothing to repair"
}

# Report the result, with the worst hold paths at each corner
extract_parasitics {*}$extract_args -for_timing
set after [eco_summary after]
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -digits 3 \
  > [file join $report_dir eco_${mode}_hold_fast.rpt]
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 5 -digits 3 \
  > [file join $report_dir eco_${mode}_hold_slow.rpt]
set file [open [file join $report_dir eco_${mode}_summary.rpt] w]
puts $file $before
puts $file $after
puts $file "eco $mode: $added cells added"
close $file
puts "eco $mode: $added cells added"

save_stage $::env(ECO_TO)
