# vrs_slice, functional mode

# Core clock
create_clock -name core_clk -period 7.81 [get_ports core_clk]
set_clock_uncertainty -setup 0.235 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Create_clock leaves a clock ideal, so propagate it again when this file is read after the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: scan flip-flops take their data inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

set slice_clock_name core_clk
source [file join [file dirname [info script]] vrs_slice_common.sdc]
