# Block abstract and netlist with supplies

source [file join [file dirname [info script]] setup.tcl]
read_libraries slow
open_stage $abstract_source

set view_dir $layout_dir
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir [file normalize $::env(VIEW_DIR)]
}
file mkdir $view_dir

# Close every layer that the block uses, so that the parent routes around it
write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
puts "abstract [file join $view_dir $design.lef]"

# Write the netlist with its supply pins, for the parent's LVS
write_verilog -include_pwr_gnd [file join $view_dir ${design}_power.v]
puts "netlist with supplies [file join $view_dir ${design}_power.v]"
