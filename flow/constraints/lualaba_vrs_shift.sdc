# lualaba_vrs, scan shift mode

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Create_clock leaves a clock ideal, so propagate it again when this file is read after the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode: every clock mux selects the scan clock and every reset synchronizer passes its pin, so the tester
# owns both.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flip-flops take their scan inputs and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lualaba_vrs_common.sdc]

# Tester ports
# The tester drives and samples every port on the scan clock, with a fifth of its period each way.
set tester_clock [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set tester_inputs [delete_from_list $tester_inputs [get_ports {core_clk rx_clk* scan_clk test_mode scan_en}]]
set_input_delay {*}$tester_clock -max 8.0 $tester_inputs
set_input_delay {*}$tester_clock -min 0.0 $tester_inputs
set_output_delay {*}$tester_clock -max 8.0 [all_outputs]
set_output_delay {*}$tester_clock -min 0.0 [all_outputs]
