# vrs_slice, scan shift mode

# Scan clock, which the top passes to the core_clk pin in shift mode
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Create_clock leaves a clock ideal, so propagate it again when this file is read after the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode: scan flip-flops take their scan inputs and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

set slice_clock_name scan_clk
source [file join [file dirname [info script]] vrs_slice_common.sdc]
