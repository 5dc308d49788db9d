# ECO stage report

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(ECO_STAGE)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
read_libraries $corner
set ::clock_tree_built 1
open_stage $stage $::env([expr {$mode eq "shift" ? "SHIFT_SDC_FILE" : "SDC_FILE"}])

set block [ord::get_db_block]
set report [open [file join $report_dir eco_${stage}_${mode}_$corner.rpt] w]
proc note {line} {
  puts "eco report $::stage $::mode $::corner: $line"
  puts $::report $line
}

# Time the stage on placement estimates until it is routed, then on the flow's extraction as the timing ECO reads it
if {$stage eq "eco_patch"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}
note [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min]]

# Lead of the new gate over its registers, and their clock slew
set gate_name $eco_gate_name
set gate_pin [get_pins "$gate_name/CLK"]
set register_pins {}
foreach inst [$block getInsts] {
  if {[string match $eco_new_register_pattern [$inst getName]]} {
    lappend register_pins [get_pins "[$inst getName]/CLK"]
  }
}
if {[llength $register_pins] == 0} {
  error "no new registers match $eco_new_register_pattern"
}
set gate_arrival [get_property $gate_pin arrival_max_rise]
set leads {}
set slews {}
foreach pin $register_pins {
  lappend leads [expr {[get_property $pin arrival_max_rise] - $gate_arrival}]
  lappend slews [expr {1000.0 * [get_property $pin slew_max_rise]}]
}
note [format "gate lead %.3f to %.3f ns over %d registers, their clock slew %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads] \
  [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]

# Spread of the clock arrivals over all registers, the block's skew at slow
set registers_report [file join $report_dir eco_${stage}_${mode}_${corner}_registers.rpt]
report_register_clocks $registers_report
set registers [open $registers_report]
foreach line [split [string trim [read $registers]] \n] {
  note $line
}
close $registers
close $report
